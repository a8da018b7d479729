=========================
Orizaba-PMD release 1.3
=========================

Release 1.3 adds a 1.2 GHz speed grade of the block: ``pmd_tile_1200`` and ``pmd_top_1200``,
release 1.2's function laid out anew from synthesis at 833 ps, with the outlines, ports, pin
positions and field bus pin order of release 1.1, so that the grade drops into the cluster
floorplan in place of ``pmd_top_eco``. The 1.0625 GHz product (``pmd_tile``, ``pmd_top`` and
``pmd_top_eco``) is built and signed off unchanged, and its layouts are byte-identical to those of
release 1.2.1. Release 1.3 is commit ``f56f55a``; a tag, where one is set, is only a pointer to that
commit. Its release run was made on that commit from a clean checkout on 24 December 2026, with the
specification's locked limits beside it: ``make signoff``, ``make release``, ``make handoff`` (all
views of the five levels, each read back), ``make power-windows`` and ``make gate-duty`` at both
clocks. *Release run of 1.3* in ``runs/`` lists each step. Every figure below comes from that run.

What changed
============

- **Two new levels.** ``pmd_tile_1200`` and ``pmd_top_1200`` are laid out by the base's flow
  scripts with settings of their own (``flow/pmd_tile_1200``, ``flow/pmd_top_1200``), constraints
  at 833 ps with the port budgets held in picoseconds, and build folders of their own. The RTL is
  release 1.2's (``rtl/`` with ``eco/rtl.patch`` applied), and the bench is 1.2's at 833 ps.
- **The top's grid re-planned for the grade's loads.** M6 straps of the tiles' own at 6 um and
  the M7 straps moved off the tiles' edges, from a drop analysis at the floorplan; every second M6
  strap over the bricks is cut out. The drop is 1.98% / 2.31% at the top against the grade's
  2.7%, with each tile charged 12.0 mW.
- **The clock tree.** At most two SRAM leaves hang on one parent net, with a large leaf buffer
  beside each SRAM clock pin: the SRAM clock pins now lie inside the registers' spread at SS, and
  the top's skew at SS is 25.3 ps by sign-off's figure against 1.1's 42.1 ps.
- **Overflow.** Each read data gather is fenced 42 um above the foot of the bank band, so that the
  brick read data crosses on the emptier M6 rows. The top's first global route overflows by 90
  tracks against 402 in 1.1; the tile's has none.
- **A timing ECO on the grade's routed top**, as a scripted stage (``make eco-top-1200``): swaps to
  SLVT on paths under +5 ps where hold at FF holds, 30 ps kept on the paths to the outputs, and LVT
  for the registers and clock gates at the ends of the last failing paths.
- **Checks at both clocks.** The power-window and gate-duty scripts read each window from the
  level's configuration and the bench's figure lines; the IR split takes each level's shares and
  checks the tile's charge against the tile's rounded power, which each top configuration now
  states itself; ``make cell-mix-1200`` counts the Vt shares in the routed netlists.
- **Hand-off.** ``make handoff`` adds the grade's views in ``build/handoff/pmd_tile_1200`` and
  ``build/handoff/pmd_top_1200``, with the cell names of the base, and compares them with 1.1's.

