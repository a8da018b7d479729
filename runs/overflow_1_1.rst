=====================================
Global-route overflow of release 1.1
=====================================

Release 1.1's top overflows by 402 tracks in global routing, against 257 in release 1.0. Both
figures are the final congestion report of the flow's first global route (step 5_1), counted
against the capacity that the platform's layer adjustment of 0.25 leaves on M2 to M7. The
detailed router works from the route that follows the flow's repair in the same step (289 tracks
in 1.1, 204 in 1.0), and it ends without a violation in both releases.

The overflow has two parts. About 130 to 200 tracks lie on M6 over the inner brick banks
(``u_brick5``, ``u_brick6``) and in the merge gap between ``u_brick1`` and ``u_brick5``, where the
bank read data runs to the gathers over the SRAMs. This part is in every unfenced layout of both
releases that was routed here. The rest of 1.1's overflow, 211 tracks, lies in the south channel,
the south row's port channels and on M7 over the south tiles, on M2 to M5 and M7, where 1.0 had
16. That part comes from where the global placer put the readout's brick sums and the feeder's
south tile links in this one placement, and it is not seen in three other placements of the same
netlist.

Sources
=======

.. list-table::
   :header-rows: 1

   * - name
     - database and command
   * - 1.1
     - the release run of ``b4be48e`` (``build/pmd_top/flow``), its ``5_1_grt.log``. The route
       of the first global route was rebuilt from that run's ``4_cts.odb`` by the flow's 5_1 step
       with ``SKIP_INCREMENTAL_REPAIR=1`` in a copy of its results, which gives the same 402
       tracks layer by layer. ``5_1_grt.odb`` of the release holds the route after the repair.
   * - 1.0
     - release 1.0 (``46d85ad``) rebuilt in a clean clone with ``make route-top THREADS=3``. It
       reproduces R6 (55,340 cells, 257 tracks). Its first
       route was rebuilt as for 1.1.
   * - seeds 2 to 4
     - the top built again from the release's synthesized netlist and tile views, with the three
       flow stages as ``make`` runs them, 4 threads and ``GLOBAL_PLACEMENT_ARGS="-random_seed N"``,
       then the 5_1 step with ``SKIP_INCREMENTAL_REPAIR=1``. The default seed (1) of this
       sequence gives 402 tracks again.

Every breakdown below comes from ``scripts/congestion_nets.tcl``, run in the router on the
database named (``CONGESTION_ODB=DB CONGESTION_OUT=FILE`` and the project's ``layout_script``),
and ``python3 scripts/congestion_map.py FILE``. The first reads the gcell grid that the global
route leaves in the database (capacity and usage by layer), whose excess adds up to the router's
own figure on each layer, and lists the nets whose route guides cover an overflowed gcell on its
layer. The second names the region of each gcell and the units of each net, walking through the
top's own buffers and inverters to the cells that a signal joins.

The router's lines, 1.1 and 1.0::

    [INFO GRT-0019] Found 940 clock nets.
    [INFO GRT-9010] 393 gcell edges exceed the adjusted capacity by 402 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (61.6, 126.5) (63.8, 128.8) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.
    [INFO GRT-9010] 282 gcell edges exceed the adjusted capacity by 289 tracks; all have free tracks.

    [INFO GRT-0019] Found 544 clock nets.
    [INFO GRT-9010] 257 gcell edges exceed the adjusted capacity by 257 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (58.1, 116.3) (60.4, 118.6) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-9010] 203 gcell edges exceed the adjusted capacity by 204 tracks; all have free tracks.

Overflow by layer
=================

Tracks over the adjusted capacity after the first global route:

.. list-table::
   :header-rows: 1

   * - layer
     - 1.0
     - 1.1
     - 1.1, seed 2
     - 1.1, seed 3
     - 1.1, seed 4
   * - M2
     - 2
     - 28
     - 3
     - 1
     - 4
   * - M3
     - 2
     - 51
     - 2
     - 2
     - 3
   * - M4
     - 12
     - 61
     - 10
     - 2
     - 4
   * - M5
     - 1
     - 13
     - 1
     - 1
     - 0
   * - M6
     - 230
     - 199
     - 145
     - 170
     - 138
   * - M7
     - 10
     - 50
     - 11
     - 12
     - 13
   * - total
     - 257
     - 402
     - 172
     - 188
     - 162
   * - clock nets
     - 544
     - 940
     - 637
     - 678
     - 613
   * - setup after the clock tree's repair (ps)
     - -42.1
     - +1.8
     - +4.8
     - +5.7
     - +7.3

