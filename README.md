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
release 1.1, whose placement releases 1.2 and 1.2.1 keep, from the release run of 1.2.*

<img src="doc/images/pmd_top_1200.png" width="330" alt="routed pmd_top_1200"> <img src="doc/images/pmd_tile_1200.png" width="110" alt="routed pmd_tile_1200">

*The 1.2 GHz grade's routed top (R8) and tile (T2), from working builds of commit `4429616`; not
released.*

## Targets and results

This is release 1.2.1, commit `18dd150` ([doc/release_1.2.1.rst](doc/release_1.2.1.rst)): release
1.2 (commit `1dc7daa`, [doc/release_1.2.rst](doc/release_1.2.rst)) with the hand-off views of the
ECO's top built and read back, and the ECO top's power over the whole run and in the quiet window
measured. The design does not change: the layouts of all three levels came out byte-identical to
1.2's. Release 1.2 is the block of release 1.1 (commit `b4be48e`,
[doc/release_1.1.rst](doc/release_1.1.rst)) with the node of each brick's largest residual in bits
106:99 of its residual word, made as an ECO on 1.1's routed top (*ECO of release 1.2* in
[runs/](runs/index.rst)). The tile and 1.1's top are built and signed off unchanged;
`pmd_top_eco` is the ECO's top, which the chip integrates, from the views in
`build/handoff/pmd_top_eco`. A tag, where one is set, is only a pointer to a release's commit. The
figures come from the release run of `18dd150` from a clean checkout on 24 December 2026
(`make signoff`, `make release`, `make handoff` of the tile, 1.1's top and the ECO's top,
`make power-windows` and `make gate-duty`, *Release run of 1.2.1* in [runs/](runs/index.rst)),
except where a row names another run. The commits after `18dd150` change documents and add the
1.2 GHz grade (`pmd_tile_1200`, `pmd_top_1200`), which is not part of this release, with changes to
the shared flow, check and hand-off scripts that are meant to leave the base's layouts, figures and
views unchanged; 1.1's top rebuilt on commit `4429616` gave the same GDS and DEF as 1.2.1's (sha256
prefixes 9ee9c8de and 2ccce6f7), and the other base layouts were not rebuilt on it. Timing through
a tile or an SRAM rests on its timing view, and through an SRAM on its typical-only view derated
by 10%, so it is an estimate. Power is at TT and names its window (*Power windows* in the
specification).

