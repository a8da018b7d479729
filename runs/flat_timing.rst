========================================
Flat timing of the top and its tiles
========================================

The final top, R6 (*Closure of the top*), was timed with its eight ``pmd_tile`` instances
flattened in, so that every path inside a tile sees the top's clock tree ahead of the tile's own.
``make flat-timing`` links the routed netlists of both levels, reads the SRAMs' typical Liberty,
the top's SPEF and each tile's SPEF under its instance (``read_spef -path u_tileN``), and the
functional constraints with propagated clocks. Setup is timed at SS and hold at FF, one corner a
session. The check fails on a negative slack in any group, on a group that finds no path, on a
tile without its 1,024 window registers and on a loaded net without parasitics. The run was
``make flat-timing TOP_BUILD=build/r6_top FLAT_BUILD=build/r6_checks/flat``. ``build/r6_top``
holds the same results as the final top build (the netlist, SPEF, ODB, DEF and GDS have the same
sha256).

Inputs
======

.. list-table::
   :header-rows: 1

   * - input
     - file
     - run
     - commit
     - sha256 (first 12)
   * - tile netlist
     - ``pmd_tile`` ``6_final.v``
     - second routed tile, *First routed layouts of the tile*, SIGNOFF PASS in its whole
       sign-off
     - 6ed9cb3
     - 0ab6516eaec6
   * - tile parasitics
     - ``views/pmd_tile_slow.spef``, ``views/pmd_tile_fast.spef``
     - ``make views-tile`` on that layout
     - 6ed9cb3
     - 69002b3d2175, 059fb6448b36
   * - top netlist
     - ``pmd_top`` ``6_final.v``
     - R6
     - RTL of 7c6ef2c, the top's layout scripts of ec700ca
     - f16009fe668c
   * - top parasitics
     - ``pmd_top`` ``6_final.spef``, read at both corners
     - R6
     - ec700ca
     - 0b53f5f197fc
   * - constraints
     - ``constraints/pmd_top.func.sdc``
     -
     - d3693d7
     - f0b4446b2f31

Every path into or out of an SRAM rests on its typical view with the 10% derate, so those
figures are estimates.

Results
=======

The flat run of R6 meets setup at SS and hold at FF in every group.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at FF (ps)
   * - whole chip
     - +13.5
     - +9.2
   * - endpoints in each tile (the same in all eight)
     - +15.9
     - +9.2
   * - the top's own endpoints
     - +13.5
     - +10.0
   * - into a tile, worst of the eight
     - +27.4 (``u_tile2``)
     - +49.1 (``u_tile4``)
   * - out of a tile, worst of the eight
     - +123.0 (``u_tile7``)
     - +43.3 (``u_tile4``)
   * - accumulator loop, each of the eight
     - +38.5
     - +43.6

::

    chip                         13.5   u_brick5.u_macro/rd_out[65] -> u_brick5.u_macro/wd_in[95]
    u_tile0                      15.9   u_tile0/u_weight.weight[19]$_DFFE_PP_/QN -> u_tile0/u_window.g_lane[5].u_lane.product[28]$_DFFE_PP_/D
    FLAT TIMING PASS at SS (setup)
    chip                          9.2   u_tile7/u_queue.issue_fields[78]$_DFFE_PP_/QN -> u_tile7/u_queue.entry[0][98]$_DFFE_PP_/SI
    top                          10.0   u_feeder.rec_data0[757]$_DFFE_PP_/QN -> u_feeder.rec_data1[716]$_DFFE_PP_/SI
    FLAT TIMING PASS at FF (hold)

The worst setup path of the chip is the top's read-modify-write path of brick bank 5, from the
bank's read data through the merge's add to its write data, and it is an estimate. Inside the
tiles the worst is still the weight register to a lane's product register, the same in all eight.
The worst hold paths are scan links, inside each tile's queue and inside the feeder.

Accumulator loop
================

The loop is timed from the window registers of ``pmd_deposit_lane`` to their own data pins,
through the restart select and the 32-bit add. The script also checks that each tile has 1,024
window registers and that the worst path starts and ends in one accumulator.

