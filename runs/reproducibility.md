# Reproducibility of the place and route result

In the builds compared, the synthesized netlist and the placement of a
seed were the same in every folder, but the routing was not. For a given
placement, the route of nextpnr 0.11.1 (router1) moved with the process's
memory layout, which shifts with the length of the file names on nextpnr's
command line and with the locale. `make pnr` gives nextpnr paths under the
relative `build/flow`, while `make release` gives absolute paths under the
clone's own folder, so a release run routed the committed seed differently
from one folder to the next. The flow now runs both nextpnr steps inside the
seed folder on fixed file names, with the locale set to C and the rest of
the environment cleared, and two clones in different folders give the same
bitstream.

## Where the builds part

Seed 1 of the RTL, constraints and flow of release 1.1 (273d456, the same in
ccf21bd) was built on one machine with yosys 0.69 and nextpnr 0.11.1: by
`make release` of 273d456 (the release 1.1 run), by `make pnr FLOW_SEED=1`
in two fresh clones of ccf21bd in different folders, by a second run in the
first clone after removing its seed folder, and by the route command alone
on the placement of those runs. Hashes are the first 12 digits of SHA-256,
and the figures are core_clk, sdram_clk, rx_clk and tx_clk in MHz from the
route log.

| Build of seed 1 | Netlist | Placement | Routed design | Bitstream | Figures |
|---|---|---|---|---|---|
| release 1.1 run, absolute paths | 3f1de4bf2cfc | 21fe081c80f3 | 5aeacca2882a | a05d7be4133e | 94.12, 146.93, 169.00, 157.51 |
| first clone, `make pnr` | 3f1de4bf2cfc | 21fe081c80f3 | 8d64dd417aa7 | 5f4ce5d7d735 | 93.82, 149.84, 171.23, 158.98 |
| first clone, second run | 3f1de4bf2cfc | 21fe081c80f3 | 8d64dd417aa7 | 5f4ce5d7d735 | 93.82, 149.84, 171.23, 158.98 |
| second clone, `make pnr` | 3f1de4bf2cfc | 21fe081c80f3 | 8d64dd417aa7 | 5f4ce5d7d735 | 93.82, 149.84, 171.23, 158.98 |
| same placement routed, absolute paths in a third folder | | 21fe081c80f3 | 77f97c6c8f30 | 58dfc12e5c5a | 93.94, 149.84, 169.81, 160.23 |
| same placement routed, relative paths, LANG=C | | 21fe081c80f3 | e4528f3ea0bc | c99d776b2678 | 97.19, 146.78, 170.24, 159.52 |

The netlist has no build path in it (its `src` attributes name `rtl/`
files), and the absolute and relative invocations of yosys gave the same
netlist. The placements are equal as well, and so are the routes of every
build that used the same command line. Routing departs from the first
thousand arcs, with the same placement, constraints and clock setup:

```
make pnr (relative paths):      Info:       1000 |      156        843 |  156   843 |    248021|
release 1.1 run (absolute):     Info:       1000 |      168        831 |  168   831 |    248034|
```

Routing the same placement with one change at a time, stopped after 3,000
router iterations, shows what moves it. The table gives the arcs routed
with rip-up after 1,000, 2,000 and 3,000 iterations.

| Route command on the placement 21fe081c80f3 | 1,000 | 2,000 | 3,000 |
|---|---|---|---|
| as in `make pnr`, LANG=C.UTF-8 | 156 | 235 | 288 |
| seed folder renamed to the same length, or one character longer | 156 | 235 | 288 |
| 60 more environment variables, a longer working folder, or PYTHONHASHSEED=0 | 156 | 235 | 288 |
| seed folder 12 characters longer | 173 | 268 | 324 |
| only `--json` absolute | 182 | 285 | 332 |
| only `-l` absolute | 152 | 234 | 291 |
| every path absolute | 168 | 249 | 318 |
| LANG=C, or an environment of PATH and HOME only | 166 | 259 | 328 |

A name of another length changes the route and one of the same length, or
one character longer, does not, so the route appears to follow the sizes of
nextpnr's allocations rather than the content of its arguments. nextpnr
opens the environment's locale when it starts (`std::locale("")`), which
moves the layout in the same way. Where nextpnr carries the layout into its
result was not traced. Python hash randomization is not a factor, because
the equal builds above ran with PYTHONHASHSEED unset and so random, and
flow/clocks.py and flow/floorplan.py walk the cells in nextpnr's own order
and break ties by site. The maths functions that nextpnr calls gave the
same results on glibc's FMA and non-FMA code paths for 2 million arguments
on this machine.

## Fix

mk/flow.mk copies constraints/irbid.lpf, flow/clocks.py and
flow/floorplan.py into the seed folder and runs placement and routing there
through `env -i PATH="$PATH" LC_ALL=C`, with the netlist as
`../irbid_top.json` and every other file under a fixed name.
scripts/stage.py takes `-C FOLDER` to run its command in that folder. The
command line nextpnr sees is then the same for every clone, every FLOW_OUT
and every caller's environment but PATH, whose length did not move the
result (third row below). The placement changes with the new command
line too, so every seed gives new figures.

| Build of seed 1, ccf21bd with this flow | Netlist | Placement | Routed design | Bitstream | Figures |
|---|---|---|---|---|---|
| clone in a short folder, `make pnr FLOW_SEED=1` | 3f1de4bf2cfc | ea20ecc81035 | b631df98bc1f | fbbb6c4be698 | 95.52, 152.14, 160.93, 168.10 |
| clone 42 characters deeper, absolute FLOW_OUT as in `make release`, another LANG and one more environment variable | 3f1de4bf2cfc | ea20ecc81035 | b631df98bc1f | fbbb6c4be698 | 95.52, 152.14, 160.93, 168.10 |
| third clone, absolute FLOW_OUT, LANG=C and two more PATH entries, on the netlist of the first | 3f1de4bf2cfc | ea20ecc81035 | b631df98bc1f | fbbb6c4be698 | 95.52, 152.14, 160.93, 168.10 |

The configuration and report of the three are also equal, with 57,966
TRELLIS_COMB, 35,970 TRELLIS_FF and 206 DP16KD. A second `make pnr` in the
first clone found both stages up to date and packed the same bitstream.
`make hold-check FLOW_SEED=1` passed on that build (worst slack 0.357 ns at
fast delays) and so did `make cdc-delays FLOW_SEED=1`.

## Before the fix and what is left

Before the fix, the one placement of seed 1 routed to core_clk 93.82 to
97.19 MHz, sdram_clk 146.78 to 149.84, rx_clk 169.00 to 171.23 and tx_clk
157.51 to 160.23 under the four command lines above, about 3.6% at most.
A `make release` of ccf21bd on a second machine with the same tool versions
gave seed 1 core_clk 94.29 and rx_clk 165.89 MHz, seed 2 sdram_clk 162.95 and
seed 3 rx_clk 158.78, within 3.5% of the release 1.1 run. Its folder, locale
and tool builds were not available here, so which of them moved its result
was not confirmed. The fix removes the folder, FLOW_OUT and environment. It
cannot remove a nextpnr or system library built differently, or a different
CPU, and those were not tested.

scripts/release.py judges every seed on the route log and report of its own
build folder and compares no figure with a document, so a release passes or
fails on the build at hand. The release 1.1 figures came from the old
command line and the new flow does not re-create them. Seeds 2 to 4 and
`make release` were not run with the fix. The effect of nextpnr's thread
count was not measured, and the out-of-context unit runs still call nextpnr
with paths under their own output folders.
