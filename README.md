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
run; 1.1's top gave the figures of release 1.2.1 again. The commits after `f56f55a` up to
`0c83002` change records only; those after it are revision B's work for release 1.4 (below), and
its figures are in the section of their own. Timing through a tile or an SRAM rests on its timing view, and through an SRAM on its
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
| sign-off | SIGNOFF PASS | **PASS**, also under the release bars; signed off in full | PASS, also under the release bars; own targets open in `signoff/pending` | PASS, also under the release bars; own target open | PASS, also under the release bars; own target open |

## Revision B of the grade, in work for release 1.4

Revision B lays the 1.2 GHz grade out again as tile T3 and top R9, with spare cells at both levels
for metal-only fixes after tape-out (8 groups, 72 cells in the tile; 90 groups, 1,170 cells at the
top), the grade's constraints read by every stage of the top (R8's clock and route stages had read
the base's 941 ps), the tile's multiplies closed by SLVT in place of buffers, the feeder's issue
stage fenced below the tiles' link pins, and no reset synchronizer in SLVT (*Revision B of the 1.2
GHz grade* in the specification and in [runs/](runs/index.rst)). Release 1.3's grade layouts are
rebuilt from its commit `f56f55a`, not from this branch; the base's levels are unchanged, and a
rebuild of `pmd_tile`, 1.1's `pmd_top` and `pmd_top_eco` from commit `4c5aa88` gave GDS identical
to 1.3's (sha256 prefixes 753bd524, 9ee9c8de, 38959369). The base's levels carry no spare cells.

Figures of revision B's working runs at commit `c2810bd` (tile T3 and top R9 in `build/`, made
by `make route-tile-1200 views-tile-1200 eco-top-1200 signoff-tile-1200 signoff-top-1200` and the
grade's checks), beside release 1.3's T2 and R8. Bold marks a target that is missed and stands in
`signoff/pending`.

| figure | T2 (1.3) | T3 | R8 (1.3) | R9 |
|---|---|---|---|---|
| sign-off | PASS, 27 checks | PASS, 27 checks; 28 under the release bars | PASS, 29 checks | PASS, 29 checks (tiles charged 12.0 mW) |
| setup at SS, hold at FF | +16.7, +8.4 ps | +18.0, +9.8 ps | +13.3, +9.3 ps | +12.1, +8.5 ps |
| flat timing, setup and hold; accumulator loop in each tile | | | +4.4, +0.8 ps; +33.2 ps | +10.9, +9.3 ps; +26.0 ps |
| clock gating check, setup at SS and hold at FF | +185.7, +97.4 ps | +223.9, +93.6 ps | +8.2, +113.0 ps | +33.8, +115.8 ps |
| power, deposit window (tile bar 11.0 mW) | **11.69 mW** | **11.44 mW** | 249.3 mW, own 32.4 mW | 245.4 mW with each tile charged 11.5 mW (249.4 mW at 12.0) |
| skew at SS, clock figures (at most 1.3's) | 15.6 ps | **19.1 ps** | 27.0 ps | **34.0 ps** |
| SRAM clock pins at SS | | | inside the registers' spread | 468.6 to 486.3 ps, inside 457.4 to 491.4 ps |
| first global route | 0 | 0 | **90 tracks** | **210 tracks** (north port channels 0) |
| cells; SLVT share | 29,075; 0% | 28,136 with 72 spares; 7.6% | 55,828; 7.3% | 58,046 with 1,170 spares; 6.9% |
| placed utilization (58% ± 3) | 60.8% | 60.5% with spares | | |
| static drop, VDD / VSS (0.3% tile, 2.7% top) | 0.21% | 0.25% / 0.25% | 1.98% / 2.31% | 2.03% / 2.32%; 2.28% / 2.57% with the tile |
| timing ECO on the routed top | | | 1,044 cells to SLVT | 1 cell and 1 SRAM leaf to SLVT |
| spare reach, greatest distance from a logic cell | | 51.1 um | | 123.3 um (north port channels) |
| scan shift | | | 33 chains, 1,253 bits | 33 chains, 1,253 bits, no spare on a chain |
| hand-off views, read back; against 1.1 | | all; pins, shapes and ports equal | | all; pins, shapes, field bus order and ports equal |

The release run of 1.4 is still to be made. Its plan is `scripts/release_run.sh "release 1.4"`
in a clean checkout, which starts each step as soon as what it reads is built: `make signoff
THREADS=7` (two chains, one sign-off each at a time); each tile under the release bars (one
thread) once the chain's run of that tile has started; each top under the release bars (three
threads) once the chain's own run of that top has started, so that the tile run that its levels
check reads has ended; after `make signoff`, `make handoff`, the integration tables, the pictures,
both halves of `make power-windows` and then `make gate-duty`. Since a top's sign-off held 9.3 GB
in 1.3 and one was killed when three tops, two tiles and the power runs shared the machine's
47 GB, the script holds at most three runs with a top in memory at once (a top's sign-off run, of
the chain or under the release bars, or a power-window run), and starts none with less than 12 GB
available. `build/logs/release_run/steps.txt` lists each step's start, exit, minutes and end.

