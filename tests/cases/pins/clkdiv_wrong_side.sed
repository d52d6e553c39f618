# expect: CLKDIVF ingress.divider on X126/Y46/CLKDIV1 cannot take the edge clock of X0/Y46/ECLKSYNC0_BK7
# file: rtl/ing_link.v
s|(\* BEL = "X0/Y46/CLKDIV0" \*)|(* BEL = "X126/Y46/CLKDIV1" *)|
