Pin and bank plan
=================

The card uses the LFE5U-85F in the CABGA756 package at speed grade 8. The
board fixes the ingress link on the left edge and the egress link on the right
edge, both at 2.5 V, and two SDRAM channels each on the top and bottom at
3.3 V. This pin plan is frozen. It is recorded in ``constraints/irbid.lpf``
and no pin moves, including when the image is closed again for the string-key
release.

Banks
-----

The I/O counts are those of the package in the Project Trellis database for
the device (``iodb.json``). A differential port takes both balls of its pair.

==== =========== ===== === ==== ======================================================
Bank Edge        VCCIO I/O Used Use
==== =========== ===== === ==== ======================================================
7    left upper  2.5 V 48  20   ingress link: clock and 8 data pairs in, status pair out
2    right upper 2.5 V 48  24   egress link: clock and 10 data pairs out, status pair in
0    top         3.3 V 56  56   SDRAM channel 0, four address bits of channel 1
1    top         3.3 V 48  48   SDRAM channel 1
6    left lower  3.3 V 64  53   SDRAM channel 2, reference clock
3    right lower 3.3 V 64  52   SDRAM channel 3
4    bottom      3.3 V 24  10   SPI register port, reset, interrupt, status LEDs
8    bottom      3.3 V 13  0    configuration only
==== =========== ===== === ==== ======================================================

An SDRAM channel has 52 pins: CLK, CS_N, RAS_N, CAS_N, WE_N, BA[1:0], A[12:0]
and DQ[31:0]. The board ties DQM low and CKE high, so neither has a pin.

Bottom channels
~~~~~~~~~~~~~~~

The bottom edge holds bank 4 with 24 I/O and bank 8 with 13, which is 37
balls against 52 for one channel and 104 for two, and bank 8 is reserved for
configuration. The lower left and lower right banks (6 and 3) have 64 I/O each
and run down to the bottom corners, so they carry channels 2 and 3. Each
channel's DQ takes the 32 balls of its bank nearest the corner (rows 71 to 92)
and its clock, address and control take rows 56 to 68.
Bank 6 also carries the reference clock, which leaves 11 balls of bank 6 and 12
of bank 3 unused.

Channel 1 split
~~~~~~~~~~~~~~~

The top edge has 56 + 48 = 104 I/O, exactly two channels. Bank 1 holds 48 of
channel 1's pins, so its address bits A[12:9] are placed on the four bank 0
balls at the bank 1 end of the edge (A17, B17, C17 and D17). Both banks are at
3.3 V and these are ordinary registered outputs, so the split costs nothing in
I/O standard or timing. No DQ or clock pin of channel 1 leaves bank 1. Banks 0
and 1 are then full, so none of the top edge is spare.

Links
~~~~~

``rx_clk`` is placed on PCLKT7_1 (N6), the true pin of a primary clock pair,
and the eight ingress data pairs occupy the pairs in rows 32 to 44 of bank 7
next to it. ``rx_status`` is an output and needs a true LVDS driver, so it is
placed on the A pin L2. The egress link uses the eleven A pins of bank 2 from
row 14 to row 44, with ``tx_clk`` in the middle (K31) and ``tx_status`` on the
C pin beside it (K32). The PLL input pairs of both banks (row 11) are left
free.

Clock and board pins
~~~~~~~~~~~~~~~~~~~~

``ref_clk`` is placed on PCLKT6_1 (P5). ``rst_n``, the SPI port, ``irq_n`` and
the LEDs take the first ten balls of bank 4.

I/O settings
------------

============================= ======================================================
Ports                         Settings
============================= ======================================================
LVDS inputs                   ``IO_TYPE=LVDS DIFFRESISTOR=100``
LVDS outputs                  ``IO_TYPE=LVDS``
``ref_clk``                   ``IO_TYPE=LVCMOS33 PULLMODE=NONE``
``rst_n``, ``spi_cs_n``       ``IO_TYPE=LVCMOS33 PULLMODE=UP``
``spi_sclk``, ``spi_mosi``    ``IO_TYPE=LVCMOS33 PULLMODE=DOWN``
``spi_miso``                  ``IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW``
``irq_n``                     ``IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=8 SLEWRATE=SLOW``
``led``                       ``IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW``
SDRAM clock, control, address ``IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST``
SDRAM DQ                      ``IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE``
============================= ======================================================