## Status

Closed: the specification, the interface and the review table at 1.3; the RTL of every unit at
full size, frozen at 1.1, and the change of 1.2 as a patch with its model, cases and bench (twelve
runs), which fails on 1.1's RTL as it should; the ECO on 1.1's routed top as scripted stages;
`pmd_tile` signed off in full: SIGNOFF PASS, also under the release bars, and no own target open;
`pmd_top` and `pmd_top_eco` pass the sign-off command, also under the release bars, with layouts
byte-identical to 1.2.1's, and with own targets open (the first global route of 1.1 and the SRAM
clock pins, rows of `signoff/pending`), so they are not signed off in full; the 1.2 GHz grade's
`pmd_tile_1200` and `pmd_top_1200` of release 1.3, laid out by the base's flow scripts with
settings of their own and a timing ECO on the routed top, pass the command, also under the release
bars, with the grade's missed targets open, so they are not signed off in full either (`make
targets` holds every own target against `signoff/pending`); the hand-off views of all five levels, each read back, with the
ECO's and the grade's pins, shapes, field bus pin order and ports equal to 1.1's; the grade's IR
split, flat timing with the accumulator loop in each tile, clock figures with the SRAM clock pins
inside the registers' spread, scan shift through all 33 chains and four-state reset run; the power
windows and gate duty at both clocks. Sign-off's figures of the five levels are recorded in
[runs/signoff.csv](runs/signoff.csv).

Open:

- revision B of the grade (above) is not released: its release run (`make signoff`, `make release`,
  `make handoff`, `make power-windows` and `make gate-duty` at both clocks from a clean checkout)
  is still to be made, and the power windows and gate duty of T3 and R9 were not run;
- own targets open in `signoff/pending`, held by `make targets` (*Orizaba-PMD specification*,
  Pending list of revision B): the grade tile's deposit-window power (11.44 mW in T3 against 11.0),
  the grade top's first global route (210 tracks in R9, M6 over the inner bricks; detailed routing
  ends with no violation), the skew of both grade levels against 1.3's (19.1 and 34.0 ps against
  15.6 and 27.0), and of the base's 1.1 and ECO tops the first global route and the SRAM clock
  pins; the particle link's hold padding stays open as in 1.3, with no script counting it;
- the 1.0625 GHz levels carry no spare cells, so a fix there needs new base layers;
- in revision B no reset synchronizer is SLVT, but the placement's repair put 11 other flops of
  R9 in SLVT, which the Vt plan of revision B names (*Orizaba-PMD design review*, row 59);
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
the self-tests of the spare check, of the timing check's excuse of the spares' tied clocks and of
`make targets`. A rehearsal of CI from a clean clone of `900fc05` with an empty home
folder passed its 15 steps in 28 minutes, and one of `c2810bd` in 23 minutes while a top's
sign-off shared the machine. The rehearsal
before it, of `56f02ce`, failed the spare clock self-test, which read no SLVT views; `c2810bd`
mends that.

`make signoff` builds both levels of 1.1 to GDS, applies release 1.2's ECO to the routed top
(`make eco-layout`, from the patches in `eco/`), and runs the whole sign-off of the tile, of 1.1's
top and of the ECO's top (`pmd_top_eco`) on the same tile GDS, all with `--record`, then flat
timing, the clock figures, the IR split and the scan shift of both tops and the four-state reset
run of the patched RTL. Beside it, as a second chain, it builds and signs off the 1.2 GHz grade's
tile and top (with the top's timing ECO, `make eco-top-1200`) and runs the same checks on them,
with the spare checks of both grade levels; each step's log is in `build/logs/signoff`. Last it
runs `make targets`, which holds every own target of the specification against
`signoff/pending`. `make release` then runs all five levels under the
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
