# expect: cannot parse 'LOCATE COMP "led[3]" SITES "
s/^LOCATE COMP "led\[3\]" SITE /LOCATE COMP "led[3]" SITES /
