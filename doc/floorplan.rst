Floorplan
=========

The pins fix the edges of the floorplan. The ingress link sits at the upper
left beside bank 7, the egress link at the upper right beside bank 2, SDRAM
channels 0 and 1 along the top edge (banks 0 and 1), channel 2 at the lower
left (bank 6) and channel 3 at the lower right (bank 3). The SPI port, the
interrupt and the LEDs are on the bottom edge (bank 4). The core lanes fill
the middle of the die between them.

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

The block RAM is bound before placement, and the PLLs are bound to the sites
of the clock and reset plan (clock sites) by attributes in the RTL. The logic
and the global clock buffers are placed by nextpnr (`--placer static`), which
keeps each unit's logic around its memories. The I/O cells follow from the
pins, and nextpnr puts each link's edge clock synchronizer and divider on the
first edge clock of the bank that holds its gearboxes.

Block RAM
---------

The card uses 204 of the 208 EBR (206 in release 2.0, whose ingress frame
buffer took 6). On the LFE5U-85F the EBR sites form four
rows (Y = 22, 46, 70 and 82) of 52 sites each, from X = 4 to X = 120, as
read from the device database by nextpnr. Left to the placer, the memories
placed last take whatever sites remain, so single combiner memories of 16
EBR were spread from one side of the die to the other, and the routing of
their 545-bit datapaths did not converge. flow/floorplan.py therefore binds
every DP16KD to a site before placement.

The script works in three steps.

1. The memories of the links, of the four SDRAM channels and of the scan
   are bound first, in that order. Each takes the free site nearest to its
   anchor by Manhattan distance, ties going to the lower X and then the
   lower Y. A link or channel is anchored at the mean position of its own
   pins, and the scan at the middle column, Y = 30.
2. Each of the four core lanes has an anchor column at the middle of its
   quarter of the EBR columns (X = 18.5, 47.5, 76.5 and 105.5). A lane's
   combiner memories are anchored at Y = 76, between the two lower rows, and
   its histogram banks and pass-two ring at Y = 34, between the two upper
   rows.
3. The lanes take one site each in turn, in the order 0, 3, 1, 2, so the
   outer lanes, whose edges the link and SDRAM memories already crowd, claim
   their sites first. Within a lane the combiner memories go first, then the
   histogram banks, then the ring.

=========================  =====================================  =======  ==========
Memories                   Anchor                                 EBR      Step
=========================  =====================================  =======  ==========
ingress frame buffer       mean of the rx_data pins (left)        4        1
egress sender              mean of the tx_data pins (right)       18       1
staging channel k          mean of the sdramk pins                2 each   1
scan entries               middle column, Y = 30                  2        1
lane k combiner            lane column, Y = 76                    31 each  2, 3
(16 slot, 15 queue)
lane k histogram           lane column, Y = 34                    8 each   2, 3
pass-two lane k ring       lane column, Y = 34                    4 each   2, 3
Total                                                             204
=========================  =====================================  =======  ==========

The counts are those of the synthesized card (`make synth` on the tree
based on commit ccf21bd with the replay buffer for four tables and the
staging write FIFOs in distributed RAM, with the frame buffer of 355832b),
and the script matches memories by
their hierarchy names. The staging channels keep only their read FIFOs in
block RAM.

Binding the memories of the synthesized card with flow/floorplan.py, run as
the pre-place script of nextpnr-ecp5 (the flow's command with the LPF and
flow/clocks.py, seed 1, on the same netlist) and stopped before placement,
gives the sites below. Row Y = 22 is the top row of EBR.

