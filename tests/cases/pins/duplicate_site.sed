# expect: used by both sdram0_dq[0] and sdram0_dq[1]
/^LOCATE COMP "sdram0_dq\[0\]" SITE/{
h
p
s/sdram0_dq\[0\]/sdram0_dq[1]/
x
d
}
/^LOCATE COMP "sdram0_dq\[1\]" SITE/{
x
}