.. list-table::
   :header-rows: 1

   * - instance
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_tile0``
     - +38.5
     - +43.6
   * - ``u_tile1``
     - +38.5
     - +43.6
   * - ``u_tile2``
     - +38.5
     - +43.6
   * - ``u_tile3``
     - +38.5
     - +43.6
   * - ``u_tile4``
     - +38.5
     - +43.6
   * - ``u_tile5``
     - +38.5
     - +43.6
   * - ``u_tile6``
     - +38.5
     - +43.6
   * - ``u_tile7``
     - +38.5
     - +43.6

In every instance the worst setup path runs from bit 0 to bit 31 of accumulator 3 in lane 4, and
the worst hold path from bit 0 of accumulator 0 in lane 4 to itself. The loop reads the same as
in a session of the tile alone on the same netlist and parasitics (+38.5 ps), because launch and
capture share the whole clock path up to the lane's leaf buffer, and the reconvergence credit
removes its derate.

Hold at FF in R5
================

The flat run of R5 failed hold at FF on five input paths of the particle link, all of them into
the feeder's entry registers::

    top                          -3.3   part_data0[41] -> u_feeder.entry[382]$_DFFE_PP_/D
    fail  chip: -3.3 ps, 5 endpoints
    fail  top: -3.3 ps, 5 endpoints
    FLAT TIMING FAIL at FF (hold), 2 failures

The other four were ``part_data0[41]`` to ``entry[159]`` (-3.2 ps), ``part_data0[42]`` to
``entry[383]`` (-1.8 ps) and ``part_data0[37]`` to ``entry[378]`` and ``entry[155]`` (-1.2 ps).
The sign-off of R5, which times the top with the tile's Liberty view, gave the worst of them
+12.2 ps.

The constraints count every port budget from the register whose clock arrives nearest the mean
arrival of all registers. In the top's own timing these are the top's registers alone. In flat
timing the mean takes in the 31,576 registers of the tiles too, and the register is chosen when
the constraints are read, before the parasitics. In R5 at FF the tiles' registers were clocked
7.7 ps ahead of the top's own (253.5 against 261.2 ps), and the register that flat timing chose
(``u_tile2/u_queue.issue_fields[0]``) 14.3 ps ahead (246.9 ps). Every input budget therefore
started about 14 ps earlier in flat timing, and the input paths with the least hold margin
failed. These arrivals were read, midway between the early and late edge, in a session on the
same inputs as the flat run.

R6 repairs the input paths of the particle link, the readout link and the field bus for hold
against a minimum input delay of -20 ps (``flow/pmd_top/post_cts.tcl``), so that they hold in
either reading. The path from ``part_data0[41]`` now passes two more hold buffers and reads
+25.7 ps flat at FF. In R6 the tiles' registers are clocked 0.8 ps after the top's own at FF
(241.7 against 240.9 ps), and the register that flat timing chose
(``u_tile4/u_charge_velocity.product[1][0]``) is 3.8 ps ahead of the top's mean.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - R5
     - R6
   * - setup, whole chip
     - +15.9
     - +13.5
   * - setup, in each tile
     - +15.9
     - +15.9
   * - setup, top's own
     - +28.2
     - +13.5
   * - setup, into a tile
     - +44.0
     - +27.4
   * - setup, out of a tile
     - +152.8
     - +123.0
   * - setup, accumulator loop
     - +38.5
     - +38.5
   * - hold, whole chip
     - -3.3
     - +9.2
   * - hold, in each tile
     - +9.2
     - +9.2
   * - hold, top's own
     - -3.3
     - +10.0
   * - hold, into a tile
     - +29.2
     - +49.1
   * - hold, out of a tile
     - +45.1
     - +43.3
   * - hold, accumulator loop
     - +43.6
     - +43.6

The R5 figures come from the flat run on the R5 results (top netlist 200ffb2db0e3, parasitics
9d5d4e5a79b7, the tile and constraints as above). The tile's own figures did not move, because
its netlist and parasitics are the same in both runs.

Timing model against flat timing
================================

The hand-off compares the port figures of the top's Liberty view of R6 with flat timing of the
same layout (*Orizaba-PMD integration notes*, Timing model against flat timing). Every input
figure is the same in both, and every output hold figure is within 0.2 ps. The outputs
at SS differ as below, in slack left outside the block with zero delay at its pins.

