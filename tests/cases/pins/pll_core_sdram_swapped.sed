# expect: EHXPLLL clocks.core_pll on X1/Y4/EHXPLL_UL, which has no dedicated input from ref_clk (P5, PCLKT6_1)
# file: rtl/clk_reset.v
s|(\* BEL = "X1/Y4/EHXPLL_UL" \*)|(* BEL = "swap" *)|
s|(\* BEL = "X2/Y94/EHXPLL_LL" \*)|(* BEL = "X1/Y4/EHXPLL_UL" *)|
s|(\* BEL = "swap" \*)|(* BEL = "X2/Y94/EHXPLL_LL" *)|
