# expect: site ZZ99 of sdram3_dq[5] does not exist in CABGA756
s/^LOCATE COMP "sdram3_dq\[5\]" SITE "[A-Z0-9]*";/LOCATE COMP "sdram3_dq[5]" SITE "ZZ99";/
