# irbid-part

Production FPGA image of the row-partitioning offload card: an LFE5U-85F
(speed grade 8, CABGA756) that hash-partitions batches of length-prefixed
database rows in two passes, with an 8-pair LVDS ingress link, a 10-pair
LVDS egress link, four 32-bit SDR SDRAM channels and an SPI register port on
a frozen pinout.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, links, units, errors, clocks, resets and budgets |
| doc/interface.rst | SPI port, register map, cause codes, requests that meet |
| doc/units.rst | ports between the units |
| doc/pinout.rst | bank plan and pin tables (frozen) |
| doc/design_review.rst | review findings, fixes and covering tests |

## Test command

    make test

`.ci/run` installs what the checks need and runs `make test`. The Murphi
protocol models run outside CI with `make model`.

## Status

Figures and results below are from commit (filled in at each landing).

### Met

- Pin plan: every port has a site and an I/O standard, checked against the
  Trellis database (`make pins-check`), and the check rejects each of ten
  planted faults (`make pins-selftest`).

### Known issues

- The RTL, the top-level testbench and the place and route are not yet in
  the repository.
