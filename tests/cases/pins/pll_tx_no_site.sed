# expect: EHXPLLL clocks.tx_pll has no BEL site
# file: rtl/clk_reset.v
\|(\* BEL = "X125/Y4/EHXPLL_UR" \*)|d
