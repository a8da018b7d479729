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
release 1.1, from its release run.*

## Targets and results

This is release 1.1, commit `b4be48e` ([doc/release_1.1.rst](doc/release_1.1.rst)): the block of
release 1.0 (commit `46d85ad`, [doc/release_1.0.rst](doc/release_1.0.rst)) with the clocks of the
register groups that hold gated, at the same clock, function, pins and outline. A tag, where one
is set, is only a pointer to a release's commit. The 1.1 figures come from the release run of
`b4be48e` from a clean checkout on 23 December 2026 (`make signoff`, `make release`,
`make power-windows`, `make gate-duty`, `make handoff`, each exit 0; the first hand-off call was
given a two-word run label, stopped at the field bus table, and was run again with one word, as
*Release run of 1.1* in [runs/](runs/index.rst) records); the 1.0 figures from
the release run of 1.0 (on `a09ff75`) and the power runs of *Power of release 1.0 by window*.
Timing through a tile or an SRAM rests on its timing view, and through an SRAM on its typical-only
view derated by 10%, so it is an estimate. Power is at TT and names its window (*Power windows*
in the specification): the deposit window is the workload's 2,048 cycles of steady deposit, the
whole run has the tile idle about half the time, and the quiet window has reset released and no
particle arriving.

| target | specification | tile 1.1 | top 1.1 | 1.0, tile / top |
|---|---|---|---|---|
| clock at SS, 941 ps | setup met | +24.4 ps, TNS 0 | +29.1 ps, TNS 0 | +22.9 / +16.8 ps |
| hold at FF | met | +9.3 ps | +8.8 ps | +9.4 / +10.3 ps |
| shift mode, 100 MHz | met | +9,083 ps setup, +9.3 ps hold | +144.9 ps setup, +8.8 ps hold | met |
| clock gating check | setup at SS, hold at FF | +273.8, +91.6 ps | +28.5, +117.1 ps | |
| accumulator loop, flat, each of eight tiles | met at SS | | +55.0 ps setup, +45.3 ps hold in each | +38.5 ps setup |
| flat timing of the top with its tiles | met | | +17.3 ps setup, +9.4 ps hold | +13.5, +9.2 ps |
| power, deposit window | 10 mW a tile | **9.51 mW** | 214.5 mW, 27.7 mW without macros | 13.16 / 33.8 mW |
| power, whole run | 7.0 mW a tile; 24 mW the top without macros | **5.55 mW** | **22.98 mW** without macros | 9.80 / 28.9 mW |
| power, quiet | | 2.29 mW | 12.34 mW without macros | 7.27 / 19.2 mW |
| tile load in the top's drop analysis | deposit power rounded up to 0.5 mW | | 10.0 mW a tile | 10 mW charged, 13.16 drawn |
| static IR drop, per rail | 0.5% tile, 2.5% top, 3% in all | 0.17%, 0.21% | 2.42% VDD, 2.43% VSS; 2.59%, 2.64% in all | 0.20% / 2.42%, 2.43% |
| clock insertion at SS, mean | | 227.1 ps | 463.7 ps, own registers | 192.4 / 436.8 ps |
| clock skew at SS | | 12.9 ps | 42.1 ps | 7.6 / 33.8 ps |
| clock slew at TT | at most 60 ps | 30.4 ps | 26.8 ps | met / 31.5 ps |
| port skew at SS | at most 47 ps | 7.4 ps | 19.4 ps | met / 19.1 ps |
| cells | about 27,000 a tile; 36,600 own at the top (corrected) | 23,301 synthesized, 25,541 placed | 36,357 synthesized, 54,682 placed | 23,516, 25,623 / 39,494, 55,340 |
| deposit lanes | 4 to 8 | 8 | | 8 |
| throughput | 2,000 records per 1,000 cycles | | 2,000 (bench workload) | 2,000 |
| outline | at most 6,800 and 92,200 um2 | 6,752 um2, 59.5% | 91,542 um2, 83.8% with blocks | the same outlines |
| SLVT share | at most 32% | 0% | 0% | 0% |
| channels | at most 12 um | | 11.664 um | 11.664 um |
| scan chains | 32 core chains within one flop, and one APB chain | 4 | 1,249 or 1,250 flops, APB 78; all 33 shift without error | the same |
| field bus latency and pin order | 2 cycles, fixed; 1.0's order | | 2 cycles (bench); 1.0's pins | |
| global-route overflow | none | none | **402 tracks** (open) | none / 257 tracks |
| router and deck violations | none | 0 | 0 | 0 |
| coverage, lines and branches | | 100%, 100% | 99.3%, 99.0% | the same |
| mutants, all and control | | 29 of 30, 17 of 20 | 27 of 30, 16 of 20 | 29, 18 / 27, 17 |
| sign-off | SIGNOFF PASS | **PASS**, also under the release bars | **PASS**, also under the release bars | PASS / PASS |

## Status

Closed: the specification, the interface and the review table; the RTL of every unit at full
size, with the clock gates of release 1.1; the reference model and the testbench (eleven runs at
both levels and a tile-level bench of three); both levels signed off with SIGNOFF PASS, also under
the release bars, and recorded in [runs/signoff.csv](runs/signoff.csv); the power targets of 1.1
(tile 9.51 mW in the deposit window and 5.55 mW over the whole run, the top's own logic 22.98 mW
over the whole run) and each tile charged its deposit power in the top's drop analysis; flat
timing, the scan shift through all 33 chains, the four-state reset run, the SLVT share, the
channel widths, the IR split and the power windows' times, each by the project's own check; the
hand-off views, each read back, and the integration notes.

Open:

- global routing of the top overflows by 402 tracks (257 in 1.0) against the capacity that the
  platform's layer adjustment leaves, over M2 to M7 (M6 199, M4 61, M3 51); detailed routing ends
  with no violation and the deck is clean. The cause of the rise was not looked into;
- the SRAM clock pins are clocked 478 to 517 ps at SS, the latest 24 ps after the latest of the
  top's registers (11.4 ps in 1.0), where the specification asks for them inside the registers'
  spread;
- the top's clock skew at SS grew from 33.8 to 42.1 ps, within its bar;
- eleven mutants survive within the bars; each is worked through in *Clock gating of release 1.1:
  G1 and G2* and shown to change nothing that the specification fixes (two hold a gate enable at 1,
  which only adds clock pulses);
- the tile's weight, product and lane pipeline stays ungated (about 0.54 mW a tile over the whole
  run);
- the SRAMs have typical views only, so every path through them is an estimate, and the bump pitch
  is an assumption until the package is known.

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
the top's scan shift. `make release` then runs both levels under the release bars.
`make power-windows` gives each level's power over the whole workload run and in the quiet window,
beside sign-off's deposit window, and `make gate-duty` checks the windows' times and gives each
clock gate's duty on the workload. `make tile-ports` gives the slack at the tiles' flush and record
ports inside the top. `make handoff` writes the views for chip integration into `build/handoff`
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
- [doc/release_1.1.rst](doc/release_1.1.rst) and [doc/release_1.0.rst](doc/release_1.0.rst): release notes
- [runs/index.rst](runs/index.rst): the runs and their records
