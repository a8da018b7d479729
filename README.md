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
release 1.1, whose placement releases 1.2 to 1.4 keep: the top's picture from the release run of
1.3, the tile's from the release run of 1.1 on the same layout.*

<img src="doc/images/pmd_top_1200.png" width="330" alt="routed pmd_top_1200"> <img src="doc/images/pmd_tile_1200.png" width="110" alt="routed pmd_tile_1200">

*The 1.2 GHz grade's routed top and tile of revision B (R9, T3), same outlines and pins, from the
release run of 1.4.*

## Targets and results

This is release 1.4, commit `590d5c3` ([doc/release_1.4.rst](doc/release_1.4.rst)). It replaces
the 1.2 GHz grade's layouts with revision B (below): `pmd_tile_1200` and `pmd_top_1200`, release
1.2's function at 833 ps with the outlines, ports, pin positions and field bus pin order of 1.1, as
a drop-in for the cluster floorplan, now with spare cells at both levels for metal-only changes.
The 1.0625 GHz product is unchanged: `pmd_tile`, 1.1's `pmd_top` and `pmd_top_eco` (release 1.2's
ECO on 1.1's routed top, which the chip integrates at 1.0625 GHz, from the views in
`build/handoff/pmd_top_eco`) are built and signed off as in release 1.3, and their GDS came out
byte-identical to 1.3's. A tag, where one is set, is only a pointer to a release's commit. The
figures come from the release run of `590d5c3` from a clean checkout on 25 December 2026 (`make
signoff`, `make release`, `make handoff`, `make power-windows` and `make gate-duty` of all five
levels, *Release run of 1.4* in [runs/](runs/index.rst)), except where a row names another run.
The commits after `590d5c3` change records and the release run script, give the tiles and the top
of the patched sources their lane count from one package with a bench test, and settle six points
of the documents; every netlist and layout is byte-identical to the release run's (*Deposit lanes
of the tiles*, below). The sign-off row gives the verdicts of the runs on `743cd2c` (below). Timing through a tile or an SRAM rests on its timing view, and through an SRAM on its
typical-only view derated by 10%, so it is an estimate. Power is at TT and names its window
(*Power windows* in the specification). Where the grade's limit differs from the base's, the
specification column gives both, the grade's second.

