# Orizaba-PMD

Orizaba-PMD is the charge and current deposition engine of one compute cluster, hardened on
ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Particles arrive sorted by cell, two 112-bit
records a cycle. Eight identical tiles (`pmd_tile`) form the cloud-in-cell weights and the
charge-velocity products and accumulate one cell at a time in flops. The top (`pmd_top`) merges
each finished cell into eight 256x128 brick banks, sums the ghost planes between bricks, checks
continuity against the previous step's charge in eight 256x32 banks, and streams the grid out.
A 256-bit field bus crosses the block west to east with a fixed latency of two cycles.

<img src="doc/images/pmd_top.png" width="330" alt="routed pmd_top"> <img src="doc/images/pmd_tile.png" width="110" alt="routed pmd_tile">

*The routed top (266.5 x 343.4 um, run R6) and one tile (57.9 x 116.6 um, ports on its long edge).*

## Targets and results

This is release 1.0, commit `46d85ad` ([doc/release_1.0.rst](doc/release_1.0.rst)); a tag, where
one is set, is only a pointer to that commit. The figures come from the release run of commit
`a09ff75` from a clean checkout (`make signoff`, then `make release` with the release bars, both
levels SIGNOFF PASS), whose layouts and recorded figures were identical to those of the working
runs; `46d85ad` differs from it only in documents, the order in which flat timing reads its inputs
and the dates in the hand-off GDS. The top is run R6 in [runs/](runs/index.rst) (*Closure of the
top*). Top timing figures rest on the tile's timing views and on the SRAMs' typical-only views
derated by 10%, so they are estimates. Power figures are at TT and name their window (*Power
windows* in the specification); those of the deposit and quiet windows come from power runs on
the 1.0 layouts made after the release (*Power of release 1.0 by window*).

| target | specification | tile | top |
|---|---|---|---|
| clock at SS, 941 ps | setup met | +22.9 ps, TNS 0 | +16.8 ps, TNS 0 |
| hold at FF | met | +9.4 ps | +10.3 ps |
| shift mode, 100 MHz | met | met | met (+122 ps setup at SS, +10.3 ps hold at FF) |
| accumulator loop, flat, each of eight tiles | met at SS | | +38.5 ps in each (flat timing of R6) |
| flat timing of the top with its tiles | met | | +13.5 ps setup at SS, +9.2 ps hold at FF |
| cells | about 27,000 a tile; 36,600 own at the top (corrected) | 23,516 synthesized, 25,623 placed | 39,494 synthesized, 55,340 placed |
| deposit lanes | 4 to 8 | 8 | |
| throughput | 2,000 records per 1,000 cycles | | 2,000 (bench workload) |
| outline | at most 6,800 and 92,200 um2 | 6,752 um2, 60.4% | 91,542 um2, 83.8% with blocks |
| SLVT share | at most 32% | 0% | 0% |
| channels | at most 12 um | | 11.664 um |
| clock slew at TT | at most 60 ps | met | 31.5 ps |
| port skew at SS | at most 47 ps | met | 19.1 ps |
| static IR drop, per rail | 0.5% tile, 2.5% top, 3% in all | 0.20% | 2.42% VDD, 2.43% VSS; 2.63% in all |
| power, whole workload run (tile idle 54%) | | 9.80 mW | 215.0 mW with macros, 28.9 mW without |
| power, deposit window | 10 mW a tile in the top's drop analysis | **13.16 mW** (open) | 220.8 mW with macros, 33.8 mW without |
| scan chains | 32 core chains within one flop, scan_in to tile to top flops to scan_out | 4 of 987 or 986 | 1,249 or 1,250 flops, APB 78; all 33 shift without error |
| field bus latency | 2 cycles, fixed | | 2 cycles (bench) |
| global-route overflow | none | none | **257 tracks** (open) |
| router and deck violations | none | 0 | 0 |
| sign-off | SIGNOFF PASS | **PASS**, also under the release bars | **PASS**, also under the release bars |

## Status

Closed: the specification, the interface and the review table; the RTL of every unit at full size,
frozen at `6ff4e7e` with one later change, the readout gather, made for the top's routing
congestion; the reference model and the testbench (eleven runs at both levels and a tile-level
bench of three, coverage 99.3% of lines and 99.0% of branches at the top and 100% at the tile,
mutants 27 of 30 and 17 of 20 at the top and 29 of 30 and 19 of 20 at the tile); both levels
signed off with SIGNOFF PASS and recorded in [runs/signoff.csv](runs/signoff.csv); flat timing,
the scan shift through all 33 chains, the four-state reset run, the SLVT share, the channel widths
and the IR split, each by the project's own check; the hand-off views and the integration notes.

