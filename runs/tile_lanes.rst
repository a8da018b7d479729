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

First mend: a parameter on each tile instance
=============================================

The first ``eco/tile_lanes.patch`` (commits ``9e32b5c`` to ``1237591``) passed the top's parameter
to each tile instance. The RTL stays frozen at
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

Netlists and layouts after the first mend
-----------------------------------------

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

Sign-off after the first mend
-----------------------------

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

Why the first mend was wrong
----------------------------

The record of the first mend said that the sign-off's rule for a hardened block, instantiated with
no parameter override, and the mend "cannot both hold", and listed the five failing items as
``tool:`` rows. That was wrong: the lane count can reach the tile without an override on the
instance, and the command applied its documented rules (``signoff help levels``, ``signoff help
function``) to a design that broke them. The items were the design's misses, not the command's.
The grade was not signed off on the commits of the first mend.

Second mend: one package for the lane count
===========================================

``eco/tile_lanes.patch`` (commit ``e41c04b``) now adds ``rtl/pmd_lanes_pkg.sv`` to the patched
sources: ``DEPOSIT_LANES`` is 8, or ``PMD_DEPOSIT_LANES`` where the build defines it. ``pmd_tile``
and ``pmd_top`` both take it as a local parameter, so the tiles and the top cannot be built with
different counts, and the top's eight tile instances carry no parameter. The package heads the file
lists of ``pmd_top_eco``, ``pmd_tile_1200`` and ``pmd_top_1200``. Synthesis, the equivalence
reference and the simulator take the lane count of the patched sources as that define (the make
variable ``LANES`` still sets it); 1.1's frozen sources keep their parameter. The four-lane
wrapper ``tb/pmd_tb_lanes4.sv`` no longer reaches into the dut: the build defines
``PMD_DEPOSIT_LANES`` as 4. ``make lanes-bench-unmended`` applies every patch but the mend and
builds its top at four lanes by the top's parameter, as a four-lane top was built before the mend.

Runs of 25 December 2026 on commit ``e41c04b`` and its tools commit ``8de3682``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/pmd_tile_1200.toml --only design`` (before the other runs)
     - PASS, 14 of 14 (``bench/parameters`` among them); also 14 of 14 for ``pmd_top_eco`` and
       ``pmd_top_1200``
   * - ``make lanes-bench``
     - the bench's twelve runs and ``lane_rate`` pass at four lanes; ``lane_rate``: 124 records in
       1,000 cycles, ``LANES`` 4; at eight lanes 250 and ``LANES`` 8
   * - ``make lanes-bench-unmended``
     - four lanes fail on the rate alone (250 records, expected 125 ± 2, ``LANES`` 4); eight lanes
       pass
   * - its verdict's conditions, run in a shell on bad inputs
     - "missed" on the mended four-lane log (a passing run) and on a copy of the unmended log with
       ``LANES`` 8
   * - synthesis of the grade tile at four lanes (``make synth-tile`` with the grade's design,
       ``LANES=4`` and the define, into a scratch folder)
     - 22,022 cells and 3,837 registers, lanes 0 to 3 only, against 25,750 and 3,947 at eight
   * - synthesis of all five levels at eight lanes (every stamp changed with the tools commit)
     - every netlist byte-identical to the one built from the first mend's files, whose layouts
       are the release run of 1.4's
   * - the five layouts rebuilt, ``make layouts-unchanged``
     - 10 of 10 GDS and DEF equal to the release run of 1.4's; no ECO or new run needed, and no
       script or patch of a layout went out of use
   * - ``make equivalence-eco``, ``make equivalence-top-1200``
     - the synthesized and final netlists of ``pmd_top_eco`` and R9 equivalent to the patched
       sources, tiles and SRAMs compared at their pins; ``u_tile0`` to ``u_tile7`` bound to
       ``pmd_tile`` without parameters in all four netlists

Sign-off after the second mend
------------------------------

The grade's two levels and the ECO's top were signed off again on 25 December 2026, beside each
other on this machine. T3 and ``pmd_top_eco`` ran with ``--record`` on the files of ``e41c04b``;
T3 printed "nothing fails under the pending row" for each of its five ``tool:`` rows, which
``743cd2c`` removed, and ran again without them on that commit, where its record check compared
its figures with ``runs/signoff.csv`` and passed. R9 ran with ``--record`` on ``743cd2c``. The base
tile and 1.1's top were not run again: their files, netlists and layouts are unchanged. Excerpts
are in ``excerpts/signoff_lane_package.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - release 1.4
   * - ``pmd_tile_1200`` (T3)
     - SIGNOFF PASS, 27 checks; 28 without the rows and without ``--record``
     - PASS, 27
   * - ``pmd_top_1200`` (R9)
     - SIGNOFF PASS, 29 checks; levels reads T3's PASS
     - PASS, 29
   * - ``pmd_top_eco``
     - SIGNOFF PASS, 30 checks
     - PASS, 30

Under the release bars (``make release-level-LEVEL``, ``--release``) on ``743cd2c`` the three
levels passed as in the release run of 1.4: T3 SIGNOFF PASS with 28 checks, R9 with 30 and
``pmd_top_eco`` with 31.

A rehearsal of CI from a clean clone of ``743cd2c`` with an empty home folder passed its 18 steps,
``make lanes-bench`` and ``make lanes-bench-unmended`` among them, in 20 minutes.

Every figure that the runs wrote equals the release run's, and ``runs/signoff.csv`` did not change:
setup +18.0 ps, hold +9.8 ps and 11.44 mW for T3, whose mutants are caught 29 of 30 and 17 of 20;
+12.1 and +8.5 ps for R9; +29.1 and +5.6 ps for ``pmd_top_eco``.

What stays open
===============

- ``lane_rate`` is not in the designs' run lists, which the sign-off holds to twelve runs; it runs in
  ``make lanes-bench`` and in CI.
- The test checks the rate and registers of one traffic pattern, not the grid. In the simulator the
  seed picks the brick; under Verilator both seeds tried gave brick 0.
- A four-lane layout was not built; the four-lane synthesis above is the only four-lane netlist.
