# expect: EHXPLLL clocks.tx_pll on X124/Y94/EHXPLL_LR, planned X125/Y4/EHXPLL_UR
# file: rtl/clk_reset.v
s|(\* BEL = "X125/Y4/EHXPLL_UR" \*)|(* BEL = "X124/Y94/EHXPLL_LR" *)|
