# expect: ECLKSYNCB ingress.eclk_sync placed on X0/Y47/ECLKSYNC0_BK6, the RTL gives X0/Y46/ECLKSYNC0_BK7
# netlist: tests/cases/pins/netlist_good.json
s|"NEXTPNR_BEL": "X0/Y46/ECLKSYNC0_BK7"|"NEXTPNR_BEL": "X0/Y47/ECLKSYNC0_BK6"|
