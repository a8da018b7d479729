# Orizaba-PMD

Orizaba-PMD is the charge and current deposition engine of one compute cluster, hardened on
ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Particles arrive sorted by cell, two 112-bit
records a cycle. Eight identical tiles (`pmd_tile`) form the cloud-in-cell weights and the
charge-velocity products and accumulate one cell at a time in flops. The top (`pmd_top`) merges
each finished cell into eight 256x128 brick banks, sums the ghost planes between bricks, checks
continuity against the previous step's charge in eight 256x32 banks, and streams the grid out.
A 256-bit field bus crosses the block west to east with a fixed latency of two cycles.

<img src="doc/images/pmd_top.png" width="330" alt="routed pmd_top"> <img src="doc/images/pmd_tile.png" width="110" alt="routed pmd_tile">

*The routed top (266.5 x 343.4 um, run R3) and one tile (57.9 x 116.6 um, ports on its long edge).*

## Targets and results

The figures come from the runs named in [runs/](runs/index.rst), on the RTL and scripts of commit
`fddfb8e` (RTL frozen at `6ff4e7e`). Top timing figures rest on the tile's timing views and on
the SRAMs' typical-only views derated by 10%, so they are estimates.

| target | specification | tile | top |
|---|---|---|---|
| clock at SS, 941 ps | setup met | +22.9 ps, TNS 0 | +26.3 ps, TNS 0 (R3) |
| hold at FF | met | +9.4 ps | +7.3 ps (R3) |
| shift mode, 100 MHz | met | met | +177 ps setup, +7 ps hold (R3, rerun of slack) |
| accumulator loop, flat, each of eight tiles | met at SS | +38.5 ps | (flat timing of R3) |
| cells | about 27,000 a tile, 18,000 top | 23,516 synthesized, 25,623 placed | 36,608 synthesized |
| deposit lanes | 4 to 8 | 8 | |
| throughput | 2,000 records per 1,000 cycles | | 2,000 (bench workload) |
| utilization, shape | 58%, about 2:1 | 58.5% placed, 60.4% routed, 2.0:1 | 83.2% with blocks |
| SLVT share | at most 32% | 0% | 0% |
| channels | at most 12 um | | 11.664 um |
| static IR drop, per rail | 0.5% tile, 2.5% top, 3% in all | 0.20% | 2.42% VDD, 2.43% VSS; 2.62% in all |
| power, sustained workload | | 9.8 mW | 213.7 mW with the tiles |
| field bus latency | 2 cycles, fixed | | 2 cycles (bench) |
| global-route overflow | none | none | 441 tracks (R3) |
| router and deck violations | none | 0 | 0 |
| sign-off | SIGNOFF PASS | **PASS** | FAIL, open items below |

## Status

RTL freeze is declared at commit `6ff4e7e`. Later RTL changes need a reason from a report, a
review or a failing test.

Closed: the specification, the interface and the review table; the RTL of every unit at full size;
the reference model and the testbench (ten runs, 4 s together, coverage 99% of lines and branches
at the top and 100% at the tile, mutants 26 of 30 and 17 of 20 at the top, 29 of 30 and 18 of 20
at the tile); the tile, signed off with SIGNOFF PASS; the top's layout to GDS; flat timing, the
scan shift through all 33 chains, the four-state reset run, the SLVT share, the channel widths and
the IR split, each by the project's own check.

Open, each with its figure in [signoff/pending](signoff/pending):

- the top is not signed off. Its last whole run failed on the clock slew at the SRAM clock pins
  (97 ps against 60), the port skew of four readout registers (51 ps against 47), the equivalence
  and RTL comparison of the 32 tile scan inputs that scan stitching rewires, the levels check
  (the tile passed after that run) and the record;
- global routing of the top still overflows by 441 tracks at the bank band, although detailed
  routing then ended with no violation;
- the core scan chains hold 1,232 flops against about 1,000;
- ten mutants survive; the reasoning for each is in *Testbench, coverage and mutants* in runs/, and one (the
  tile's idle flag a cycle late) needs a tile-level bench.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
tile's layout through global placement and its equivalence with the RTL, the top through global
placement on the tile's views, the early sign-off of every level, the floorplan, channel and scan
checks, and the own checks (SLVT share, scan shift, four-state reset). `make signoff` runs the
whole sign-off at both levels, and `make` rebuilds every result from the committed files into
`build/`.

Needed on the machine: the sign-off command `signoff`, which is the project's sign-off; the layout
flow (OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`); OpenROAD; Verilator;
Python 3; and the tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/index.rst](runs/index.rst): the runs and their records
