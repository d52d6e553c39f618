LOCATE COMP "ref_clk" SITE "P5";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 100 MHZ;
LOCATE COMP "rst_n" SITE "AM28";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

LOCATE COMP "rx_clk" SITE "N6";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 300 MHZ;
LOCATE COMP "rx_data" SITE "P6";
IOBUF PORT "rx_data" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "q" SITE "AM30";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
