========================================
Flat timing of the top and its tiles
========================================

The top was timed with its eight ``pmd_tile`` instances flattened in, so that every path inside
a tile sees the top's clock tree ahead of the tile's own. ``make flat-timing`` links the routed
netlists of both levels, reads the SRAMs' typical Liberty, the top's SPEF and each tile's SPEF
under its instance (``read_spef -path u_tileN``), and the functional constraints with propagated
clocks. Setup is timed at SS and hold at FF, one corner a session. The check fails on a negative
slack in any group, on a group that finds no path, on a tile without its 1,024 window registers
and on a loaded net without parasitics. ``make clock-figures`` gives the insertion
delay and skew of each level at SS, TT and FF.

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
     - second routed tile, *First routed layouts of the tile*
     - 6ed9cb3
     - 0ab6516eaec6
   * - tile parasitics
     - ``views/pmd_tile_slow.spef``, ``_typical``, ``_fast``
     - ``make views-tile`` on that layout
     - 6ed9cb3
     - 69002b3d2175, 857756aa08e7, 059fb6448b36
   * - top netlist
     - ``pmd_top`` ``6_final.v``
     - routed top, final files of 23 Dec 01:01
     - RTL of 6ff4e7e, synthesized at 00:40, with the top's layout scripts as changed after
       that commit and not yet committed
     - de7bde5f65e9
   * - top parasitics
     - ``pmd_top`` ``6_final.spef``, read at both corners
     - the same
     - the same
     - 1efa451cd4ae
   * - constraints
     - ``constraints/pmd_top.func.sdc``
     -
     - d3693d7
     - f0b4446b2f31

Every path into or out of an SRAM rests on its typical view with the 10% derate, so those
figures are estimates.

Results
=======

The flat run meets setup at SS and hold at FF in every group.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at FF (ps)
   * - whole chip
     - +15.9
     - +8.2
   * - endpoints in each tile (the same in all eight)
     - +15.9
     - +9.2
   * - the top's own endpoints
     - +22.0
     - +8.2
   * - into a tile, worst of the eight
     - +59.8
     - +57.7
   * - out of a tile, worst of the eight
     - +126.1
     - +45.0
   * - accumulator loop, each of the eight
     - +38.5
     - +43.6

::

    chip                         15.9   u_tile4/u_weight.weight[19]$_DFFE_PP_/QN -> u_tile4/u_window.g_lane[5].u_lane.product[28]$_DFFE_PP_/D
    top                          22.0   u_readout.rd_data[119]$_DFFE_PP_/QN -> rd_data[119]
    FLAT TIMING PASS at SS (setup)
    FLAT TIMING PASS at FF (hold)

The worst setup path of the chip lies inside the tiles, from the weight register to the product
register of a lane, and reads the same in all eight. The top's worst is the readout's output
register to its port. The worst hold path is the top's, the scan link between two ``ghost_rest``
registers of ``u_merge0``.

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
     - worst setup path
   * - ``u_tile0``
     - +38.5
     - +43.6
     - lane 4, accumulator 3, bit 0 to bit 31
   * - ``u_tile1``
     - +38.5
     - +43.6
     - the same
   * - ``u_tile2``
     - +38.5
     - +43.6
     - the same
   * - ``u_tile3``
     - +38.5
     - +43.6
     - the same
   * - ``u_tile4``
     - +38.5
     - +43.6
     - the same
   * - ``u_tile5``
     - +38.5
     - +43.6
     - the same
   * - ``u_tile6``
     - +38.5
     - +43.6
     - the same
   * - ``u_tile7``
     - +38.5
     - +43.6
     - the same

The loop reads the same in every instance and in a session of the tile alone (+38.5 ps),
because launch and capture share the whole clock path up to the lane's leaf buffer, and the
reconvergence credit removes its derate.

Before and after
================

