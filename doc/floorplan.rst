Floorplan
=========

The pins fix the edges of the floorplan. The ingress link sits at the upper
left beside bank 7, the egress link at the upper right beside bank 2, SDRAM
channels 0 and 1 along the top edge (banks 0 and 1), channel 2 at the lower
left (bank 6) and channel 3 at the lower right (bank 3). The SPI port, the
interrupt and the LEDs are on the bottom edge (bank 4).

===================  ===================================  =======================
Unit                 Intended place                       Reason
===================  ===================================  =======================
ing                  upper left, rows of bank 7           IDDRX2F and DELAYF are
                                                          in bank 7's I/O tiles
egr                  upper right, rows of bank 2          ODDRX2F in bank 2
sdr channels         beside their own bank                I/O registers, 125 MHz
                                                          capture
sdr core side        middle of the die                    staging writes and
                                                          reads meet the parsers
prs, hst, cmb, scn   middle of the die                    the lanes exchange wide
                                                          streams every clock
bm                   middle of the die                    talks to every unit
===================  ===================================  =======================

Block RAM
---------

The card uses 206 of the 208 EBR. The EBR sites form four rows (Y = 22, 46,
70 and 82) of 52 sites each. Left to the placer, the memories placed last
take whatever sites remain, so that single combiner memories of 16 EBR were
spread from one side of the die to the other, and the routing of their
545-bit datapaths did not converge (runs/pnr.md). Every DP16KD is therefore
bound to a site before placement by flow/floorplan.py, and the placer then
places the logic around its memories.

The script binds the memories of the links and of the SDRAM FIFOs first,
each to the free sites nearest the mean position of its own pins, and the
scan's memory near the top middle. The four core lanes then grow side by
side, one site a lane in turn, the outer lanes first, each around an anchor
at the middle of its quarter of the EBR columns. A lane's combiner memories
are anchored low (Y = 76) and its histogram banks and pass-two ring high
(Y = 34).

======================  =====================================  ==========
Memories                Anchor                                 EBR
======================  =====================================  ==========
ingress frame buffer    mean of the rx_data pins (left)        6
egress sender           mean of the tx_data pins (right)       10
staging channel k       mean of the sdram<k> pins              4 each
scan entries            top middle                             2
lane k combiner         quarter k of the columns, Y = 76       31 each
lane k histogram        quarter k of the columns, Y = 34       8 each
pass-two lane k ring    quarter k of the columns, Y = 34       4 each
======================  =====================================  ==========

The result is four column strips, one a lane, with the combiner memories in
the lower rows and the histogram and ring memories in the upper rows, the
ingress memories at the left end of the upper rows, the egress memories at
the right end and the FIFOs of channels 2 and 3 at the lower corners. The
script stops the flow if a memory matches no rule or a site is missing.
Only the block RAM is bound. The logic is placed freely.