| target | specification | tile 1.2.1 (as 1.1) | top 1.1 | top 1.2.1 (ECO) |
|---|---|---|---|---|
| clock at SS, 941 ps | setup met | +24.4 ps, TNS 0 | +29.1 ps, TNS 0 | +29.1 ps, TNS 0 |
| hold at FF | met | +9.3 ps | +8.8 ps | +5.6 ps |
| shift mode, 100 MHz | met | +9,083 ps setup, +9.3 ps hold | +144.9 ps setup, +8.8 ps hold | +133.0 ps setup, +5.6 ps hold |
| clock gating check | setup at SS, hold at FF | +273.8, +91.6 ps | +28.5, +117.1 ps | +20.2, +121.9 ps |
| accumulator loop, flat, each of eight tiles | met at SS | | +55.0 ps setup, +45.3 ps hold in each | the same |
| flat timing of the top with its tiles | met | | +17.3 ps setup, +9.4 ps hold | +17.3 ps setup, +6.0 ps hold |
| power, deposit window | 10 mW a tile | **9.51 mW** | 214.5 mW, 27.7 mW without macros | 214.7 mW, 27.8 mW without macros |
| power, whole run | 7.0 mW a tile; 24 mW the top without macros | **5.55 mW** | **22.98 mW** without macros | **23.15 mW** without macros |
| power, quiet | | 2.29 mW | 12.34 mW without macros | 12.46 mW without macros |
| gate duty of the eight maximum gates, whole run and deposit window | | | 0.001, 0.000 (32 registers each) | 0.001, 0.000 (40 registers each) |
| tile load in the top's drop analysis | deposit power rounded up to 0.5 mW | | 10.0 mW a tile | 10.0 mW a tile |
| static IR drop, per rail | 0.5% tile, 2.5% top, 3% in all | 0.17%, 0.21% | 2.42% VDD, 2.43% VSS; 2.59%, 2.64% in all | the same |
| clock insertion at SS, mean | | 227.1 ps | 463.7 ps, own registers | 466.1 ps, own registers |
| clock skew at SS | | 12.9 ps | 42.1 ps | 41.8 ps |
| clock slew at TT | at most 60 ps | 30.4 ps | 26.8 ps | 44.9 ps (a new flop's clock pin) |
| port skew at SS | at most 47 ps | 7.4 ps | 19.4 ps | 18.8 ps |
| cells | about 27,000 a tile; 36,600 own at the top (corrected) | 23,301 synthesized, 25,541 placed | 36,357 synthesized, 54,682 placed | 37,041 synthesized, 55,210 placed |
| ECO cells added, removed, moved; nets rerouted | bounds of the ECO's plan | | | 570 (at most 600), 42 (42), 0 (0); 1,052 (1,200) |
| throughput | 2,000 records per 1,000 cycles | | 2,000 (bench workload) | 2,000 |
| outline | at most 6,800 and 92,200 um2 | 6,752 um2, 59.5% | 91,542 um2, 83.8% with blocks | 91,542 um2, 83.9% with blocks |
| SLVT share | at most 32% | 0% | 0% | 0% (no SLVT cell added) |
| channels | at most 12 um | | 11.664 um | 11.664 um (placement kept) |
| scan chains | 32 core chains within one flop, and one APB chain | 4 | 1,249 or 1,250 flops, APB 78; all 33 shift | 1,252 or 1,253 flops, APB 78; all 33 shift |
| field bus latency and pin order | 2 cycles, fixed; 1.0's order | | 2 cycles (bench); 1.0's pins | the same ports, pins and pin order as 1.1 (frozen check; the hand-off's comparison of the views) |
| hand-off views, read back | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS | all, read back | all, read back | all, read back; pins, shapes, field bus order and ports equal to 1.1's |
| global-route overflow | none | none | **402 tracks** in the flow's first route (open); 281 in a fresh route | 282 in a fresh route; the ECO's own route ends with 3 |
| router and deck violations | none | 0 | 0 | 0 |
| coverage, lines and branches | | 100%, 100% | 99.3%, 99.0% | 99.4%, 99.0% |
| mutants, all and control | | 29 of 30, 17 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| sign-off | SIGNOFF PASS | **PASS**, also under the release bars | **PASS**, also under the release bars | **PASS**, also under the release bars |

## Status

Closed: the specification, the interface and the review table at 1.2; the RTL of every unit at
full size, frozen at 1.1, and the change of 1.2 as a patch with its model, cases and bench (twelve
runs, the new cases in `residual_node`), which fails on 1.1's RTL as it should; the ECO on 1.1's
routed top as scripted stages, with its frozen check and goals met; `pmd_tile`, `pmd_top` and
`pmd_top_eco` signed off with SIGNOFF PASS, also under the release bars, and recorded in
[runs/signoff.csv](runs/signoff.csv); the hand-off views of the tile, of 1.1's top and of the ECO's
top, each read back, with the ECO's pins, shapes, field bus pin order and ports equal to 1.1's and
every Liberty difference traced to the ECO (*Orizaba-PMD integration notes*, Views against release
1.1); the integration tables regenerated from the ECO's layout; the ECO top's whole-run power,
23.15 mW without macros against 24 mW; flat timing, the scan shift through all 33 chains, the
four-state reset run and the IR split, each by the project's own check on both tops; the diagnosis
of 1.1's global-route overflow.

Open:

- global routing of 1.1's top overflows by 402 tracks in the flow's first route, against the
  capacity that the platform's layer adjustment leaves; detailed routing ends with no violation
  and the deck is clean. The cause was found (*Global-route overflow of release 1.1*): about 130 to
  200 tracks on M6 over the inner banks in every layout, and 211 in the south channels where this
  placement drew the readout's brick sums and the feeder's south links. The ECO keeps the base
  and adds one track to a fresh route of it (281 to 282). The 1.2 GHz grade is to fix both causes
  in its new layout;
- the ECO moved the top's worst gating check from +28.5 to +20.2 ps and its worst hold from +8.8
  to +5.6 ps, both met; the new flops slowed the clock leaves they joined, which moves the
  `rd_data` arcs by up to 32.7 ps at SS, inside the readout budget; the next ECO should keep new
  flops off the leaves that launch into the gates' enables (*Orizaba-PMD design review*, row 31);
- the SRAM clock pins are clocked up to 24 ps after the latest of the top's registers at SS, where
  the specification asks for them inside the registers' spread, and the top's skew at SS is 42.1
  ps (41.8 in the ECO), as 1.1's tree has them;
- mutants survive within the bars at both tops (three of all and four of control); those of 1.1
  are worked through in *Clock gating of release 1.1: G1 and G2*; the ECO's draw put none on the
  new lines;
- the tile's weight, product and lane pipeline stays ungated (about 0.54 mW a tile over the whole
  run);
- the SRAMs have typical views only, so every path through them is an estimate, and the bump pitch
  is an assumption until the package is known;
- the 1.2 GHz grade (`pmd_tile_1200`, `pmd_top_1200`, release 1.3 when done) is in progress after
  this release, in working runs only (*Closure of the 1.2 GHz grade* in [runs/](runs/index.rst)),
  and release 1.3 has not been made: no release run of the grade from a clean checkout exists.
  Its limits, configurations, constraints, flow settings, timing ECO, own checks, hand-off rules
  and timing budget are committed, and `make signoff`, `make release`, `make handoff`,
  `make power-windows` and `make gate-duty` take both clocks. In working builds of commit
  `4429616`, the tile (T2) passed sign-off, also under the release bars, at +16.7 ps setup and
  +8.4 ps hold with no SLVT, and the top (R8) passed sign-off (SIGNOFF PASS, 29 checks) at +13.3 ps
  setup and +9.3 ps hold, with 7.3% SLVT, 1.99% / 2.31% drop, flat timing +4.4 ps setup and
  +0.8 ps hold, the accumulator loop at +33.2 ps in each tile, skew 27.0 ps with the SRAM clock
  pins inside the registers' spread, all 33 chains shifting, and its abstract's pins and shapes
  equal to 1.1's; its own logic drew 26.46 mW over the whole run against 27.1 mW. Missed after three or more attempts each: the tile's deposit-window power
  (11.69 mW against 11.0), the top's first global route (90 tracks over the adjusted capacity,
  from 256, against 402 in 1.1), and the particle link's hold padding. The top's release bars and the
  release run are still to be run.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
tile's layout through global placement and its equivalence with the RTL, the top through global
placement on the tile's views, the early sign-off of every level, the floorplan, channel and scan
checks, the own checks (SLVT share, scan shift, four-state reset), and the ECO configuration's
lock, design and bench on the patched copy (`make eco-function`). It took 16 to 20 minutes on
this machine.

`make signoff` builds both levels of 1.1 to GDS, applies release 1.2's ECO to the routed top
(`make eco-layout`, from the patches in `eco/`), and runs the whole sign-off of the tile, of 1.1's
top and of the ECO's top (`pmd_top_eco`) on the same tile GDS, all with `--record`, then flat
timing, the clock figures, the IR split and the scan shift of both tops and the four-state reset
run of the patched RTL. Beside it, as a second chain, it builds and signs off the 1.2 GHz grade's
tile and top (with the top's timing ECO, `make eco-top-1200`) and runs the same checks on them;
each step's log is in `build/logs/signoff`. `make release` then runs all five levels under the
release bars, as make jobs (`make -j5 release`). `make eco-bench`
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
