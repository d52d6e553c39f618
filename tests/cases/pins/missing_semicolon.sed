# expect: statement without a closing ';'
$a\
IOBUF PORT "led[3]" DRIVE=4
