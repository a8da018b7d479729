# Orizaba-PMD

Orizaba-PMD is the charge and current deposition engine of one compute cluster, hardened on
ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Particles arrive sorted by cell, two 112-bit
records a cycle. Eight identical tiles (`pmd_tile`) form the cloud-in-cell weights and the
charge-velocity products and accumulate one cell at a time in flops. The top (`pmd_top`) merges
each finished cell into eight 256x128 brick banks, sums the ghost planes between bricks, checks
continuity against the previous step's charge in eight 256x32 banks, and streams the grid out.
A 256-bit field bus crosses the block west to east with a fixed latency of two cycles.

<img src="doc/images/pmd_tile.png" width="160" alt="routed pmd_tile">

*The routed tile, 57.9 x 116.6 um, ports on the east edge (run: second routed tile).*

## Targets and results

Figures come from commit `HEAD` of this README's own commit unless a run is named; each names its
run in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, tile | 941 ps | WNS +22.9 ps, TNS 0 (sign-off) | second routed tile |
| hold at FF, tile | met | +9.4 ps | second routed tile |
| clock at SS, top | 941 ps | -374 ps at global placement | top placement, provisional tile view |
| tile cells | about 27,000 | 23,516 synthesized, 25,623 placed | first synthesis, second routed tile |
| top cells, own | about 18,000 | 29,861 synthesized | first synthesis |
| deposit lanes | 4 to 8 | 8 | first synthesis |
| throughput | 2,000 records per 1,000 cycles | 2,000 (RTL, workload run) | bench |
| tile utilization | 58% | 58.5% placed, 60.4% routed | second routed tile |
| SLVT share | at most 32% | 0% (tile and top) | own cell-mix check |
| channels | at most 12 um | 11.664 um | top placement |
| IR drop | 0.5% tile, 2.5% top | not measured | - |
| field bus latency | 2 cycles | 2 cycles (RTL) | bench |

## Status

Closed: the specification, the interface, the RTL of every unit at full size, the reference
model, the testbench, the tile's layout to GDS with sign-off OPEN on bench-bound checks only,
the top's floorplan through global placement.

Open (each stands in [signoff/pending](signoff/pending) with its figure): the testbench does not
pass yet, so coverage, mutants, gate-level runs, power and IR drop have no figure; the top misses
timing at global placement; the top is not routed and has had no whole sign-off run.

## Building and testing

The test command is

    make ci

It runs the sign-off command's design and bench checks at both levels, the tile's layout through
global placement, equivalence of the placed tile with its RTL, the early sign-off of every level,
the floorplan and scan checks, and the own checks (SLVT share, scan shift, four-state reset).
`make signoff` runs the whole sign-off at both levels. `make` rebuilds every result from the
committed files into `build/`.

Needed on the machine: the sign-off command `signoff`, the layout flow (OpenROAD flow scripts with
the ASAP7 platform in `$FLOW_HOME`), OpenROAD, Verilator, Python 3 and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/index.rst](runs/index.rst): the runs and their records
