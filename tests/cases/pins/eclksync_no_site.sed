# expect: ECLKSYNCB ingress.eclk_sync has no BEL site
# file: rtl/ing_link.v
\|(\* BEL = "X0/Y46/ECLKSYNC0_BK7" \*)|d
