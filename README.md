# Orizaba-PMD

Orizaba-PMD is the charge and current deposition engine of one compute cluster, hardened on
ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Particles arrive sorted by cell, two 112-bit
records a cycle. Eight identical tiles (`pmd_tile`) form the cloud-in-cell weights and the
charge-velocity products and accumulate one cell at a time in flops. The top (`pmd_top`) merges
each finished cell into eight 256x128 brick banks, sums the ghost planes between bricks, checks
continuity against the previous step's charge in eight 256x32 banks, and streams the grid out.
A 256-bit field bus crosses the block west to east with a fixed latency of two cycles.

<img src="doc/images/pmd_top.png" width="330" alt="routed pmd_top"> <img src="doc/images/pmd_tile.png" width="110" alt="routed pmd_tile">

*The routed top (266.5 x 343.4 um) and one tile (57.9 x 116.6 um, ports on its long edge) of
release 1.1, whose placement releases 1.2 to 1.3 keep: the top's picture from the release run of
1.3, the tile's from the release run of 1.1 on the same layout.*

<img src="doc/images/pmd_top_1200.png" width="330" alt="routed pmd_top_1200"> <img src="doc/images/pmd_tile_1200.png" width="110" alt="routed pmd_tile_1200">

*The 1.2 GHz grade's routed top and tile, same outlines and pins, from the release run of 1.3.*

## Targets and results

This is release 1.3, commit `f56f55a` ([doc/release_1.3.rst](doc/release_1.3.rst)). It adds a
1.2 GHz speed grade, `pmd_tile_1200` and `pmd_top_1200`: release 1.2's function laid out anew at
833 ps with the outlines, ports, pin positions and field bus pin order of 1.1, as a drop-in for
the cluster floorplan. The 1.0625 GHz product is unchanged: `pmd_tile`, 1.1's `pmd_top` and
`pmd_top_eco` (release 1.2's ECO on 1.1's routed top, which the chip integrates at 1.0625 GHz, from
the views in `build/handoff/pmd_top_eco`) are built and signed off as in release 1.2.1 (commit
`18dd150`, [doc/release_1.2.1.rst](doc/release_1.2.1.rst)), and their GDS came out
byte-identical to 1.2.1's. A tag, where one is set, is only a pointer to a release's commit. The
figures come from the release run of `f56f55a` from a clean checkout on 24 December 2026
(`make signoff`, `make release`, `make handoff`, `make power-windows` and `make gate-duty` of all
five levels, *Release run of 1.3* in [runs/](runs/index.rst)), except where a row names another
run; 1.1's top gave the figures of release 1.2.1 again. Commits after `f56f55a` change documents,
records and the generated integration tables only (the run's own, with the run named in their
headers). Timing through a tile or an SRAM rests on its timing view, and through an SRAM on its
typical-only view derated by 10%, so it is an estimate. Power is at TT and names its window
(*Power windows* in the specification). Where the grade's limit differs from the base's, the
specification column gives both, the grade's second.

