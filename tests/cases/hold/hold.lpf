LOCATE COMP "clk" SITE "P5";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "d" SITE "AM29";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "AM30";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
