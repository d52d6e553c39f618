# expect: EHXPLLL clocks.tx_pll on X1/Y4/EHXPLL_UL has no dedicated route to the edge clocks of bank 2
# file: rtl/clk_reset.v
s|(\* BEL = "X1/Y4/EHXPLL_UL" \*)|(* BEL = "X124/Y94/EHXPLL_LR" *)|
s|(\* BEL = "X125/Y4/EHXPLL_UR" \*)|(* BEL = "X1/Y4/EHXPLL_UL" *)|