The routed top of 00:18 failed setup at one endpoint, the enable of the field bus clock gate
``u_field_bus.u_west_south_gate.u_icg``, reached from ``fb_in_valid`` (-36.0 ps). The gate sat
near the root of the tree and was clocked at 235 ps, while the port's 424 ps budget counts from
the late arrival of the reference register (449 ps). The field bus may not gain a stage, so the
west stage now takes every cycle without a clock gate (6ff4e7e), and ``fb_in_valid`` reaches
only registers. The top was synthesized and routed again from that RTL.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - routed, 00:18
     - routed, 01:01
   * - setup, whole chip
     - -36.0
     - +15.9
   * - setup, in each tile
     - +15.9
     - +15.9
   * - setup, top's own
     - -36.0
     - +22.0
   * - setup, into a tile
     - +43.9
     - +59.8
   * - setup, out of a tile
     - +111.6
     - +126.1
   * - setup, accumulator loop
     - +38.5
     - +38.5
   * - hold, whole chip
     - +8.0
     - +8.2
   * - hold, in each tile
     - +9.2
     - +9.2
   * - hold, accumulator loop
     - +43.6
     - +43.6

The tile's own figures did not move, because the tile's netlist and parasitics are the same in
both runs.

Clock figures
=============

Insertion is the mean clock arrival at the registers, midway between the early and late edge,
and skew is the spread between the earliest and the latest register. Memories and clock gates
are left out. The tile figures come from the tile alone, the others from the flat design.

.. list-table::
   :header-rows: 1

   * - corner
     - tile alone, insertion and skew (ps)
     - top's own registers (ps)
     - tiles in the top (ps)
     - insertion by tile instance (ps)
   * - SS
     - 192.4, 7.6
     - 427.1, 69.1
     - 414.4, 12.0
     - 411.9 to 416.3
   * - TT
     - 137.5, 7.3
     - 307.1, 43.1
     - 301.0, 11.2
     - 298.8 to 302.7
   * - FF
     - 107.1, 7.9
     - 238.1, 31.7
     - 236.5, 11.3
     - 234.6 to 238.0

The tiles' registers are clocked 12.7 ps ahead of the mean of the top's own registers at SS,
6.1 ps at TT and 1.6 ps at FF. In the routed top of 00:18 the two means lay within 0.4 ps at
every corner. The top's own skew grew from 58.9 to 69.1 ps at SS.

Static drop split
=================

The split was read from the tile's whole sign-off of 00:40 and the top's whole sign-off of
01:09, which ran on the same routed top. ``make ir-split`` did not give a verdict. It stops with
a ``TypeError``, because the figures of a check in ``report.json`` are objects that hold a value,
not plain numbers. With that read corrected in a scratch copy, it also fails on the tiles' loads,
since the top's ``power/instances.tsv`` gives power in columns named ``internal_w`` to
``total_w`` and lists 0 W for every tile instance. The figures below come from the ir items of
the two reports.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (%)
     - top (%)
     - sum (%)
   * - VDD
     - 0.200
     - 2.417
     - 2.617
   * - VSS
     - 0.195
     - 2.428
     - 2.623

Each level is within its share (0.5% for the tile, 2.5% for the top), and each rail is within
3% over both. The top's worst points lie on ``u_tile7`` (VDD, 16.9 mV) and ``u_tile0`` (VSS,
17.0 mV). The top loads each tile with the specification's 10 mW (``power.macro_mw``), while
the tile's own workload gives 9.80 mW. Whether that load reached every tile instance was not
checked, because the power table shows none.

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

Not checked
===========

The shift mode was not timed flat, and TT was used for the clock figures only. The tile's three
SPEF files come from one extraction rule set, and the top's one SPEF serves both corners.
Couplings are grounded. 168 drivers have no parasitics. The script holds each to a net without
a load (tie cells aside). The 4 to 6 ps of hold that flat timing has cost inside other blocks did
not appear: the worst hold in a tile was +9.2 ps flat and +8.9 ps alone in the same tool.