=====================  ===========  =====================================
Memories               Columns (X)  Rows (Y) and EBR in each
=====================  ===========  =====================================
ingress                4 to 13      22: 1, 46: 5 (6 EBR of release 2.0)
egress                 98 to 120    22: 11, 46: 7
staging channel 0      31 to 33     22: 2
staging channel 1      91 to 93     22: 2
staging channel 2      4 to 6       70: 2
staging channel 3      118 to 120   70: 2
scan                   60 to 62     22: 2
lane 0 combiner        4 to 33      46: 6, 70: 12, 82: 13
lane 1 combiner        33 to 60     46: 6, 70: 12, 82: 13
lane 2 combiner        62 to 89     46: 7, 70: 12, 82: 12
lane 3 combiner        91 to 120    46: 5, 70: 12, 82: 14
lane 0 histogram       10 to 26     22: 8
lane 1 histogram       40 to 53     22: 7, 46: 1
lane 2 histogram       69 to 84     22: 7, 46: 1
lane 3 histogram       84 to 96     22: 4, 46: 4
pass-two lane 0 ring   6 to 28      22: 3, 46: 1
pass-two lane 1 ring   35 to 55     22: 3, 46: 1
pass-two lane 2 ring   35 to 64     46: 4
pass-two lane 3 ring   37 to 64     22: 2, 46: 2
=====================  ===========  =====================================

The two lower rows hold 104 sites, of which the read FIFOs of channels 2
and 3 take 4, so 100 of the 124 combiner memories fit there and 5 to 7 of
each lane go to row 46. Each lane still forms a column strip with its
combiner in rows 46 to 82 and its histogram in the upper rows, and the two
free sites are in row 46 (X = 31 and 33). The 18 egress memories fill the
right end of the upper rows from X = 98, so lane 3's histogram moves left to
X = 84 to 96, and the pass-two rings of lanes 2 and 3, bound last, sit at
X = 35 to 64. The ring of lane 2 is 12 to 42 columns from its lane's anchor
and the ring of lane 3 42 to 69 columns, against 16 to 43 for the ring of
lane 3 before. This binding has not been placed and routed.

The script stops the flow with an error when the device does not have 208
EBR sites, when a link or channel has no placed pin to anchor on, when no
free site is left, or when a memory matches no rule. A memory that grows or
is renamed therefore needs its rule changed before the card places again.

Result
------

The run record of the whole-card place and route holds the runs, the
placement pictures and the commits they came from. Its figures for the
floorplan's effect are these.

=============  =======  =============  ===============  ===============================
Run            Commit   Block RAM      Wire length      Router1
                                       after placement
=============  =======  =============  ===============  ===============================
seed 2         92ae1c3  placed freely  656,640          94,005 arcs left after 948 s
seed 1         b71ca0a  placed freely  613,109          61,859 arcs left after 5,981 s
seed 1         a0478f5  floorplan      454,830          complete in 730 s
seeds 1 to 4   67d024a  floorplan      not recorded     complete in 409 to 486 s
seeds 1 to 4   58d4c39  floorplan      not recorded     complete in 472 to 501 s
=============  =======  =============  ===============  ===============================

The placement of the release commit 58d4c39, seed 1, is the picture
runs/pnr_58d4c39_seed1.png, described in the run record's section on release
1.0. It shows the combiner lanes in the lower half, the histogram lanes and
the scan in the upper rows, the pass-two parser at the left and the
pass-one parser at the right between them, the batch manager in the lower
middle and at the left edge, the ingress link along the left edge, the egress
link at the upper right and the SDRAM channels along the top and at the lower
corners.

With the registered unit boundaries of the release RTL, core_clk meets
90 MHz on all four seeds of 58d4c39 (92.81 to 98.58 MHz), and every clock
meets its constraint on seeds 1, 3 and 4.

Reset copies that share their set and load nets are placed together beside
their synchronizer. At 58d4c39 the SDRAM channels' copies therefore sat in
the middle of the die, and sdram_clk missed on seed 2. Each channel's
controller and FIFO sides now take a copy loaded from the channel's copy
alone, which the placer puts at the edge of its loads, and every clock meets
its constraint on all four seeds (run record "Whole-card place and route",
section "SDRAM reset copies beside the controllers").

Two other floorplans were placed and routed and rejected. Logic regions for
the egress link, the batch manager, the merge and the staging reader raised
the wire length and lost core_clk, sdram_clk and tx_clk on the RTL of 67d024a,
and binding the rings and histogram banks ahead of the combiner memories
spread lane 3's combiner queue over 54 columns and lost core_clk on the
netlist of 10c17ee. Both runs are in the run record.
