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
     - routed top, final files of 23 Dec 00:18
     - placement of d3693d7 (run P8 of *Placement of the top*); the top's clock tree and
       routing scripts were not yet committed
     - 0338d0dca270
   * - top parasitics
     - ``pmd_top`` ``6_final.spef``, read at both corners
     - the same
     - the same
     - 081caea24007
   * - constraints
     - ``constraints/pmd_top.func.sdc``
     -
     - d3693d7
     - f0b4446b2f31

Every path into or out of an SRAM rests on its typical view with the 10% derate, so those
figures are estimates.

Results
=======

The flat run fails setup at SS at one endpoint of the top and passes everything else.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at FF (ps)
   * - whole chip
     - -36.0
     - +8.0
   * - endpoints in each tile (the same in all eight)
     - +15.9
     - +9.2
   * - the top's own endpoints
     - -36.0
     - +8.0
   * - into a tile, worst of the eight
     - +43.9
     - +53.7
   * - out of a tile, worst of the eight
     - +111.6
     - +57.9
   * - accumulator loop, each of the eight
     - +38.5
     - +43.6

::

    fail  chip: -36.0 ps, 1 endpoints
    fail  top: -36.0 ps, 1 endpoints
    FLAT TIMING FAIL at SS (setup), 2 failures
    FLAT TIMING PASS at FF (hold)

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
reconvergence credit removes its derate::

    449.67  449.67   clock network delay (propagated)
     94.57  544.24 v u_tile0/u_window.g_lane[4].u_lane.window[3][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     48.64  618.03 ^ u_tile0/u_window.g_lane[4].u_lane._2525_/Y (AND4x1_ASAP7_75t_L)
      0.03 1284.92 ^ u_tile0/u_window.g_lane[4].u_lane.window[3][31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     54.40 1352.57   clock reconvergence pessimism
                38.52   slack (MET)

The field bus gate
==================

The one failing endpoint is the enable of the field bus clock gate
``u_field_bus.u_west_south_gate.u_icg``, reached from ``fb_in_valid``. The port's 424 ps budget
counts from the late clock arrival of the reference register (449 ps), while the gate sits near
the root of the tree and is clocked at 235 ps. The routed input then passes ten buffers on its
way to the gate::

    424.00  872.63 v input external delay
     33.44 1134.11 v rebuffer174360/Y (BUFx6f_ASAP7_75t_L)
                   1134.61   data arrival time
    235.10 1176.10   clock network delay (propagated)
                    -36.02   slack (VIOLATED)

An earlier routing of the same placement, whose final files of 00:15 were replaced before their
hashes were kept, met this path with +25.8 ps. The field bus may not gain a stage, so the fix
lies in the gate's clock arrival or its distance from the west pins, both in the top's layout.

Before and after
================

The placed top was timed first, on wire estimates from placement and with ideal clocks, since
it had no clock tree yet (``make flat-timing FLAT_STAGE=placed``).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - placed, estimate
     - routed, 00:15
     - routed, 00:18
   * - setup, whole chip
     - -50.1
     - +15.9
     - -36.0
   * - setup, in each tile
     - -23.3
     - +15.9
     - +15.9
   * - setup, top's own
     - -50.1
     - +25.8
     - -36.0
   * - setup, into a tile
     - -23.3
     - +40.7
     - +43.9
   * - setup, accumulator loop
     - +52.0
     - +38.5
     - +38.5
   * - hold, whole chip
     - +6.7
     - +6.9
     - +8.0
   * - hold, in each tile
     - +16.6
     - +9.2
     - +9.2
   * - hold, accumulator loop
     - +47.1
     - +43.6
     - +43.6

At placement the worst paths were those of ``u_grid_sequencer.sequencer_active``, as in
*Placement of the top*, and one of them ended in ``u_tile3`` through its ``flush_ready`` input.
Both routed layouts meet them. The loop lost 13.5 ps to the propagated clock and its derates.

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
     - 410.5, 58.9
     - 410.8, 15.6
     - 407.2 to 415.2
   * - TT
     - 137.5, 7.3
     - 294.9, 43.1
     - 294.9, 12.6
     - 292.7 to 298.0
   * - FF
     - 107.1, 7.9
     - 229.4, 35.7
     - 229.8, 12.0
     - 228.2 to 232.3

The top's tree meets the tiles' registers within 0.4 ps of its own mean at every corner.

Checks seen to fail
===================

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
Couplings are grounded. 152 drivers have no parasitics. The script holds each to a net without
a load, and each is an unused ``CON`` output of an adder. The 4 to 6 ps of hold that flat timing has cost inside other blocks did not appear: the
worst hold in a tile was +9.2 ps flat and +8.9 ps alone in the same tool.

The split of the static drop was not checked. The tile's sign-off has no drop figure while its
workload fails, and the top has no sign-off report yet. The top's per-instance power, which
sign-off writes to ``power/instances.tsv`` beside its report, was therefore not read, and no
tile's load in it was checked.
