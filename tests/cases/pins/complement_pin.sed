# expect: site N7 used by both rx_clk and rx_data[7]
s/^LOCATE COMP "rx_data\[7\]" SITE "[A-Z0-9]*";/LOCATE COMP "rx_data[7]" SITE "N7";/