| target | specification | `pmd_tile` | `pmd_top_eco` | `pmd_tile_1200` | `pmd_top_1200` |
|---|---|---|---|---|---|
| clock at SS | 941 ps; 833 ps, setup met | +24.4 ps, TNS 0 | +29.1 ps, TNS 0 | +18.0 ps, TNS 0 | +12.1 ps, TNS 0 |
| hold at FF | met | +9.3 ps | +5.6 ps | +9.8 ps | +8.5 ps |
| shift mode, 100 MHz | met | +9,083 ps setup, +9.3 ps hold | +133.0 ps setup, +5.6 ps hold | +9,185 ps setup, +9.8 ps hold | +123.2 ps setup, +8.5 ps hold |
| clock gating check | setup at SS, hold at FF | +273.8, +91.6 ps | +20.2, +121.9 ps | +223.9, +93.6 ps | +33.8, +115.8 ps |
| accumulator loop, flat, each of eight tiles | met at SS | | +55.0 ps setup, +45.3 ps hold in each | | +26.0 ps setup, +44.6 ps hold in each |
| flat timing of the top with its tiles | met | | +17.3 ps setup, +6.0 ps hold | | +10.9 ps setup, +9.3 ps hold |
| power, deposit window | 10 mW a tile; 11.0 mW | **9.51 mW** | 214.7 mW, 27.8 mW without macros | 11.44 mW (**missed**) | 245.4 mW, 32.4 mW without macros |
| power, whole run | 7.0 mW a tile, 24 mW the top without macros; 7.9 and 27.1 mW | **5.55 mW** | **23.15 mW** without macros | **6.56 mW** | **26.46 mW** without macros |
| power, quiet | | 2.29 mW | 12.46 mW without macros | 2.67 mW | 13.77 mW without macros |
| gate duty of the eight maximum gates, whole run and deposit window | | | 0.001, 0.000 (40 registers each) | | 0.001, 0.000 |
| tile load in the top's drop analysis | deposit power rounded up to 0.5 mW | | 10.0 mW a tile | | 11.5 mW a tile |
| static IR drop, per rail | 0.5% tile, 2.5% top, 3% in all; 0.3%, 2.7%, 3% | 0.17%, 0.21% | 2.42% VDD, 2.43% VSS; 2.59%, 2.64% in all | 0.24%, 0.25% | 2.03% VDD, 2.32% VSS; 2.28%, 2.57% in all |
| clock insertion at SS, mean | | 227.1 ps | 466.1 ps, own registers | 227.0 ps | 473.7 ps, own registers; tiles' 15.8 ps ahead |
| clock skew at SS, sign-off; own clock figures | at most 1.3's for the grade (15.6 and 27.0 ps by the clock figures) | 12.9 ps | 41.8 ps | 19.3 ps; **19.1 ps** (missed) | 32.3 ps; **34.0 ps** (missed) |
| SRAM clock pins | inside the registers' spread at SS | | up to 24 ps after the latest register | | 468.6 to 486.3 ps, inside 457.4 to 491.4 ps |
| clock slew at TT | at most 60 ps | 30.4 ps | 44.9 ps (a new flop's clock pin) | 30.5 ps | 34.2 ps |
| port skew at SS | at most 47 ps; 41.65 ps | 7.4 ps | 18.8 ps | 8.0 ps | 17.3 ps |
| cells | about 27,000 a tile; 36,600 own at the top (corrected) | 23,301 synthesized, 25,541 placed | 37,041 synthesized, 55,210 placed | 25,750 synthesized, 28,136 placed with 72 spares | 37,153 synthesized, 58,046 placed with 1,170 spares |
| spare cells for metal-only changes | both grade levels | none | none | 8 groups, 72 cells, 8.9 um2 (0.2% of cell area), reach 51.1 um | 90 groups, 1,170 cells, 158.8 um2 (2.1%), reach 123.3 um |
| ECO cells | bounds of the ECO's plan | | 570 added (at most 600), 42 removed (42), 0 moved (0); 1,052 nets rerouted (1,200) | | timing ECO on the routed top: one cell and one SRAM clock leaf to SLVT |
| throughput | 2,000 records per 1,000 cycles | | 2,000 | | 2,000 |
| outline | at most 6,800 and 92,200 um2 | 6,752 um2, 59.5% | 91,542 um2, 83.9% with blocks | 6,752 um2, 62.8% (placed 60.5% with spares) | 91,542 um2, 84.1% with blocks |
| SLVT share | at most 32% | 0% | 0% (no SLVT cell added) | 7.6% (LVT 28.4%) | 6.9% (LVT 13.6%) |
| channels | at most 12 um | | 11.664 um (placement kept) | | 11.664 um |
| scan chains | 32 core chains within one flop, and one APB chain | 4 | 1,252 or 1,253 flops, APB 78; all 33 shift | 4 | 1,252 or 1,253 flops, APB 78; all 33 shift |
| field bus latency and pin order | 2 cycles, fixed; 1.0's order | | 2 cycles (bench); 1.1's pins and order | | 2 cycles (bench at 833 ps); 1.1's pins and order |
| hand-off views, read back | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS | all, read back | all, read back; pins, shapes, field bus order and ports equal to 1.1's | all, read back; size, pins, shapes and ports equal to 1.1's | all, read back; pins, shapes, field bus order and ports equal to 1.1's |
| global-route overflow, first route | none | none | 402 tracks in 1.1's first route (open); the ECO's own route ends with 3 | none | **210 tracks** (missed; north port channels clear) |
| router and deck violations | none | 0 | 0 | 0 | 0 |
| coverage, lines and branches | | 100%, 100% | 99.4%, 99.0% | 100%, 100% | 99.4%, 99.0% |
| mutants, all and control | | 29 of 30, 17 of 20 | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 | 27 of 30, 16 of 20 |
| sign-off | SIGNOFF PASS | **PASS**, also under the release bars; signed off in full | PASS on `743cd2c`, also under the release bars; own targets open in `signoff/pending` | PASS on `743cd2c`, also under the release bars; own targets open | PASS on `743cd2c`, also under the release bars; own targets open |

## Revision B of the grade

Revision B lays the 1.2 GHz grade out again as tile T3 and top R9, in place of release 1.3's T2
and R8, with spare cells at both levels for metal-only fixes after tape-out, the grade's
constraints read by every stage of the top (R8's clock and route stages had read the base's
941 ps), the tile's multiplies closed by SLVT in place of buffers, the feeder's issue stage fenced
below the tiles' link pins, and no reset synchronizer in SLVT (*Revision B of the 1.2 GHz grade*
in the specification and in [runs/](runs/index.rst)). Release 1.3's grade layouts are rebuilt from
its commit `f56f55a`, not from this one. The base's levels carry no spare cells.

