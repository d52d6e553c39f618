# expect: bank 7: planned at 2.5 V, carries 3.3 V port led[0]
s/^LOCATE COMP "led\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "led[0]" SITE "D4";/