| target | specification | `pmd_tile` | `pmd_top_eco` | `pmd_tile_1200` | `pmd_top_1200` |
|---|---|---|---|---|---|
| clock at SS | 941 ps; 833 ps, setup met | +24.4 ps, TNS 0 | +29.1 ps, TNS 0 | +16.7 ps, TNS 0 | +13.3 ps, TNS 0 |
| hold at FF | met | +9.3 ps | +5.6 ps | +8.4 ps | +9.3 ps |
| shift mode, 100 MHz | met | +9,083 ps setup, +9.3 ps hold | +133.0 ps setup, +5.6 ps hold | +9,184 ps setup, +8.4 ps hold | +39.1 ps setup, +9.3 ps hold |
| clock gating check | setup at SS, hold at FF | +273.8, +91.6 ps | +20.2, +121.9 ps | +185.7, +97.4 ps | +8.2, +113.0 ps |
| accumulator loop, flat, each of eight tiles | met at SS | | +55.0 ps setup, +45.3 ps hold in each | | +33.2 ps setup, +44.8 ps hold in each |
| flat timing of the top with its tiles | met | | +17.3 ps setup, +6.0 ps hold | | +4.4 ps setup, +0.8 ps hold |
| power, deposit window | 10 mW a tile; 11.0 mW | **9.51 mW** | 214.7 mW, 27.8 mW without macros | 11.69 mW (**missed**) | 249.3 mW, 32.4 mW without macros |
| power, whole run | 7.0 mW a tile, 24 mW the top without macros; 7.9 and 27.1 mW | **5.55 mW** | **23.15 mW** without macros | **6.61 mW** | **26.46 mW** without macros |
| power, quiet | | 2.29 mW | 12.46 mW without macros | 2.56 mW | 14.32 mW without macros |
| gate duty of the eight maximum gates, whole run and deposit window | | | 0.001, 0.000 (40 registers each) | | 0.001, 0.000 |
| tile load in the top's drop analysis | deposit power rounded up to 0.5 mW | | 10.0 mW a tile | | 12.0 mW a tile |
| static IR drop, per rail | 0.5% tile, 2.5% top, 3% in all; 0.3%, 2.7%, 3% | 0.17%, 0.21% | 2.42% VDD, 2.43% VSS; 2.59%, 2.64% in all | 0.21%, 0.21% | 1.98% VDD, 2.31% VSS; 2.19%, 2.52% in all |
| clock insertion at SS, mean | | 227.1 ps | 466.1 ps, own registers | 235.5 ps | 537.6 ps, own registers; tiles' 19.4 ps ahead |
| clock skew at SS, sign-off | | 12.9 ps | 41.8 ps | 15.9 ps | 25.3 ps (1.1: 42.1) |
| SRAM clock pins | inside the registers' spread at SS | | up to 24 ps after the latest register | | 528.8 to 548.5 ps, inside 526.2 to 553.2 ps |
| clock slew at TT | at most 60 ps | 30.4 ps | 44.9 ps (a new flop's clock pin) | 28.6 ps | 31.9 ps |
| port skew at SS | at most 47 ps; 41.65 ps | 7.4 ps | 18.8 ps | 7.1 ps | 11.7 ps |
| cells | about 27,000 a tile; 36,600 own at the top (corrected) | 23,301 synthesized, 25,541 placed | 37,041 synthesized, 55,210 placed | 25,750 synthesized, 29,075 placed | 37,546 synthesized, 55,828 placed |
| ECO cells | bounds of the ECO's plan | | 570 added (at most 600), 42 removed (42), 0 moved (0); 1,052 nets rerouted (1,200) | | timing ECO on the routed top: 1,044 cells to SLVT and one register to LVT, from -41.5 to +5.9 ps at SS in its own timing |
| throughput | 2,000 records per 1,000 cycles | | 2,000 | | 2,000 |
| outline | at most 6,800 and 92,200 um2 | 6,752 um2, 59.5% | 91,542 um2, 83.9% with blocks | 6,752 um2, 64.7% | 91,542 um2, 83.9% with blocks |
| SLVT share | at most 32% | 0% | 0% (no SLVT cell added) | 0% (LVT 46.2%) | 7.3% (LVT 8.0%) |
| channels | at most 12 um | | 11.664 um (placement kept) | | 11.664 um |
| scan chains | 32 core chains within one flop, and one APB chain | 4 | 1,252 or 1,253 flops, APB 78; all 33 shift | 4 | 1,252 or 1,253 flops, APB 78; all 33 shift |
| field bus latency and pin order | 2 cycles, fixed; 1.0's order | | 2 cycles (bench); 1.1's pins and order | | 2 cycles (bench at 833 ps); 1.1's pins and order |
| hand-off views, read back | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS | all, read back | all, read back; pins, shapes, field bus order and ports equal to 1.1's | all, read back; size, pins, shapes and ports equal to 1.1's | all, read back; pins, shapes, field bus order and ports equal to 1.1's |
| global-route overflow, first route | none | none | 402 tracks in 1.1's first route (open); the ECO's own route ends with 3 | none | **90 tracks** (missed) |
| router and deck violations | none | 0 | 0 | 0 | 0 |
| coverage, lines and branches | | 100%, 100% | 99.4%, 99.0% | 100%, 100% | 99.4%, 99.0% |
| mutants, all and control | | 29 of 30, 17 of 20 | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 | 27 of 30, 16 of 20 |
| sign-off | SIGNOFF PASS | **PASS**, also under the release bars | **PASS**, also under the release bars | **PASS**, also under the release bars | **PASS**, also under the release bars |

## Status

Closed: the specification, the interface and the review table at 1.3; the RTL of every unit at
full size, frozen at 1.1, and the change of 1.2 as a patch with its model, cases and bench (twelve
runs), which fails on 1.1's RTL as it should; the ECO on 1.1's routed top as scripted stages;
`pmd_tile`, `pmd_top` and `pmd_top_eco` signed off with SIGNOFF PASS, also under the release bars,
with layouts byte-identical to 1.2.1's; the 1.2 GHz grade's `pmd_tile_1200` and `pmd_top_1200`,
laid out by the base's flow scripts with settings of their own and a timing ECO on the routed top,
signed off with SIGNOFF PASS, also under the release bars, with their timing budget, Vt plan and
pending list in the specification; the hand-off views of all five levels, each read back, with the
ECO's and the grade's pins, shapes, field bus pin order and ports equal to 1.1's; the grade's IR
split, flat timing with the accumulator loop in each tile, clock figures with the SRAM clock pins
inside the registers' spread, scan shift through all 33 chains and four-state reset run; the power
windows and gate duty at both clocks. Sign-off's figures of the five levels are recorded in
[runs/signoff.csv](runs/signoff.csv).

Open:

- the grade's pending list (*Orizaba-PMD specification*, Pending list of the grade): the tile's
  deposit-window power (11.69 mW against 11.0), the top's first global route (90 tracks over the
  adjusted capacity, against 402 in 1.1; detailed routing ends with no violation), and the
  particle link's hold padding, each missed after three or more attempts;