How it was checked
==================

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_tile_1200``
     - ``pmd_top_1200``
   * - whole sign-off, ``make signoff``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - release bars, ``make release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup, ``func``, SS / TT / FF
     - +16.7 / +223.7 / +297.2 ps, TNS 0
     - +13.3 / +118.8 / +164.0 ps, TNS 0
   * - hold, ``func``, SS / TT / FF
     - +14.3 / +13.1 / +8.4 ps
     - +27.8 / +17.9 / +9.3 ps
   * - setup at SS and hold at FF, ``shift``
     - +9,183.7 ps, +8.4 ps
     - +39.1 ps (``rst_n`` recovery), +9.3 ps
   * - clock gating check, setup at SS, hold at FF
     - +185.7 ps, +97.4 ps
     - +8.2 ps, +113.0 ps
   * - flat timing of the top with its tiles, setup at SS, hold at FF
     -
     - +4.4 ps, +0.8 ps
   * - accumulator loop, flat, each of the eight tiles, at SS
     -
     - +33.2 ps in each
   * - cells; RVT / LVT / SLVT
     - 29,075; 53.8% / 46.2% / 0%
     - 55,828; 84.7% / 8.0% / 7.3% (limit 32% SLVT)
   * - utilization
     - 64.7% (sign-off)
     - 83.9% with the blocks
   * - power, deposit window (target)
     - 11.69 mW (11.0, missed)
     - 249.3 mW, 32.4 mW own logic
   * - power, whole run (target)
     - 6.61 mW (7.9)
     - 26.46 mW own logic (27.1)
   * - power, quiet window
     - 2.56 mW
     - 14.32 mW own logic
   * - static drop VDD / VSS (limit); split
     - 0.21% / 0.21% (0.3%)
     - 1.98% / 2.31% (2.7%); with the tile 2.19% / 2.52% (3%); IR SPLIT PASS
   * - first global route, tracks over
     - 0
     - 90 (1.1: 402)
   * - clock skew at SS
     - 15.6 ps; sign-off's figure 15.9 ps
     - 27.0 ps (1.1: 43.8); sign-off's figure 25.3 ps (1.1: 42.1); SRAM clock pins at 528.8 to
       548.5 ps, inside the registers' 526.2 to 553.2 ps
   * - scan shift
     -
     - 33 chains, 1,253 bits each, without error
   * - four-state reset run
     -
     - RESET X PASS
   * - hand-off views, each read back
     - LEF, Liberty SS/TT/FF, netlist, SPEF SS/TT/FF, SDC ``func``/``shift``, GDS
     - the same set, the GDS merged with the tile's
   * - against 1.1's views
     - 361 pins with 381 shapes, 16 ports of 359 bits, all equal; 710 / 705 / 689 of 720 arcs listed at
       SS / TT / FF, as another layout at another clock
     - 1,028 pins with 1,860 shapes, 514 field bus pins in the same order, 31 ports of 1,026 bits,
       all equal; 3,356 / 3,355 / 3,356 of 3,356 arcs listed at SS / TT / FF

Setup and hold are sign-off's worst slacks; no path has negative slack, so the total negative slack
is 0 in every mode and corner. The gating check, skew and SRAM clock pins are the project's own
clock figures (``make clock-figures-1200``) unless a cell names sign-off. The
base's levels gave the figures of release 1.2.1 again: SIGNOFF PASS at 27, 29 and 30
checks, and PASS at 28, 30 and 31 under the release bars, with their GDS byte-identical to 1.2.1's
(``pmd_tile`` 753bd524, ``pmd_top`` 9ee9c8de, ``pmd_top_eco`` 38959369, the first digits of
their sha256). The verdict lines are in ``runs/excerpts`` (``*_signoff_1_3.txt``,
``*_release_1_3.txt``), and the read-back results and comparisons in
``runs/excerpts/handoff_1_3.txt``.

Open
====

The grade's pending list (*Orizaba-PMD specification*, Pending list of the grade) holds three
targets, each missed after three or more attempts:

- the tile draws 11.69 mW in the deposit window against 11.0 mW, from the repair buffers that close
  its placed miss; the top charges each tile 12.0 mW in its drop analysis and meets its drop;
- the top's first global route overflows by 90 tracks (1.1: 402), in the north port channels, on
  M6 over the bricks and on M4 beside ``u_tile5``; detailed routing ends with no violation;
- the particle link's port paths carry hold buffers (400 of 450 paths in R5), and meet their
  budget with them.

The flow's repair put six reset synchronizers' second stages in SLVT, which the Vt plan does not
name (*Orizaba-PMD design review*, row 46). The base's open items stay as in release 1.2.1: 1.1's
overflow, its SRAM clock pins and skew, the ungated tile pipeline, the typical-only SRAM views and
the assumed bump pitch.
