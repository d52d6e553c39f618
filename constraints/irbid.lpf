# reference clock, bank 6
LOCATE COMP "ref_clk" SITE "P5";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "ref_clk" 100 MHZ;

# the PLL, edge clock synchronizer and divider sites are BEL attributes in the
# RTL, because nextpnr-ecp5 reads a LOCATE on them and then ignores it

# ingress link, bank 7 at 2.5 V
LOCATE COMP "rx_clk" SITE "N6";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 300 MHZ;
LOCATE COMP "rx_data[0]" SITE "P6";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[1]" SITE "N3";
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[2]" SITE "L7";
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[3]" SITE "K6";
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[4]" SITE "K5";
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[5]" SITE "H6";
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[6]" SITE "J7";
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[7]" SITE "J4";
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_status" SITE "L2";
IOBUF PORT "rx_status" IO_TYPE=LVDS;

# egress link, bank 2 at 2.5 V
LOCATE COMP "tx_clk" SITE "K31";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;
LOCATE COMP "tx_data[0]" SITE "D29";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "B32";
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[2]" SITE "F30";
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[3]" SITE "F31";
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[4]" SITE "H31";
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[5]" SITE "L31";
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[6]" SITE "H27";
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[7]" SITE "K27";
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[8]" SITE "N30";
IOBUF PORT "tx_data[8]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[9]" SITE "N27";
IOBUF PORT "tx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "tx_status" SITE "K32";
IOBUF PORT "tx_status" IO_TYPE=LVDS DIFFRESISTOR=100;

