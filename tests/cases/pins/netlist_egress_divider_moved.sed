# expect: CLKDIVF egress.divider placed on X126/Y46/CLKDIV1, the RTL gives X126/Y46/CLKDIV0
# netlist: tests/cases/pins/netlist_good.json
s|"NEXTPNR_BEL": "X126/Y46/CLKDIV0"|"NEXTPNR_BEL": "X126/Y46/CLKDIV1"|
