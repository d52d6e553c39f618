# expect: LOCATE on clock primitive clocks.tx_pll, which nextpnr-ecp5 ignores
$a\
LOCATE COMP "clocks.tx_pll" SITE "EHXPLL_UR";
