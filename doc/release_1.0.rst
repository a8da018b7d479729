=========================
Orizaba-PMD release 1.0
=========================

Release 1.0 is the first release of the deposition engine for chip integration. It is commit
``46d85ad``; a tag, where one is set, is only a pointer to that commit. Both levels are signed off with SIGNOFF PASS by the project's sign-off command,
also under the release bars. The release run was made from a clean checkout of commit ``a09ff75``
with ``make signoff`` followed by ``make release`` and ``make handoff``, on 23 December 2026. Its
GDS, DEF and ``runs/signoff.csv`` were identical to those of the working tree's runs. Commit ``46d85ad``
differs from ``a09ff75`` only in documents, in the order in which flat timing reads its
parasitics and constraints (same figures), and in the hand-off GDS of the top, now written with its
dates at the epoch. The verdict lines of the release runs are in ``runs/excerpts``. The locked
limits were not beside that checkout, so the sign-off's lock check had nothing to compare and
reported itself not applicable. Its line is left out of the excerpts.

Contents
========

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of the tile and the top, with the SRAM models used in simulation
     - ``rtl/``, ``sim/``
   * - reference model, generated cases and testbenches
     - ``model/``, ``tests/cases/``, ``tb/``
   * - constraints of both levels in the functional and shift modes
     - ``constraints/``
   * - layout scripts and settings of both levels
     - ``flow/``, with the tools' own commands in ``tools/``
   * - sign-off configuration and the specification's limits
     - ``signoff/``
   * - hand-off views, built by ``make handoff``
     - ``build/handoff/``: LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode
       and GDS of the tile and of the top
   * - specification, interface, integration notes and the field bus pin order
     - ``doc/``
   * - run records, the layout pictures and the sign-off figures
     - ``runs/``, ``runs/signoff.csv``

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - release bars (``signoff run --release``)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, 941 ps
     - +22.9 ps, TNS 0
     - +16.8 ps, TNS 0
   * - hold at FF
     - +9.4 ps
     - +10.3 ps
   * - flat timing of the top with eight tiles
     -
     - +13.5 ps setup at SS, +9.2 ps hold at FF, every accumulator loop +38.5 ps
   * - router and deck violations
     - 0
     - 0
   * - static IR drop
     - 0.20%
     - 2.42% VDD, 2.43% VSS
   * - power at TT, whole workload run (tile idle 54% of it), no window
     - 9.80 mW
     - 215.0 mW with the macros as charged, 28.9 mW without
   * - die area
     - 6,752 um2
     - 91,542 um2
   * - scan shift of every chain
     - 4 chains
     - 33 chains, without error
   * - coverage, lines and branches
     - 100%, 100%
     - 99.3%, 99.0%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20 at a release (19 with the tile bench)
     - 27 of 30, 17 of 20

Every figure through a tile or an SRAM rests on its timing model or on the SRAMs' typical-only
views derated by 10%, and is an estimate.

Open items
==========

- Global routing of the top overflows by 257 tracks against the capacity that the platform's
  layer adjustment of 0.25 leaves, along the bricks' pin edges in the merge gaps. Detailed routing
  ends with no violation and the deck is clean.
- Two mutants survive at the top, because all that they change is what the specification leaves
  free (a field bus output while its valid is low, and tile 1's beats two cycles later with the
  same values). Four more at the top and two at the tile are shown equivalent from the RTL. At a
  release the tile's idle-flag mutant survives too, since the tile testbench that kills it is an
  extra bench, which the release bars leave out.
- The SRAM clock pins are clocked 444 to 471 ps at SS, the latest 11.4 ps after the latest of the
  top's registers.
- The SRAMs have typical views only. The top's drop analysis charges each tile 10 mW, against the
  tile's whole-run average of 9.80 mW. In the workload's deposit window the tile draws 13.16 mW
  (a power run on the 1.0 layouts made after the release, *Power of release 1.0 by window*), so
  the top's drop of 2.42% and 2.43% rests on too small a tile load; release 1.1 closes this.
