# expect: true LVDS output rx_status on K1 (bank 7, pio C), needs an A pin of banks 2, 3, 6, 7
s/^LOCATE COMP "rx_status" SITE "[A-Z0-9]*";/LOCATE COMP "rx_status" SITE "K1";/
