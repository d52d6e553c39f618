# expect: port spi_miso has no IO_TYPE
s/^IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 /IOBUF PORT "spi_miso" /