Release 1.0 at seeds 2, 3 and 4 gives 227, 187 and 245 tracks (M6 217, 165 and 223). The setup
figure is the flow's own after the clock tree, before the repair at global route that closes it
(1.0 was signed off at +16.8 ps).

Overflow by region
==================

.. list-table::
   :header-rows: 1

   * - region
     - 1.0
     - 1.1
     - 1.1, seed 4
   * - M6 over ``u_brick5`` and ``u_brick6`` and the merge gap ``u_brick1|u_brick5``
     - 194
     - 153
     - 132
   * - rest of the bank band
     - 35
     - 28
     - 5
   * - south channel at the junction with the port channel ``u_tile4|u_tile5``
     - 0
     - 85
     - 0
   * - port channel ``u_tile6|u_tile7`` (M3 23, M5 9, M7 9)
     - 0
     - 41
     - 1
   * - elsewhere in the south channel and the south port channels, and on M7 over the south
       tiles
     - 16
     - 85
     - 18
   * - north channel and north tiles
     - 12
     - 10
     - 6
   * - total
     - 257
     - 402
     - 162

After the flow's repair, 1.1's route keeps the same places (78 tracks at the junction of the south
channel with the port channel ``u_tile4|u_tile5``, 20 in the port channel ``u_tile6|u_tile7``).
Power straps take 44 tracks of the junction's overflowed gcells and 51 of the port channel's,
which the router counts as blocked.

Nets on the overflowed gcells
=============================

A crossing is a net whose guide covers an overflowed gcell on that gcell's layer:

.. list-table::
   :header-rows: 1

   * - unit class (driver to sinks)
     - 1.0
     - 1.1
     - 1.1, seed 4
   * - bank read data (``u_brickN`` to merges and a gather)
     - 1,016
     - 946
     - 575
   * - merges' nets
     - 394
     - 208
     - 241
   * - previous banks' data and addresses
     - 142
     - 142
     - 123
   * - readout's own nets (``u_readout`` to ``u_readout``)
     - 25
     - 378
     - 19
   * - readout's other nets
     - 1
     - 42
     - 27
   * - feeder's own nets (``u_feeder`` to ``u_feeder``)
     - 62
     - 327
     - 2
   * - feeder tile links (``u_feeder`` to ``u_tileN``)
     - 41
     - 349
     - 36
   * - feeder's other nets
     - 3
     - 24
     - 0
   * - tile flushes (``u_tileN`` to merges)
     - 42
     - 169
     - 60
   * - clock nets (1.1: readout's gates 103, ``clk`` 37, feeder's gates 23)
     - 10
     - 170
     - 15
   * - scan enable and scan chains
     - 14
     - 87
     - 9
   * - field bus
     - 8
     - 92
     - 11
   * - other
     - 58
     - 183
     - 33
   * - crossings, nets
     - 1,816 by 994
     - 3,117 by 1,696
     - 1,151 by 691

At the junction of the south channel with the port channel ``u_tile4|u_tile5`` (85 tracks, 689
crossings) the readout's own nets are 38% of the crossings, the feeder's own nets 22%, the
readout's gated clocks 13%, the clock tree of ``clk`` and the scan enable 4% each. In the port
channel ``u_tile6|u_tile7`` the feeder's links to ``u_tile6`` and ``u_tile7`` are 35% and its own
nets 21%. Over ``u_brick5`` and ``u_brick6`` the bank read data is 62 to 65% in 1.1, as in 1.0.

Cause of the rise
=================

The flow settings of the top did not change between the releases. The change is the clock gating of
1.1, which removed the hold selects of the readout's brick sums, maxima and word queue and of the
feeder's tile links, and put those registers and the feeder's issue records behind clock gates. In
the release's placement 642 of the readout's cells, among them 160 of the 256 low brick-sum flops,
stand west of x = 69.6 um in the south, 402 of them within the port channel ``u_tile4|u_tile5`` and
at its junction with the south channel (none in 1.0), and 690 of the feeder's link flops for the
south tiles stand in the two south port channels (504 in 1.0). Their wires back to the readout in
the centre and down from the feeder meet at that junction on M2 to M4, with the readout's gated
clock trees. With each gate's registers spread that far, the tree builder made 940 clock nets (544
in 1.0). The same happened at the ends of the band in R4, before the readout's density was set
(*Closure of the top*).