- the flow's repair put six reset synchronizers' second stages of the grade's top in SLVT, which
  the Vt plan does not name (*Orizaba-PMD design review*, row 46);
- global routing of 1.1's top overflows by 402 tracks in the flow's first route; its cause was
  found (*Global-route overflow of release 1.1*) and is fixed in the grade's layout, not in 1.1's,
  which stays byte-identical;
- in 1.1's tree and the ECO's, the SRAM clock pins are clocked up to 24 ps after the latest of the
  top's registers at SS, and the skew is 42.1 ps (41.8 in the ECO); the grade's tree fixes both;
- the ECO moved the top's worst gating check from +28.5 to +20.2 ps and its worst hold from +8.8
  to +5.6 ps, both met (*Orizaba-PMD design review*, row 31);
- mutants survive within the bars at every top (three of all and four of control); those of 1.1
  are worked through in *Clock gating of release 1.1: G1 and G2*;
- the tile's weight, product and lane pipeline stays ungated (about 0.54 mW a tile over the whole
  run at 941 ps);
- the SRAMs have typical views only, so every path through them is an estimate, and the bump pitch
  is an assumption until the package is known.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
tile's layout through global placement and its equivalence with the RTL, the top through global
placement on the tile's views, the early sign-off of every level, the floorplan, channel and scan
checks, the own checks (SLVT share, scan shift, four-state reset), and the ECO configuration's
lock, design and bench on the patched copy (`make eco-function`), and the 1.2 GHz grade's lock
and design at both levels (`make function-1200`) with its tile through global placement and the
tile's early sign-off (`make early-tile-1200`). A rehearsal of CI from a clean clone of `f56f55a`
with an empty home folder passed its 11 steps in 22 minutes, while the release run's last steps
shared the machine; earlier rehearsals on an idle machine took 15 to 17 minutes.

`make signoff` builds both levels of 1.1 to GDS, applies release 1.2's ECO to the routed top
(`make eco-layout`, from the patches in `eco/`), and runs the whole sign-off of the tile, of 1.1's
top and of the ECO's top (`pmd_top_eco`) on the same tile GDS, all with `--record`, then flat
timing, the clock figures, the IR split and the scan shift of both tops and the four-state reset
run of the patched RTL. Beside it, as a second chain, it builds and signs off the 1.2 GHz grade's
tile and top (with the top's timing ECO, `make eco-top-1200`) and runs the same checks on them;
each step's log is in `build/logs/signoff`. `make release` then runs all five levels under the
release bars, as make jobs (`make -j5 release`). In the release run of 1.3, `make signoff` took
154 minutes with seven threads a chain. Its first run of 1.1's top under the release bars was
killed by the kernel for want of memory, with 9.3 GB held, while three tops' and two tiles'
sign-off runs and the power runs shared the machine's 47 GB; it passed when run again beside two other
runs (*Release run of 1.3*). `make -j5 release` on this machine therefore risks the same. `make eco-bench`
runs the ECO's twelve bench runs on the patched copy, and `make eco-bench-base` shows them failing
on 1.1's RTL.
`make power-windows` gives each level's power over the whole workload run and in the quiet window,
beside sign-off's deposit window, for the tile, 1.1's top and the ECO's top at 941 ps and for the
grade's levels at 833 ps, and `make gate-duty` checks the windows' times and gives each clock
gate's duty on the workload, on 1.1's RTL, on the ECO's patched copy and at the grade's clock side
by side. `make tile-ports` gives the slack at the tiles' flush and record
ports inside the top. `make handoff` writes the views for chip integration into `build/handoff`
(the tile's, 1.1's top's, the ECO top's and the grade's tile's and top's, each in its own folder),
reads each back and compares the ECO's and the grade's views with 1.1's; it reads the ECO's layout
as `make eco-layout` built it and the grade's as `make eco-top-1200` built it. `make` rebuilds every result from the committed files into `build/`. Stages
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
- [doc/release_1.2.1.rst](doc/release_1.2.1.rst), [doc/release_1.2.rst](doc/release_1.2.rst), [doc/release_1.1.rst](doc/release_1.1.rst) and [doc/release_1.0.rst](doc/release_1.0.rst): release notes
- [runs/index.rst](runs/index.rst): the runs and their records
