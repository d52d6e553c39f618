# expect: ECLKSYNCB egress.eclk_sync on X126/Y46/ECLKSYNC1_BK2, nextpnr-ecp5 gives a bank's first edge clock ECLKSYNC0
# file: rtl/egr_link.v
s|(\* BEL = "X126/Y46/ECLKSYNC0_BK2" \*)|(* BEL = "X126/Y46/ECLKSYNC1_BK2" *)|
