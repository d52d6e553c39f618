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

The flow does not constrain units to regions yet. In the placements made so
far (runs/pnr.md) the placer put each link and each SDRAM channel beside its
bank as intended, the pass-two parser towards the left, the histogram lanes
towards the right and the combiner lanes across the middle. Because the card
uses 207 of the 208 EBR, every unit's block RAM is spread over every EBR row,
so the wide datapaths between the combiner lanes and their RAMs cross the
die, which the region constraints cannot change without fewer EBR.
