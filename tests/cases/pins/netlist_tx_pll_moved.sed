# expect: EHXPLLL clocks.tx_pll placed on X124/Y94/EHXPLL_LR, the RTL gives X125/Y4/EHXPLL_UR
# netlist: tests/cases/pins/netlist_good.json
s|"NEXTPNR_BEL": "X125/Y4/EHXPLL_UR"|"NEXTPNR_BEL": "X124/Y94/EHXPLL_LR"|
