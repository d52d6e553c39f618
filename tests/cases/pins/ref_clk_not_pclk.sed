# expect: port ref_clk on R6 (function 'GR_PCLK6_0'), needs a PCLKT6_x pin
s/^LOCATE COMP "ref_clk" SITE "[A-Z0-9]*";/LOCATE COMP "ref_clk" SITE "R6";/