The pull-ups on ``rst_n`` and ``spi_cs_n`` hold the card out of reset and the
SPI port deselected while the host does not drive them. ``irq_n`` is an
open-drain output and needs a pull-up on the board. The constraint file also
declares ``ref_clk`` at 100 MHz and ``rx_clk`` at 300 MHz.

Device rules
------------

The rules below were read from the Project Trellis tile database and tried on
small designs with nextpnr-ecp5 and ecppack.

* A differential port is constrained on its true pin (A or C) and nextpnr
  configures the complement pin (B or D) itself. nextpnr rejects an LVDS port
  on a B pin.
* Differential inputs exist only on the A and C pins of banks 2, 3, 6 and 7,
  and a true LVDS output only on their A pins. nextpnr places an LVDS output
  on a C pin or in a top bank without complaint, and the error first appears
  when ecppack cannot set the buffer type.
* nextpnr accepts a second port on the complement ball of an LVDS pair, two
  VCCIO standards in one bank and a port with no ``IO_TYPE``. It does reject a
  ball that is not in the package, two ports on one ball and a port with no
  LOCATE.

``scripts/check_pins.py`` therefore checks the constraint file against the
port list in ``constraints/ports.txt`` (port, direction, width, I/O standard,
planned banks and any required pin function) and the database. It fails on
any line it cannot parse, a ball that is not in the package, a ball used twice
(the complement of a differential port included), a port bit with no site or
no ``IO_TYPE`` or more than one site, a constraint on an unknown port, a bank
with two VCCIO or a VCCIO other than planned, any port in bank 8, an LVDS port
off the A and C pins of banks 2, 3, 6 and 7, an LVDS output off an A pin, a
port outside its planned banks, a clock off its PCLKT pin, a missing
``DIFFRESISTOR=100`` on an LVDS input, and pin tables in this document that
differ from the constraint file.