T3 and R9 beside release 1.3's T2 and R8, each from its release run. Bold marks a target that is
missed and stands in `signoff/pending`.

| figure | T2 (1.3) | T3 (1.4) | R8 (1.3) | R9 (1.4) |
|---|---|---|---|---|
| setup at SS, hold at FF | +16.7, +8.4 ps | +18.0, +9.8 ps | +13.3, +9.3 ps | +12.1, +8.5 ps |
| flat timing, setup and hold; accumulator loop in each tile | | | +4.4, +0.8 ps; +33.2 ps | +10.9, +9.3 ps; +26.0 ps |
| clock gating check, setup at SS and hold at FF | +185.7, +97.4 ps | +223.9, +93.6 ps | +8.2, +113.0 ps | +33.8, +115.8 ps |
| power, deposit window (tile bar 11.0 mW) | **11.69 mW** | **11.44 mW** | 249.3 mW, own 32.4 mW (tiles 12.0 mW) | 245.4 mW, own 32.4 mW (tiles 11.5 mW) |
| spares' power, deposit window | | 0.009 uW (72 cells) | | 0.158 uW (1,170 cells) |
| skew at SS, clock figures (at most 1.3's) | 15.6 ps | **19.1 ps** | 27.0 ps | **34.0 ps** |
| SRAM clock pins at SS | | | inside the registers' spread | 468.6 to 486.3 ps, inside 457.4 to 491.4 ps |
| first global route | 0 | 0 | **90 tracks** | **210 tracks** (north port channels 0) |
| cells; SLVT share | 29,075; 0% | 28,136 with 72 spares; 7.6% | 55,828; 7.3% | 58,046 with 1,170 spares; 6.9% |
| placed utilization (58% ± 3) | 60.8% | 60.5% with spares | | |
| static drop, VDD / VSS (0.3% tile, 2.7% top) | 0.21% | 0.24% / 0.25% | 1.98% / 2.31% | 2.03% / 2.32%; 2.28% / 2.57% with the tile |
| timing ECO on the routed top | | | 1,044 cells to SLVT | 1 cell and 1 SRAM leaf to SLVT |
| spare reach, greatest distance from a logic cell | | 51.1 um | | 123.3 um (north port channels) |
| scan shift | | | 33 chains, 1,253 bits | 33 chains, 1,253 bits, no spare on a chain |

The tile's skew was read to its cause after the release run had started: 64 registers of lanes 3
and 7 sit one tree level deeper than the rest. On copies of T3, a 47 ps leaf slew for the tree
builder gave 15.2 ps and one leaf under each of those gates 15.4 ps; neither is in a layout yet.

The release run of 1.4 followed the plan in its commit's README, `scripts/release_run.sh "release
1.4"` in a clean checkout, until memory and then the disk ran short; each step that failed was run
again once in the same checkout (*Release run of 1.4*). The script now starts a heavy run at least
15 minutes after the last, with 16 GB of memory available and at most three at once, and refuses
to start with less than 60 GB of disk free: a top's first quarter hour, where its simulators are
built, holds the most memory, and three tops with two tile runs left 2.6 GB.

## Deposit lanes of the tiles

In the patched sources the tile and the top take `DEPOSIT_LANES` from one package, `pmd_lanes_pkg`
(`eco/tile_lanes.patch`): 8, or `PMD_DEPOSIT_LANES` where the build defines it. The top's eight
instances of the hardened tile carry no parameter, so the tiles and the top cannot be built with
different lane counts. A four-lane top is built by defining `PMD_DEPOSIT_LANES` as 4 for every source
file; `make LANES=4` gives the define to the synthesis of the patched levels. Release 1.1's frozen
sources keep their parameter.

`make lanes-bench` runs the bench's twelve runs and its lane test `lane_rate`
(`eco/tile_lanes_bench.patch`) with the top built at four lanes, and `lane_rate` at eight: one
tile's rate and `LANES` (124 records in 1,000 cycles and `LANES` 4; 250 and 8). `make
lanes-bench-unmended` builds the sources without the package, with the top at four lanes by its
parameter, and `lane_rate` fails there on the rate alone (250 records against 125). At eight lanes
synthesis gives the same netlists at every level as without the package, byte for byte, and every
layout has the GDS and DEF of the release run of 1.4 (`make layouts-unchanged`). `make
equivalence-eco` and `make equivalence-top-1200` prove the ECO's and R9's synthesized and final
netlists equal to the patched sources, with u_tile0 to u_tile7 bound to the cell `pmd_tile` without
parameters (*Deposit lanes of the tiles in the top* in [runs/](runs/index.rst)).

| level | last sign-off of the files of `743cd2c` | release bars on `743cd2c` | release run of 1.4 |
|---|---|---|---|
| `pmd_tile` | PASS, 27 checks (run on release 1.4's files for this level, which are unchanged) | not run again | PASS, 27; 28 under the bars |
| `pmd_top` (1.1) | PASS, 29 (run on `91d463f`, whose files for this level are unchanged) | not run again | PASS, 29; 30 |
| `pmd_top_eco` | PASS, 30 | PASS, 31 | PASS, 30; 31 |
| `pmd_tile_1200` (T3) | PASS, 27 | PASS, 28 | PASS, 27; 28 |
| `pmd_top_1200` (R9) | PASS, 29 | PASS, 30 | PASS, 29; 30 |

The runs of `pmd_top_eco` and of T3 with `--record` ran on `e41c04b`, whose files differ from
`743cd2c`'s only in the specification and in T3's five rows of `signoff/pending`, which the
command reported as failing nothing; T3 ran again without them and passed.

## Status

Closed: the specification, the interface and the review table at 1.4, with the core clock's limits
in `func`, the sender's turns and five more points of the interface settled since; the RTL of every
unit at full size, frozen at 1.1, and the change of 1.2 as a patch with its model, cases and bench
(twelve runs), which fails on 1.1's RTL as it should; the tiles' and the top's lane count from one
package of the patched sources, with no override on the hardened tile and a bench test that fails
without it, with no netlist or layout changed; the ECO on 1.1's routed top as scripted stages;
`pmd_tile` signed off in full: SIGNOFF PASS, also under the release bars, and no own target open;
`pmd_top` and `pmd_top_eco` pass the sign-off command, also under the release bars, with layouts
byte-identical to 1.3's, and with own targets open (the first global route of 1.1 and the SRAM
clock pins, rows of `signoff/pending`), so they are not signed off in full; revision B of the 1.2
GHz grade, `pmd_tile_1200` (T3) and `pmd_top_1200` (R9), with spare cells at both levels and a
timing ECO on the routed top, passes the command on `743cd2c`, also under the release bars, with
the grade's missed targets open in `signoff/pending`, so it is not signed
off in full either (`make targets`
holds every own target against that file; the command prints nothing for those rows); the spare
checks of both grade levels; the hand-off views of all five levels, each read back, with the ECO's
and the grade's pins, shapes, field bus pin order and ports equal to 1.1's; the grade's IR split,
flat timing with the accumulator loop in each tile, clock figures with the SRAM clock pins inside
the registers' spread, scan shift through all 33 chains and four-state reset run; the power windows
with the spares' share and the gate duty at both clocks. Sign-off's figures of the five levels are
recorded in [runs/signoff.csv](runs/signoff.csv).

Open:

- `lane_rate` stays out of the designs' run lists, which the command holds to twelve runs, and runs
  in `make lanes-bench` and CI; it checks the rate and registers, not the grid;
- own targets in `signoff/pending`, held by `make targets` (*Orizaba-PMD specification*, Pending
  list of revision B): the grade tile's deposit-window power (11.44 mW in T3 against 11.0), the
  grade top's first global route (210 tracks in R9, M6 over the inner bricks; detailed routing ends
  with no violation), the skew of both grade levels against 1.3's (19.1 and 34.0 ps against 15.6
  and 27.0; the tile's cause found and two fixes tried on copies, not in a layout), and of the
  base's 1.1 and ECO tops the first global route and the SRAM clock pins; the particle link's hold
  padding stays open as in 1.3, with no script counting it;
- the 1.0625 GHz levels carry no spare cells, so a fix there needs new base layers;
- in revision B no reset synchronizer is SLVT, but the placement's repair put 11 other flops of R9
  in SLVT, which the Vt plan of revision B names, and the tile's SLVT swap left five cells of the
  xp sizes that the layout's repairs may not use (*Orizaba-PMD design review*, rows 59 and 63);
- the clock figures count registers behind a clock inverter as free, not gated (review row 62);
  the spreads are right;
- global routing of 1.1's top overflows by 402 tracks in the flow's first route; its cause was
  found (*Global-route overflow of release 1.1*) and worked on in the grade's layouts, not in
  1.1's, which stays byte-identical;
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
tile's early sign-off (`make early-tile-1200`), the spare check on the grade tile's placement with
the self-tests of the spare check, of the timing check's excuse of the spares' tied clocks, of the
spares' power sum and of `make targets`, and the lane test at four lanes with and without its
mend (`make lanes-bench`, `make lanes-bench-unmended`). A rehearsal of CI from a clean clone of
`743cd2c` with an empty home folder passed its 18 steps in 20 minutes, while the grade top's
sign-off shared the machine.

`make signoff` builds both levels of 1.1 to GDS, applies release 1.2's ECO to the routed top
(`make eco-layout`, from the patches in `eco/`), and runs the whole sign-off of the tile, of 1.1's
top and of the ECO's top (`pmd_top_eco`) on the same tile GDS, all with `--record`, then flat
timing, the clock figures, the IR split and the scan shift of both tops and the four-state reset
run of the patched RTL. Beside it, as a second chain, it builds and signs off the 1.2 GHz grade's
tile and top (with the top's timing ECO, `make eco-top-1200`) and runs the same checks on them,
with the spare checks of both grade levels; each step's log is in `build/logs/signoff`. Last it
runs `make targets`, which holds every own target of the specification against
`signoff/pending`. `make release` then runs all five levels under the
release bars, as make jobs (`make -j5 release`), which on this machine's 47 GB would hold five tops
and tiles at once and risks the kernel's out-of-memory killer: in the release run of 1.3 it took a
top's run holding 9.3 GB, and in 1.4's three tops and two tiles left 2.6 GB. `scripts/release_run.sh`
runs the whole release with the memory and disk in view (above). `make eco-bench`
runs the ECO's twelve bench runs on the patched copy, and `make eco-bench-base` shows them failing
on 1.1's RTL.
`make equivalence-eco` and `make equivalence-top-1200`, steps of `make signoff`, prove the patched
tops' synthesized and final netlists against the patched sources and check the tiles' binding, and
`make layouts-unchanged` compares every level's GDS and DEF with the release run of 1.4.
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
- [doc/release_1.4.rst](doc/release_1.4.rst), [doc/release_1.3.rst](doc/release_1.3.rst), [doc/release_1.2.1.rst](doc/release_1.2.1.rst), [doc/release_1.2.rst](doc/release_1.2.rst), [doc/release_1.1.rst](doc/release_1.1.rst) and [doc/release_1.0.rst](doc/release_1.0.rst): release notes
- [runs/index.rst](runs/index.rst): the runs and their records
