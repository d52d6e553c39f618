# expect: LOCATE names unknown port sdram0_dqm
$a\
LOCATE COMP "sdram0_dqm" SITE "AM31";