# sdram channel 0
LOCATE COMP "sdram0_a[0]" SITE "F13";
IOBUF PORT "sdram0_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[1]" SITE "D13";
IOBUF PORT "sdram0_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[2]" SITE "C13";
IOBUF PORT "sdram0_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[3]" SITE "A13";
IOBUF PORT "sdram0_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[4]" SITE "F14";
IOBUF PORT "sdram0_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[5]" SITE "E14";
IOBUF PORT "sdram0_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[6]" SITE "D14";
IOBUF PORT "sdram0_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[7]" SITE "C14";
IOBUF PORT "sdram0_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[8]" SITE "B14";
IOBUF PORT "sdram0_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[9]" SITE "A14";
IOBUF PORT "sdram0_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_clk" SITE "F15";
IOBUF PORT "sdram0_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[10]" SITE "D15";
IOBUF PORT "sdram0_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[11]" SITE "C15";
IOBUF PORT "sdram0_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_a[12]" SITE "A15";
IOBUF PORT "sdram0_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ba[0]" SITE "F16";
IOBUF PORT "sdram0_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ba[1]" SITE "E16";
IOBUF PORT "sdram0_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_cs_n" SITE "D16";
IOBUF PORT "sdram0_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_ras_n" SITE "C16";
IOBUF PORT "sdram0_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_cas_n" SITE "B16";
IOBUF PORT "sdram0_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_we_n" SITE "A16";
IOBUF PORT "sdram0_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram0_dq[0]" SITE "B3";
IOBUF PORT "sdram0_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[1]" SITE "B4";
IOBUF PORT "sdram0_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[2]" SITE "A2";
IOBUF PORT "sdram0_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[3]" SITE "A3";
IOBUF PORT "sdram0_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[4]" SITE "A4";
IOBUF PORT "sdram0_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[5]" SITE "A5";
IOBUF PORT "sdram0_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[6]" SITE "D7";
IOBUF PORT "sdram0_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[7]" SITE "C7";
IOBUF PORT "sdram0_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[8]" SITE "B7";
IOBUF PORT "sdram0_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[9]" SITE "A7";
IOBUF PORT "sdram0_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[10]" SITE "F8";
IOBUF PORT "sdram0_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[11]" SITE "E8";
IOBUF PORT "sdram0_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[12]" SITE "D8";
IOBUF PORT "sdram0_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[13]" SITE "C8";
IOBUF PORT "sdram0_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[14]" SITE "B8";
IOBUF PORT "sdram0_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[15]" SITE "A8";
IOBUF PORT "sdram0_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[16]" SITE "F9";
IOBUF PORT "sdram0_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[17]" SITE "D9";
IOBUF PORT "sdram0_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[18]" SITE "C9";
IOBUF PORT "sdram0_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[19]" SITE "A9";
IOBUF PORT "sdram0_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[20]" SITE "F10";
IOBUF PORT "sdram0_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[21]" SITE "E10";
IOBUF PORT "sdram0_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[22]" SITE "D10";
IOBUF PORT "sdram0_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[23]" SITE "C10";
IOBUF PORT "sdram0_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[24]" SITE "B10";
IOBUF PORT "sdram0_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[25]" SITE "A10";
IOBUF PORT "sdram0_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[26]" SITE "F11";
IOBUF PORT "sdram0_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[27]" SITE "E11";
IOBUF PORT "sdram0_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[28]" SITE "D11";
IOBUF PORT "sdram0_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[29]" SITE "C11";
IOBUF PORT "sdram0_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[30]" SITE "B11";
IOBUF PORT "sdram0_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram0_dq[31]" SITE "A11";
IOBUF PORT "sdram0_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram channel 1, four address bits in bank 0 beside bank 1
LOCATE COMP "sdram1_a[9]" SITE "A17";
IOBUF PORT "sdram1_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[10]" SITE "B17";
IOBUF PORT "sdram1_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[11]" SITE "C17";
IOBUF PORT "sdram1_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[12]" SITE "D17";
IOBUF PORT "sdram1_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
# sdram channel 1
LOCATE COMP "sdram1_a[0]" SITE "E17";
IOBUF PORT "sdram1_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[1]" SITE "F17";
IOBUF PORT "sdram1_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[2]" SITE "A18";
IOBUF PORT "sdram1_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[3]" SITE "C18";
IOBUF PORT "sdram1_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[4]" SITE "D18";
IOBUF PORT "sdram1_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[5]" SITE "F18";
IOBUF PORT "sdram1_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[6]" SITE "A19";
IOBUF PORT "sdram1_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[7]" SITE "B19";
IOBUF PORT "sdram1_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_clk" SITE "C19";
IOBUF PORT "sdram1_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_a[8]" SITE "D19";
IOBUF PORT "sdram1_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_ba[0]" SITE "E19";
IOBUF PORT "sdram1_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_ba[1]" SITE "F19";
IOBUF PORT "sdram1_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_cs_n" SITE "A20";
IOBUF PORT "sdram1_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_ras_n" SITE "C20";
IOBUF PORT "sdram1_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_cas_n" SITE "D20";
IOBUF PORT "sdram1_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_we_n" SITE "F20";
IOBUF PORT "sdram1_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram1_dq[0]" SITE "A22";
IOBUF PORT "sdram1_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[1]" SITE "B22";
IOBUF PORT "sdram1_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[2]" SITE "C22";
IOBUF PORT "sdram1_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[3]" SITE "D22";
IOBUF PORT "sdram1_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[4]" SITE "E22";
IOBUF PORT "sdram1_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[5]" SITE "F22";
IOBUF PORT "sdram1_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[6]" SITE "A23";
IOBUF PORT "sdram1_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[7]" SITE "B23";
IOBUF PORT "sdram1_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[8]" SITE "C23";
IOBUF PORT "sdram1_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[9]" SITE "D23";
IOBUF PORT "sdram1_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[10]" SITE "E23";
IOBUF PORT "sdram1_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[11]" SITE "F23";
IOBUF PORT "sdram1_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[12]" SITE "A24";
IOBUF PORT "sdram1_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[13]" SITE "C24";
IOBUF PORT "sdram1_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[14]" SITE "D24";
IOBUF PORT "sdram1_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[15]" SITE "F24";
IOBUF PORT "sdram1_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[16]" SITE "A25";
IOBUF PORT "sdram1_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[17]" SITE "B25";
IOBUF PORT "sdram1_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[18]" SITE "C25";
IOBUF PORT "sdram1_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[19]" SITE "D25";
IOBUF PORT "sdram1_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[20]" SITE "E25";
IOBUF PORT "sdram1_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[21]" SITE "F25";
IOBUF PORT "sdram1_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[22]" SITE "A26";
IOBUF PORT "sdram1_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[23]" SITE "B26";
IOBUF PORT "sdram1_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[24]" SITE "C26";
IOBUF PORT "sdram1_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[25]" SITE "D26";
IOBUF PORT "sdram1_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[26]" SITE "A28";
IOBUF PORT "sdram1_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[27]" SITE "A29";
IOBUF PORT "sdram1_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[28]" SITE "A30";
IOBUF PORT "sdram1_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[29]" SITE "A31";
IOBUF PORT "sdram1_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[30]" SITE "B29";
IOBUF PORT "sdram1_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram1_dq[31]" SITE "B30";
IOBUF PORT "sdram1_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram channel 2
LOCATE COMP "sdram2_a[0]" SITE "U4";
IOBUF PORT "sdram2_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[1]" SITE "V4";
IOBUF PORT "sdram2_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[2]" SITE "V6";
IOBUF PORT "sdram2_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[3]" SITE "V7";
IOBUF PORT "sdram2_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[4]" SITE "P2";
IOBUF PORT "sdram2_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[5]" SITE "P3";
IOBUF PORT "sdram2_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[6]" SITE "R3";
IOBUF PORT "sdram2_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[7]" SITE "T3";
IOBUF PORT "sdram2_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[8]" SITE "N1";
IOBUF PORT "sdram2_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[9]" SITE "P1";
IOBUF PORT "sdram2_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_clk" SITE "U2";
IOBUF PORT "sdram2_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[10]" SITE "U3";
IOBUF PORT "sdram2_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[11]" SITE "R1";
IOBUF PORT "sdram2_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_a[12]" SITE "T2";
IOBUF PORT "sdram2_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_ba[0]" SITE "W3";
IOBUF PORT "sdram2_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_ba[1]" SITE "Y3";
IOBUF PORT "sdram2_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_cs_n" SITE "T1";
IOBUF PORT "sdram2_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_ras_n" SITE "U1";
IOBUF PORT "sdram2_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_cas_n" SITE "V1";
IOBUF PORT "sdram2_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_we_n" SITE "W1";
IOBUF PORT "sdram2_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram2_dq[0]" SITE "Y7";
IOBUF PORT "sdram2_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[1]" SITE "Y6";
IOBUF PORT "sdram2_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[2]" SITE "Y5";
IOBUF PORT "sdram2_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[3]" SITE "W5";
IOBUF PORT "sdram2_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[4]" SITE "Y4";
IOBUF PORT "sdram2_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[5]" SITE "W4";
IOBUF PORT "sdram2_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[6]" SITE "AB7";
IOBUF PORT "sdram2_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[7]" SITE "AC6";
IOBUF PORT "sdram2_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[8]" SITE "AB5";
IOBUF PORT "sdram2_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[9]" SITE "AB6";
IOBUF PORT "sdram2_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[10]" SITE "AC7";
IOBUF PORT "sdram2_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[11]" SITE "AD7";
IOBUF PORT "sdram2_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[12]" SITE "AD6";
IOBUF PORT "sdram2_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[13]" SITE "AE6";
IOBUF PORT "sdram2_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[14]" SITE "AE5";
IOBUF PORT "sdram2_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[15]" SITE "AE4";
IOBUF PORT "sdram2_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[16]" SITE "AB3";
IOBUF PORT "sdram2_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[17]" SITE "AB4";
IOBUF PORT "sdram2_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[18]" SITE "AC5";
IOBUF PORT "sdram2_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[19]" SITE "AD4";
IOBUF PORT "sdram2_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[20]" SITE "W2";
IOBUF PORT "sdram2_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[21]" SITE "Y1";
IOBUF PORT "sdram2_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[22]" SITE "AD3";
IOBUF PORT "sdram2_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[23]" SITE "AE3";
IOBUF PORT "sdram2_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[24]" SITE "AC3";
IOBUF PORT "sdram2_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[25]" SITE "AB2";
IOBUF PORT "sdram2_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[26]" SITE "AC2";
IOBUF PORT "sdram2_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[27]" SITE "AE2";
IOBUF PORT "sdram2_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[28]" SITE "AB1";
IOBUF PORT "sdram2_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[29]" SITE "AC1";
IOBUF PORT "sdram2_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[30]" SITE "AD1";
IOBUF PORT "sdram2_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram2_dq[31]" SITE "AE1";
IOBUF PORT "sdram2_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram channel 3
LOCATE COMP "sdram3_a[0]" SITE "U29";
IOBUF PORT "sdram3_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[1]" SITE "V29";
IOBUF PORT "sdram3_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[2]" SITE "V27";
IOBUF PORT "sdram3_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[3]" SITE "V26";
IOBUF PORT "sdram3_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[4]" SITE "P31";
IOBUF PORT "sdram3_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[5]" SITE "P30";
IOBUF PORT "sdram3_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[6]" SITE "R30";
IOBUF PORT "sdram3_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[7]" SITE "T30";
IOBUF PORT "sdram3_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[8]" SITE "N32";
IOBUF PORT "sdram3_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[9]" SITE "P32";
IOBUF PORT "sdram3_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_clk" SITE "U31";
IOBUF PORT "sdram3_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[10]" SITE "U30";
IOBUF PORT "sdram3_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[11]" SITE "R32";
IOBUF PORT "sdram3_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_a[12]" SITE "T31";
IOBUF PORT "sdram3_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_ba[0]" SITE "W30";
IOBUF PORT "sdram3_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_ba[1]" SITE "Y30";
IOBUF PORT "sdram3_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_cs_n" SITE "T32";
IOBUF PORT "sdram3_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_ras_n" SITE "U32";
IOBUF PORT "sdram3_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_cas_n" SITE "V32";
IOBUF PORT "sdram3_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_we_n" SITE "W32";
IOBUF PORT "sdram3_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram3_dq[0]" SITE "Y26";
IOBUF PORT "sdram3_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[1]" SITE "Y27";
IOBUF PORT "sdram3_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[2]" SITE "Y28";
IOBUF PORT "sdram3_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[3]" SITE "W28";
IOBUF PORT "sdram3_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[4]" SITE "Y29";
IOBUF PORT "sdram3_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[5]" SITE "W29";
IOBUF PORT "sdram3_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[6]" SITE "AB26";
IOBUF PORT "sdram3_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[7]" SITE "AC27";
IOBUF PORT "sdram3_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[8]" SITE "AB28";
IOBUF PORT "sdram3_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[9]" SITE "AB27";
IOBUF PORT "sdram3_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[10]" SITE "AC26";
IOBUF PORT "sdram3_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[11]" SITE "AD26";
IOBUF PORT "sdram3_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[12]" SITE "AD27";
IOBUF PORT "sdram3_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[13]" SITE "AE27";
IOBUF PORT "sdram3_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[14]" SITE "AE28";
IOBUF PORT "sdram3_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[15]" SITE "AE29";
IOBUF PORT "sdram3_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[16]" SITE "AB30";
IOBUF PORT "sdram3_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[17]" SITE "AB29";
IOBUF PORT "sdram3_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[18]" SITE "AC28";
IOBUF PORT "sdram3_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[19]" SITE "AD29";
IOBUF PORT "sdram3_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[20]" SITE "W31";
IOBUF PORT "sdram3_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[21]" SITE "Y32";
IOBUF PORT "sdram3_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[22]" SITE "AD30";
IOBUF PORT "sdram3_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[23]" SITE "AE30";
IOBUF PORT "sdram3_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[24]" SITE "AC30";
IOBUF PORT "sdram3_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[25]" SITE "AB31";
IOBUF PORT "sdram3_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[26]" SITE "AC31";
IOBUF PORT "sdram3_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[27]" SITE "AE31";
IOBUF PORT "sdram3_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[28]" SITE "AB32";
IOBUF PORT "sdram3_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[29]" SITE "AC32";
IOBUF PORT "sdram3_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[30]" SITE "AD32";
IOBUF PORT "sdram3_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram3_dq[31]" SITE "AE32";
IOBUF PORT "sdram3_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# spi register port, reset, interrupt and leds, bank 4
LOCATE COMP "rst_n" SITE "AM28";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_sclk" SITE "AM29";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_cs_n" SITE "AL28";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "AK28";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_miso" SITE "AK32";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "irq_n" SITE "AJ32";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[0]" SITE "AM30";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "AL30";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "AK31";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "AJ31";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