============================ ================================================
Target                       Action
============================ ================================================
``make pins-check``          check ``constraints/irbid.lpf`` and the tables below
``make pins-selftest``       plant each fault of ``tests/pins/*.sed`` in a copy
                             and expect its message, then pass the good file
``make pins-pnr``            synthesize a top with every port on a register,
                             place and route it against the constraint file
                             without ``--lpf-allow-unconstrained``, and pack it
``make pins-doc``            regenerate the tables below
============================ ================================================

On the constraint file of commit 6159cff, ``make pins-check`` passes with 46
ports and 241 port bits on 241 sites in banks 0, 1, 2, 3, 4, 6 and 7, and
``make pins-pnr`` places and routes the register top with 241 of the 365
TRELLIS_IO and ecppack packs it, so every LVDS output sits where the device
can drive it. ``make pins-selftest`` is part of ``make test``.

Pins
----

The tables are generated from the constraint file by ``make pins-doc``. The
pair column gives the PIO letter and, for a differential port, the pair and
its complement ball.

.. generated by scripts/check_pins.py --write-doc, do not edit below

Reference clock
~~~~~~~~~~~~~~~

=======  ====  ====  ====  ========
Port     Ball  Bank  Pair  IO_TYPE
=======  ====  ====  ====  ========
ref_clk  P5    6     A     LVCMOS33
=======  ====  ====  ====  ========

Ingress link
~~~~~~~~~~~~

==========  ====  ====  ========  =======
Port        Ball  Bank  Pair      IO_TYPE
==========  ====  ====  ========  =======
rx_clk      N6    7     A/B (N7)  LVDS
rx_data[0]  P6    7     C/D (P7)  LVDS
rx_data[1]  N3    7     A/B (N4)  LVDS
rx_data[2]  L7    7     C/D (L6)  LVDS
rx_data[3]  K6    7     A/B (K7)  LVDS
rx_data[4]  K5    7     C/D (L4)  LVDS
rx_data[5]  H6    7     A/B (H5)  LVDS
rx_data[6]  J7    7     C/D (J6)  LVDS
rx_data[7]  J4    7     C/D (K4)  LVDS
rx_status   L2    7     A/B (L3)  LVDS
==========  ====  ====  ========  =======

Egress link
~~~~~~~~~~~

==========  ====  ====  =========  =======
Port        Ball  Bank  Pair       IO_TYPE
==========  ====  ====  =========  =======
tx_clk      K31   2     A/B (J32)  LVDS
tx_data[0]  D29   2     A/B (E29)  LVDS
tx_data[1]  B32   2     A/B (C31)  LVDS
tx_data[2]  F30   2     A/B (E30)  LVDS
tx_data[3]  F31   2     A/B (E32)  LVDS
tx_data[4]  H31   2     A/B (H30)  LVDS
tx_data[5]  L31   2     A/B (L30)  LVDS
tx_data[6]  H27   2     A/B (H28)  LVDS
tx_data[7]  K27   2     A/B (K26)  LVDS
tx_data[8]  N30   2     A/B (N29)  LVDS
tx_data[9]  N27   2     A/B (N26)  LVDS
tx_status   K32   2     C/D (L32)  LVDS
==========  ====  ====  =========  =======

SDRAM channel 0
~~~~~~~~~~~~~~~

=============  ====  ====  ====  ========
Port           Ball  Bank  Pair  IO_TYPE
=============  ====  ====  ====  ========
sdram0_clk     F15   0     A     LVCMOS33
sdram0_cs_n    D16   0     A     LVCMOS33
sdram0_ras_n   C16   0     B     LVCMOS33
sdram0_cas_n   B16   0     A     LVCMOS33
sdram0_we_n    A16   0     B     LVCMOS33
sdram0_ba[0]   F16   0     A     LVCMOS33
sdram0_ba[1]   E16   0     B     LVCMOS33
sdram0_a[0]    F13   0     A     LVCMOS33
sdram0_a[1]    D13   0     B     LVCMOS33
sdram0_a[2]    C13   0     A     LVCMOS33
sdram0_a[3]    A13   0     B     LVCMOS33
sdram0_a[4]    F14   0     A     LVCMOS33
sdram0_a[5]    E14   0     B     LVCMOS33
sdram0_a[6]    D14   0     A     LVCMOS33
sdram0_a[7]    C14   0     B     LVCMOS33
sdram0_a[8]    B14   0     A     LVCMOS33
sdram0_a[9]    A14   0     B     LVCMOS33
sdram0_a[10]   D15   0     B     LVCMOS33
sdram0_a[11]   C15   0     A     LVCMOS33
sdram0_a[12]   A15   0     B     LVCMOS33
sdram0_dq[0]   B3    0     A     LVCMOS33
sdram0_dq[1]   B4    0     B     LVCMOS33
sdram0_dq[2]   A2    0     A     LVCMOS33
sdram0_dq[3]   A3    0     B     LVCMOS33
sdram0_dq[4]   A4    0     A     LVCMOS33
sdram0_dq[5]   A5    0     B     LVCMOS33
sdram0_dq[6]   D7    0     A     LVCMOS33
sdram0_dq[7]   C7    0     B     LVCMOS33
sdram0_dq[8]   B7    0     A     LVCMOS33
sdram0_dq[9]   A7    0     B     LVCMOS33
sdram0_dq[10]  F8    0     A     LVCMOS33
sdram0_dq[11]  E8    0     B     LVCMOS33
sdram0_dq[12]  D8    0     A     LVCMOS33
sdram0_dq[13]  C8    0     B     LVCMOS33
sdram0_dq[14]  B8    0     A     LVCMOS33
sdram0_dq[15]  A8    0     B     LVCMOS33
sdram0_dq[16]  F9    0     A     LVCMOS33
sdram0_dq[17]  D9    0     B     LVCMOS33
sdram0_dq[18]  C9    0     A     LVCMOS33
sdram0_dq[19]  A9    0     B     LVCMOS33
sdram0_dq[20]  F10   0     A     LVCMOS33
sdram0_dq[21]  E10   0     B     LVCMOS33
sdram0_dq[22]  D10   0     A     LVCMOS33
sdram0_dq[23]  C10   0     B     LVCMOS33
sdram0_dq[24]  B10   0     A     LVCMOS33
sdram0_dq[25]  A10   0     B     LVCMOS33
sdram0_dq[26]  F11   0     A     LVCMOS33
sdram0_dq[27]  E11   0     B     LVCMOS33
sdram0_dq[28]  D11   0     A     LVCMOS33
sdram0_dq[29]  C11   0     B     LVCMOS33
sdram0_dq[30]  B11   0     A     LVCMOS33
sdram0_dq[31]  A11   0     B     LVCMOS33
=============  ====  ====  ====  ========

SDRAM channel 1
~~~~~~~~~~~~~~~

=============  ====  ====  ====  ========
Port           Ball  Bank  Pair  IO_TYPE
=============  ====  ====  ====  ========
sdram1_clk     C19   1     A     LVCMOS33
sdram1_cs_n    A20   1     A     LVCMOS33
sdram1_ras_n   C20   1     B     LVCMOS33
sdram1_cas_n   D20   1     A     LVCMOS33
sdram1_we_n    F20   1     B     LVCMOS33
sdram1_ba[0]   E19   1     A     LVCMOS33
sdram1_ba[1]   F19   1     B     LVCMOS33
sdram1_a[0]    E17   1     A     LVCMOS33
sdram1_a[1]    F17   1     B     LVCMOS33
sdram1_a[2]    A18   1     A     LVCMOS33
sdram1_a[3]    C18   1     B     LVCMOS33
sdram1_a[4]    D18   1     A     LVCMOS33
sdram1_a[5]    F18   1     B     LVCMOS33
sdram1_a[6]    A19   1     A     LVCMOS33
sdram1_a[7]    B19   1     B     LVCMOS33
sdram1_a[8]    D19   1     B     LVCMOS33
sdram1_a[9]    A17   0     A     LVCMOS33
sdram1_a[10]   B17   0     B     LVCMOS33
sdram1_a[11]   C17   0     A     LVCMOS33
sdram1_a[12]   D17   0     B     LVCMOS33
sdram1_dq[0]   A22   1     A     LVCMOS33
sdram1_dq[1]   B22   1     B     LVCMOS33
sdram1_dq[2]   C22   1     A     LVCMOS33
sdram1_dq[3]   D22   1     B     LVCMOS33
sdram1_dq[4]   E22   1     A     LVCMOS33
sdram1_dq[5]   F22   1     B     LVCMOS33
sdram1_dq[6]   A23   1     A     LVCMOS33
sdram1_dq[7]   B23   1     B     LVCMOS33
sdram1_dq[8]   C23   1     A     LVCMOS33
sdram1_dq[9]   D23   1     B     LVCMOS33
sdram1_dq[10]  E23   1     A     LVCMOS33
sdram1_dq[11]  F23   1     B     LVCMOS33
sdram1_dq[12]  A24   1     A     LVCMOS33
sdram1_dq[13]  C24   1     B     LVCMOS33
sdram1_dq[14]  D24   1     A     LVCMOS33
sdram1_dq[15]  F24   1     B     LVCMOS33
sdram1_dq[16]  A25   1     A     LVCMOS33
sdram1_dq[17]  B25   1     B     LVCMOS33
sdram1_dq[18]  C25   1     A     LVCMOS33
sdram1_dq[19]  D25   1     B     LVCMOS33
sdram1_dq[20]  E25   1     A     LVCMOS33
sdram1_dq[21]  F25   1     B     LVCMOS33
sdram1_dq[22]  A26   1     A     LVCMOS33
sdram1_dq[23]  B26   1     B     LVCMOS33
sdram1_dq[24]  C26   1     A     LVCMOS33
sdram1_dq[25]  D26   1     B     LVCMOS33
sdram1_dq[26]  A28   1     A     LVCMOS33
sdram1_dq[27]  A29   1     B     LVCMOS33
sdram1_dq[28]  A30   1     A     LVCMOS33
sdram1_dq[29]  A31   1     B     LVCMOS33
sdram1_dq[30]  B29   1     A     LVCMOS33
sdram1_dq[31]  B30   1     B     LVCMOS33
=============  ====  ====  ====  ========

SDRAM channel 2
~~~~~~~~~~~~~~~

=============  ====  ====  ====  ========
Port           Ball  Bank  Pair  IO_TYPE
=============  ====  ====  ====  ========
sdram2_clk     U2    6     C     LVCMOS33
sdram2_cs_n    T1    6     A     LVCMOS33
sdram2_ras_n   U1    6     B     LVCMOS33
sdram2_cas_n   V1    6     C     LVCMOS33
sdram2_we_n    W1    6     D     LVCMOS33
sdram2_ba[0]   W3    6     C     LVCMOS33
sdram2_ba[1]   Y3    6     D     LVCMOS33
sdram2_a[0]    U4    6     A     LVCMOS33
sdram2_a[1]    V4    6     B     LVCMOS33
sdram2_a[2]    V6    6     C     LVCMOS33
sdram2_a[3]    V7    6     D     LVCMOS33
sdram2_a[4]    P2    6     A     LVCMOS33
sdram2_a[5]    P3    6     B     LVCMOS33
sdram2_a[6]    R3    6     C     LVCMOS33
sdram2_a[7]    T3    6     D     LVCMOS33
sdram2_a[8]    N1    6     A     LVCMOS33
sdram2_a[9]    P1    6     B     LVCMOS33
sdram2_a[10]   U3    6     D     LVCMOS33
sdram2_a[11]   R1    6     A     LVCMOS33
sdram2_a[12]   T2    6     B     LVCMOS33
sdram2_dq[0]   Y7    6     A     LVCMOS33
sdram2_dq[1]   Y6    6     B     LVCMOS33
sdram2_dq[2]   Y5    6     C     LVCMOS33
sdram2_dq[3]   W5    6     D     LVCMOS33
sdram2_dq[4]   Y4    6     A     LVCMOS33
sdram2_dq[5]   W4    6     B     LVCMOS33
sdram2_dq[6]   AB7   6     C     LVCMOS33
sdram2_dq[7]   AC6   6     D     LVCMOS33
sdram2_dq[8]   AB5   6     A     LVCMOS33
sdram2_dq[9]   AB6   6     B     LVCMOS33
sdram2_dq[10]  AC7   6     C     LVCMOS33
sdram2_dq[11]  AD7   6     D     LVCMOS33
sdram2_dq[12]  AD6   6     A     LVCMOS33
sdram2_dq[13]  AE6   6     B     LVCMOS33
sdram2_dq[14]  AE5   6     C     LVCMOS33
sdram2_dq[15]  AE4   6     D     LVCMOS33
sdram2_dq[16]  AB3   6     A     LVCMOS33
sdram2_dq[17]  AB4   6     B     LVCMOS33
sdram2_dq[18]  AC5   6     C     LVCMOS33
sdram2_dq[19]  AD4   6     D     LVCMOS33
sdram2_dq[20]  W2    6     A     LVCMOS33
sdram2_dq[21]  Y1    6     B     LVCMOS33
sdram2_dq[22]  AD3   6     C     LVCMOS33
sdram2_dq[23]  AE3   6     D     LVCMOS33
sdram2_dq[24]  AC3   6     A     LVCMOS33
sdram2_dq[25]  AB2   6     B     LVCMOS33
sdram2_dq[26]  AC2   6     C     LVCMOS33
sdram2_dq[27]  AE2   6     D     LVCMOS33
sdram2_dq[28]  AB1   6     A     LVCMOS33
sdram2_dq[29]  AC1   6     B     LVCMOS33
sdram2_dq[30]  AD1   6     C     LVCMOS33
sdram2_dq[31]  AE1   6     D     LVCMOS33
=============  ====  ====  ====  ========

SDRAM channel 3
~~~~~~~~~~~~~~~

=============  ====  ====  ====  ========
Port           Ball  Bank  Pair  IO_TYPE
=============  ====  ====  ====  ========
sdram3_clk     U31   3     C     LVCMOS33
sdram3_cs_n    T32   3     A     LVCMOS33
sdram3_ras_n   U32   3     B     LVCMOS33
sdram3_cas_n   V32   3     C     LVCMOS33
sdram3_we_n    W32   3     D     LVCMOS33
sdram3_ba[0]   W30   3     C     LVCMOS33
sdram3_ba[1]   Y30   3     D     LVCMOS33
sdram3_a[0]    U29   3     A     LVCMOS33
sdram3_a[1]    V29   3     B     LVCMOS33
sdram3_a[2]    V27   3     C     LVCMOS33
sdram3_a[3]    V26   3     D     LVCMOS33
sdram3_a[4]    P31   3     A     LVCMOS33
sdram3_a[5]    P30   3     B     LVCMOS33
sdram3_a[6]    R30   3     C     LVCMOS33
sdram3_a[7]    T30   3     D     LVCMOS33
sdram3_a[8]    N32   3     A     LVCMOS33
sdram3_a[9]    P32   3     B     LVCMOS33
sdram3_a[10]   U30   3     D     LVCMOS33
sdram3_a[11]   R32   3     A     LVCMOS33
sdram3_a[12]   T31   3     B     LVCMOS33
sdram3_dq[0]   Y26   3     A     LVCMOS33
sdram3_dq[1]   Y27   3     B     LVCMOS33
sdram3_dq[2]   Y28   3     C     LVCMOS33
sdram3_dq[3]   W28   3     D     LVCMOS33
sdram3_dq[4]   Y29   3     A     LVCMOS33
sdram3_dq[5]   W29   3     B     LVCMOS33
sdram3_dq[6]   AB26  3     C     LVCMOS33
sdram3_dq[7]   AC27  3     D     LVCMOS33
sdram3_dq[8]   AB28  3     A     LVCMOS33
sdram3_dq[9]   AB27  3     B     LVCMOS33
sdram3_dq[10]  AC26  3     C     LVCMOS33
sdram3_dq[11]  AD26  3     D     LVCMOS33
sdram3_dq[12]  AD27  3     A     LVCMOS33
sdram3_dq[13]  AE27  3     B     LVCMOS33
sdram3_dq[14]  AE28  3     C     LVCMOS33
sdram3_dq[15]  AE29  3     D     LVCMOS33
sdram3_dq[16]  AB30  3     A     LVCMOS33
sdram3_dq[17]  AB29  3     B     LVCMOS33
sdram3_dq[18]  AC28  3     C     LVCMOS33
sdram3_dq[19]  AD29  3     D     LVCMOS33
sdram3_dq[20]  W31   3     A     LVCMOS33
sdram3_dq[21]  Y32   3     B     LVCMOS33
sdram3_dq[22]  AD30  3     C     LVCMOS33
sdram3_dq[23]  AE30  3     D     LVCMOS33
sdram3_dq[24]  AC30  3     A     LVCMOS33
sdram3_dq[25]  AB31  3     B     LVCMOS33
sdram3_dq[26]  AC31  3     C     LVCMOS33
sdram3_dq[27]  AE31  3     D     LVCMOS33
sdram3_dq[28]  AB32  3     A     LVCMOS33
sdram3_dq[29]  AC32  3     B     LVCMOS33
sdram3_dq[30]  AD32  3     C     LVCMOS33
sdram3_dq[31]  AE32  3     D     LVCMOS33
=============  ====  ====  ====  ========

Register port, reset and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ====  ====  ====  ========
Port      Ball  Bank  Pair  IO_TYPE
========  ====  ====  ====  ========
rst_n     AM28  4     A     LVCMOS33
spi_sclk  AM29  4     B     LVCMOS33
spi_cs_n  AL28  4     A     LVCMOS33
spi_mosi  AK28  4     B     LVCMOS33
spi_miso  AK32  4     A     LVCMOS33
irq_n     AJ32  4     B     LVCMOS33
led[0]    AM30  4     A     LVCMOS33
led[1]    AL30  4     B     LVCMOS33
led[2]    AK31  4     A     LVCMOS33
led[3]    AJ31  4     B     LVCMOS33
========  ====  ====  ====  ========

.. end of generated pin tables