It is a draw of the placer, not a trend of the netlist. Seeds 2, 3 and 4 place at most one readout
cell west of x = 69.6 um, put 512 to 611 link flops in the port channels, make 613 to 678 clock
nets, and overflow by 162 to 188 tracks, against 187 to 257 for 1.0 at seeds 1 to 4. At those seeds
the south channel, the south port channels and the south tiles carry 8 to 19 tracks. The readout's
place alone does not decide it, since 1.0 at seed 3 put 1,322 readout cells in the south channel above
``u_tile4``, west of the port channel and only 9 within it, and overflowed by 187 tracks. Why seed
1 draws the brick sums west was not found. The brick sums' decoded enables, which drove their hold
selects in 1.0, end at the gates in 1.1, which may leave the registers freer to move.

Fences tried
============

Four trials fenced the readout on the release's netlist (seed 1). All were rejected:

.. list-table::
   :header-rows: 1

   * - readout fence
     - overflow (tracks)
     - setup after the clock tree (ps)
   * - whole readout in the centre gap, the south middle channel and the south channel between
       the gathers
     - 407 (M6 344)
     - -151.0
   * - whole readout in the centre gap and the south middle channel
     - 1,653
     - -168.7
   * - whole readout in the centre gap, the south middle channel and the south channel east of
       ``u_tile4|u_tile5``
     - 2,040
     - -216.2
   * - brick sums, maxima and their gates in the south middle channel
     - 1,657
     - -353.6

The first cleared the south (M3 3, M5 0, M7 2) but drove the merges out of the south channel
between the gathers, and their wires doubled the M6 overflow over ``u_brick5`` and ``u_brick6``.
The others lengthened the wiring by 4 to 24%.

Proposal for the next base layout
=================================

Draw the top's global placement at seeds 1 to 4 and keep the draw with the least overflow after
the first global route, provided the flow still closes timing on it and sign-off passes
(``GLOBAL_PLACEMENT_ARGS = -random_seed N`` in the top's settings, with the reason beside it).
Each draw is read with the two scripts, and a draw whose south channel, south port channels and
south tiles carry more than about 20 tracks is rejected. On the
release's netlist that is seed 4. Its full global-route step gives 162 tracks at the first route
and 158 after the repair, with the repair ending at +15.7 ps setup and +11.4 ps hold (the release
+17.0 and +11.7 ps), and detailed routing ends without a violation::

    [INFO GRT-9010] 161 gcell edges exceed the adjusted capacity by 162 tracks; all have free tracks.
    [INFO GRT-9010] 158 gcell edges exceed the adjusted capacity by 158 tracks; all have free tracks.

The figure expected for the next base is 160 to 190 tracks, nearly all on M6 over ``u_brick5``
and ``u_brick6`` and in the merge gap ``u_brick1|u_brick5``. It rests on seeds 2 to 4 of 1.1's
netlist (162, 172, 188) and on the band's part, which has stayed between 130 and 200 tracks in
every unfenced layout routed here. A netlist that changes redraws the placement, so the seeds must
be drawn again on it. The band's part is left as in 1.0. Only a change of the read data's
path (the gathers' place or the inner banks' pin edges) would lower it, and none was tried.

.. image:: ../doc/images/pmd_top_congestion_1_1.png
   :width: 500

*Overflowed gcells after the first global route of 1.0 (left), 1.1 (middle) and 1.1 at seed 4
(right), by layer (M2 yellow, M3 green, M4 orange, M5 cyan, M6 red, M7 magenta). Tiles are blue,
SRAMs grey, north at the top.*

Not checked
===========

- None of the seed layouts went through sign-off, the flat timing, the drop analysis or the
  project's checks. Seed 4's timing figures are the flow's own at repair, not sign-off's.
- 1.0 at seeds 2 to 4 and the fence trials were not routed past the first global route.
- A crossing counts a net whose guide covers the gcell, also where it only drops a via there, so
  the crossings overstate each class somewhat. The strap tracks are the straps' width over the
  layer's pitch.
- Why seed 1 placed the brick sums west, and whether the hold selects of 1.0 held them, were not
  shown.
- The readout's and feeder's registers on the hot gcells were counted by placement, not by net,
  below the unit level.