.. list-table::
   :header-rows: 1

   * - outputs, setup at SS
     - Liberty (ps)
     - flat (ps)
     - Liberty without derate (ps)
   * - particle link
     - +171.9
     - +173.1
     - +207.2
   * - readout link
     - +112.5
     - +113.7
     - +150.7
   * - field bus
     - +124.1
     - +124.9
     - +161.6
   * - APB
     - +8,926.3
     - +8,926.7
     - +8,976.1

The model is at most 1.2 ps pessimistic when the chip derates its clock-to-output arcs by 5%, as
it derates any cell. Without that derate, the outputs read 34 to 37 ps better than flat timing
on the core clock's interfaces and 49 ps better on APB.

Clock figures
=============

Insertion is the mean clock arrival at the registers, midway between the early and late edge,
and skew is the spread between the earliest and the latest register. Memories and clock gates
are left out. The tile figures come from the tile alone, the others from the flat design of R6
(``make clock-figures`` in the hand-off build).

.. list-table::
   :header-rows: 1

   * - corner
     - tile alone, insertion and skew (ps)
     - top's own registers (ps)
     - tiles in the top (ps)
     - insertion by tile instance (ps)
   * - SS
     - 192.4, 7.6
     - 436.8, 37.4
     - 428.6, 12.6
     - 426.2 to 431.1
   * - TT
     - 137.5, 7.3
     - 312.3, 30.1
     - 309.4, 17.5
     - 304.4 to 314.6
   * - FF
     - 107.1, 7.9
     - 240.9, 27.4
     - 241.7, 19.8
     - 235.8 to 247.8

The north tiles (``u_tile0`` to ``u_tile3``) are clocked 3 to 5 ps after the south tiles at SS,
about 9 ps at TT and about 11 ps at FF.

Static drop split
=================

``make ir-split`` read the tile's whole sign-off and the top's whole sign-off of R6, both
SIGNOFF PASS on the same tile GDS, and passes::

    rail    tile (%)   top (%)   sum (%)   limits 0.5, 2.5, 3.0
    VDD        0.200     2.419     2.619
    VSS        0.195     2.430     2.625
    IR SPLIT PASS

Each level is within its share, and each rail is within 3% over both. The top's worst points lie
on ``u_tile7`` (VDD, 16.9 mV) and ``u_tile0`` (VSS, 17.0 mV). The top's drop analysis loads each
of the eight tile instances with the specification's 10 mW, as the script reads back from it,
while the tile's own workload gives 9.80 mW.

Checks seen to fail
===================

These inputs were given to the checks on earlier results, and each check failed as shown.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - scratch SDC with a period of 800 ps and 60 ps of hold uncertainty
     - FAIL at SS with 30 failures (the loop at -102.5 ps and 226 endpoints in each tile) and
       at FF with 18 (the loop at -8.4 ps and 65 endpoints)
   * - tile netlist with the window registers renamed
     - FAIL at both corners: ``loop u_tile0: 0 window registers, not 1024``, and 2,721 loaded
       nets without parasitics, since the tile's SPEF no longer matches
   * - top results missing
     - ``flat timing: .../6_final.v is missing``, exit 1
   * - the tile's sign-off report, and no report of the top, to ``scripts/ir_split.py``
     - ``IR SPLIT FAIL``: no ``ir_drop_pct`` figure (ir check open), top report missing
   * - hand-written reports with a top drop of 2.71% on VDD
     - ``IR SPLIT FAIL`` on the top's 2.5% share and on the 3% rail total

The flat run of R5 failed on real results, as described above.

Not checked
===========

The shift mode was not timed flat, and TT was used for the clock figures only. The tile's SPEF
files come from one extraction rule set, and the top's one SPEF serves both corners. Couplings
are grounded. 168 drivers have no parasitics in R6, and the script holds each to a net without a
load (tie cells aside). Because the reference register of the port budgets is chosen before the
parasitics are read, it is not the register nearest the mean of the timed design. In R6 it lies
3.8 ps ahead of the top's mean at FF, within the 20 ps of extra input hold repair.
