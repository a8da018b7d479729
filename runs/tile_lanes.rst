==========================================
Deposit lanes of the tiles in the top
==========================================

Fault
=====

``pmd_top`` gave its ``DEPOSIT_LANES`` to the APB registers but not to its eight ``pmd_tile``
instances, which took the tile's default of 8. A top elaborated at D = 4 read ``LANES`` = 4 while
each tile took one particle every 4 cycles, as at D = 8. The grid and residuals stayed right. Every
laid-out level is at D = 8, and the make flow synthesizes the tile apart with the same ``LANES`` as
the top, so no layout was wrong; a simulation of the top's RTL at D = 4 was.

Mend
====

``eco/tile_lanes.patch`` passes the top's parameter to each tile instance. The RTL stays frozen at
1.1, and the patched copy takes the new patch after the released ones (``scripts/eco.mk`` now lists
the order). ``eco/tile_lanes_bench.patch`` adds the bench's test ``lane_rate``: one brick, 60 cells
of eight particles in cell order, offered every cycle; from the 41st record taken, the records of
the next 1,000 cycles must be 1000·D/32 within one pair, and ``LANES`` must read D.
``tb/pmd_tb_lanes4.sv`` builds the top at four lanes. Runs of 25 December 2026 on the commits named:

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - result
   * - ``make lanes-bench`` (``f8750d4``)
     - patched copy, four lanes: the bench's twelve runs and ``lane_rate``; ``lane_rate`` at eight
     - all pass; 124 records in 1,000 cycles and ``LANES`` 4; 250 and ``LANES`` 8
   * - ``make lanes-bench-unmended`` (``f8750d4``)
     - every patch but the mend
     - four lanes fail on the rate alone (250 records, expected 125 ± 2); eight lanes pass
   * - ``make eco-bench`` (``f8750d4``)
     - patched copy, eight lanes, the twelve runs
     - all pass

Netlists and layouts
====================

At D = 8 synthesis of the patched top with and without the mend gave byte-identical netlists, at
941 ps on the routed tile's views and at 833 ps on T3's. Synthesis warns that the parameter has no
effect on the library cell ``pmd_tile``, which is the tile built apart. All five layouts were
rebuilt from this tree and came out with the GDS and DEF of the release run of 1.4
(``make layouts-unchanged``).

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_top_eco``
     - ``pmd_top_1200``
   * - tiles bound to the cell ``pmd_tile``, no parameters (``scripts/box_binding.py``)
     - synthesized and final netlists
     - synthesized and final netlists
   * - equivalence with the patched RTL, tiles and SRAMs at their pins (24 boxes)
     - synthesized and final: equivalent
     - synthesized and final: equivalent

The binding check failed on a copy with one tile renamed and on one with a parameter on a tile; the
proof failed on a copy of the synthesized netlist with one tile's ``deposit_end`` tied low.

Sign-off
========

Each level was signed off again on 25 December 2026 with ``--record``, on the files of commit
``5d761fd`` (the base's two levels on earlier commits with the same files for them), beside each
other on this machine. Excerpts are in ``excerpts/pmd_tile_1200_signoff_lanes.txt`` and
``excerpts/tops_signoff_lanes.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - release 1.4
   * - ``pmd_tile``
     - SIGNOFF PASS, 27 checks
     - PASS, 27
   * - ``pmd_top`` (1.1)
     - SIGNOFF PASS, 29 checks
     - PASS, 29
   * - ``pmd_top_eco``
     - SIGNOFF PASS, 30 checks
     - PASS, 30
   * - ``pmd_tile_1200`` (T3)
     - SIGNOFF OPEN, 22 passed; open: design, gatesim, power, ir, mutants (``tool:`` rows)
     - PASS, 27
   * - ``pmd_top_1200`` (R9)
     - SIGNOFF OPEN, 28 passed; open: levels, since T3's run is open ("listed at the block's level")
     - PASS, 29

Every figure that the runs printed equals the release run's (setup +29.1 ps and hold +5.6 ps for
``pmd_top_eco``, +12.1 and +8.5 ps for R9, +18.0 and +9.8 ps for T3). T3's run measured no power,
so ``runs/signoff.csv`` keeps the release run's 11.4396 mW for it, which ``--record`` had dropped.

What stays open
===============

- The sign-off's rule for a hardened block, instantiated with no parameter override, and the mend
  that the top's parameter must reach its tiles, cannot both hold. At the grade tile's level, where
  the tile is tested inside the top's bench, the command counts the eight instances as the bench
  overriding the tile's parameters, and its benches on the tile's netlist and on mutated copies of
  the tile, which have no ``DEPOSIT_LANES``, do not build. The five items stand in
  ``signoff/pending`` as ``tool:`` rows with their stand-ins. The base tile is tested in 1.1's
  frozen top and is not touched.
- ``lane_rate`` is not in the designs' run lists, which the sign-off holds to twelve runs; it runs in
  ``make lanes-bench`` and in CI.
- The test checks the rate and registers of one traffic pattern, not the grid. In the simulator the
  seed picks the brick; under Verilator both seeds tried gave brick 0.