Open:

- global routing of the top overflows by 257 tracks against the capacity that the platform's
  layer adjustment leaves, along the bricks' pin edges in the merge gaps; detailed routing ends
  with no violation and the deck is clean. Three changes (the read data gather, its fence, the
  placement density) took it from 441 to 257, and the cause that remains is set out in
  *Closure of the top*;
- two mutants survive at the top and one at the tile; each is shown to change only what the
  specification leaves free, or to be equivalent, in *Testbench, coverage and mutants*;
- the SRAM clock pins are clocked 444 to 471 ps at SS, the latest 11.4 ps after the latest of the
  top's registers (422 to 459 ps), where the specification asks for them inside the registers' spread;
- the SRAMs have typical views only, so every path through them is an estimate;
- the tile draws 13.16 mW in the workload's deposit window, more than the 10 mW that the top's
  drop analysis charges each tile. The 9.80 mW given before as the sustained figure is the
  whole-run average, with the tile idle 54% of the run. The top's drop of 2.42% and 2.43% therefore
  rests on too small a tile load; release 1.1 gates the tile's clocks and charges each tile its
  deposit-window power (*Power of release 1.0 by window*).

## Toward release 1.1: clock gating

Release 1.1 recovers power at the same clock and function by gating the register groups that hold
(*Power and clock gating* in the specification, 74 gates a tile and 45 at the top). The layouts
G2 ([runs/](runs/index.rst), *Clock gating of release 1.1: G1 and G2*) were signed off at both
levels from the files of commit `7f165c3`, in working runs and not yet in a release run from a
clean checkout. Power is at TT.

| target | specification | 1.0 | G2 |
|---|---|---|---|
| tile power, deposit window | at most 10 mW | 13.16 mW | 9.51 mW |
| tile power, whole run | at most 7.0 mW | 9.80 mW | 5.55 mW |
| top without macros, whole run | at most 24 mW | 28.9 mW | 22.98 mW |
| top without macros, deposit window | | 33.8 mW | 27.7 mW |
| tile load in the top's drop analysis | deposit power rounded up to 0.5 mW | 10 mW charged, 13.16 drawn | 10 mW |
| static drop at the top, per rail | 2.5% | 2.42%, 2.43% | 2.42%, 2.43% |
| setup at SS, tile / top | met | +22.9 / +16.8 ps | +24.4 / +29.1 ps |
| hold at FF, tile / top | met | +9.4 / +10.3 ps | +9.3 / +8.8 ps |
| worst clock gating check | met | | +28.5 ps setup at SS (top) |
| accumulator loop, flat | met in each tile | +38.5 ps | +45.3 ps |
| tile outline | 1.0's kept | 6,752 um2 | 6,752 um2, 58.9% routed |
| global-route overflow at the top | none | 257 tracks | **402 tracks** (open) |
| sign-off | SIGNOFF PASS | PASS at both | PASS at both (working runs) |

Open for 1.1: the release run from a clean checkout and `make release`, the hand-off views and the
integration notes for G2, the overflow, and the SRAM clock pins 24 ps after the latest register at
SS. Eleven mutants of G2's draw survive within the bars; each is shown in the run record to change
no port that the specification fixes (two only add clock pulses on a gate enable).

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
tile's layout through global placement and its equivalence with the RTL, the top through global
placement on the tile's views, the early sign-off of every level, the floorplan, channel and scan
checks, and the own checks (SLVT share, scan shift, four-state reset). It took 16 to 20 minutes on
this machine.

`make signoff` builds both levels to GDS and runs the whole sign-off of the tile and then of the top
on the same tile GDS, both with `--record`, then flat timing, the clock figures, the IR split and
the top's scan shift. `make release` then runs both levels under the release bars. `make handoff` writes the views for chip integration into `build/handoff`
and reads each back. `make` rebuilds every result from the committed files into `build/`. Stages
are redone when the content of their inputs changes, and every GDS is written with its dates at the
epoch, so that a rebuild from the same inputs gives the same files.

Needed on the machine: the sign-off command `signoff`, which is the project's sign-off; the layout
flow (OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`); OpenROAD; KLayout's Python
module in `$PYTHON_EXE`; Verilator; Python 3; and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets
- [doc/integration.rst](doc/integration.rst): what chip integration needs, with the field bus pin order
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/release_1.0.rst](doc/release_1.0.rst): release notes
- [runs/index.rst](runs/index.rst): the runs and their records
