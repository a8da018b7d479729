=====================
Closure of the top
=====================

R3 (*First routed layouts of the top*) failed its whole sign-off on the clock slew at the SRAM
clock pins, the port skew of four readout registers, the equivalence and RTL comparison of the 32
tile ``scan_in`` pins, and the levels check, and its global routing overflowed by 441 tracks. The
runs below took each class to its cause. Every top run starts from synthesis of the RTL named and
goes to GDS with the committed scripts, except the density and layer trials, which changed one
setting of the committed flow from R4's netlist. Figures through a tile or an SRAM rest on its
timing model or on a typical view derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - overflow (tracks)
     - setup at SS (ps)
     - hold at FF (ps)
     - clock slew at TT (ps)
     - port skew at SS (ps)
   * - R3
     - RTL of 6ff4e7e, flow of c1af10a
     - 441
     - +26.3
     - +7.3
     - 97.0
     - 51.0
   * - R4a
     - gather RTL still in progress, new clocking and stitching (51a18ac)
     - 1,149
     - +16.1
     - +10.2
     - 31.0
     - 20.4
   * - R4
     - gather RTL and fences (7c6ef2c), density 0.45
     - 374
     - +43.2 (flow)
     - +9.2 (flow)
     - \-
     - \-
   * - density 0.56, trial
     - R4's netlist
     - 356
     - \-
     - \-
     - \-
     - \-
   * - signals on M8, trial
     - R4's netlist, density 0.45
     - 282
     - \-
     - \-
     - \-
     - \-
   * - R5
     - density 0.52 (d6a5e5c)
     - 235
     - +31.7 (flow)
     - +9.4 (flow)
     - see below
     - see below

Figures marked "flow" come from the flow's final report, the others from sign-off's timing and
clock checks. Overflow is counted against the capacity that the platform's layer adjustment of
0.25 leaves, on M2 to M7, after the flow's last global route. Detailed routing ended without a
violation in every run.

SRAM clock pins
===============

R3 joined each SRAM clock pin to the nearest leaf of the register tree after the tree was built,
up to 31 um away, and that leaf's edges slowed to 97 ps at TT. Each SRAM clock pin now gets a leaf
buffer of its own, of the same cell as the nearest leaf, placed beside the pin and fed from the
net that feeds that leaf, so that the SRAM is clocked at the level of the leaf's flops::

    [INFO FLW-0942] u_prev3.u_macro on clk_sram_leaf_11 beside its pin, fed from clknet_6_37__f_clk
      as is clknet_leaf_253_clk, 34.3 um away

In R4a the largest clock-pin slew at TT fell from 97.0 to 31.0 ps (0 of 8,530 pins over 60), and
the clock skew of the top's registers from 68.6 to 31.2 ps. The clock figures of R4a put the 16
SRAM clock pins at 435.4 to 447.2 ps at SS, against 413.7 to 444.5 ps for the top's registers, so
the latest SRAM is clocked 2.7 ps after the latest register (1.3 ps at FF). The register tree's own
spread is 30.8 ps. A trial at a placement density of 0.60 stopped in this script ("no leaf of clk
for u_brick0.u_macro"), because no leaf of that tree is reached from the SRAM's net through
buffers alone. That tree was not looked at further.

Port skew
=========

After the tree, every register on a port path that is clocked more than 25 ps from the mean
arrival is moved to the nearest leaf within 25 um whose flops are clocked within 10 ps of it. In
R4a, R4, R5 and R6 the tree already held all 1,127 port registers within 25 ps, so none moved. The
largest port skew at SS fell from 51.0 ps (``u_readout.rd_data[91]``) to 20.4 ps in R4a, with 0 of
1,128 port registers over the 47.05 ps that sign-off allows.

Scan stitching and equivalence
==============================

Each core chain now runs from its ``scan_in`` port through the tile's own chain and then through
its share of the top's flops to ``scan_out``. The tile pins keep the drivers of the RTL, and only the
top's ``scan_out`` ports are rewired, which ``[[inserted]]`` covers. With ``files.synth`` left at
the synthesized netlist, equivalence passed in R4a, and both pending rows on the tile ``scan_in``
pins were dropped. The scan shift simulation of the placed R4a top took 1,243 bits through each of
the 33 chains without error.

Read data gather
================

R3's overflow report and congestion map put the bricks' ``rd_out`` wires and the readout's nets on
most overflowed edges, and are the reason for the RTL change of 7c6ef2c. The readout took all
eight brick words and all eight previous-charge words, 1,280 wires, and selected them at one
point. In each step exactly four banks read, so two ``pmd_read_gather`` instances now register a
256-bit word each (own word, Jz, Jy and Jx slices, rho_prev) beside their half of the band, and the
readout ORs the two. Grid words leave as many cycles after their read as before. The residual
pipeline and the previous-bank copy are one cycle later, as the specification now gives.

R4a had the gather but not its fence, and the placer drew both gathers to the readout, so that the
bank wires still ran to the centre (1,149 tracks). From R4 on each gather is fenced in the gap
between its inner brick and the previous banks beside the centre gap.

.. image:: images/pmd_top_r4_units.png
   :width: 260

*R4, cells by unit (readout red, gathers green, feeder blue, merges cyan, field bus yellow) and the
overflowed gcells in white.*

Placement density
=================

In R4 a third of the readout's cells stood at the two ends of the band (1,606 west of x = 50 um and
1,548 east of x = 215 um, among them the word queue and the residual pipeline), and their wires
back to the centre overflowed where the south channel meets the outer vertical channels::

    (200, 120) 81 tracks: u_readout 145 nets, u_merge7 55, u_feeder 16

The readout's 1,380 um2 of cells must stay in the centre gap, the south middle channel and the
channel between the gathers, about 2,670 um2 together, which needs a density of 0.52. At 0.52 (R5)
the readout stays in the centre and the overflow fell to 235 tracks. A trial at 0.56 gave 356, with
the readout spread west again at (40, 120), so the result also depends on where the placer puts
the readout, which no setting holds.

.. image:: images/pmd_top_r5_units.png
   :width: 260

*R5, as above.*

The remaining overflow lies along the bricks' pin edges in the merge gaps, where each brick's 128
read data bits go to its merge, to the write data select and to the gather::

    (80, 140) 52 tracks, (80, 160) 35, (160, 140) 30, (40, 140) 19

Routing signals on M8 as well, where the mesh leaves a third of the layer, gave 282 tracks from
R4's netlist at 0.45, and was not kept.

R5's whole sign-off and R6
==========================

R5's whole run failed on two items. The electrical check found the scan_en trunks' inputs at
521 ps at SS against 320, because the net from the port to the seven trunks, about 600 um of wire,
had been kept from repair with the rest of the tree::

    fail slew/func/SS: 7 pins over; worst scan_en_trunk_6/A 0.5213 ns (at most 0.32)

The RTL check passed every register, so the pending row on the two undecided ``brick_max``
registers was dropped. Flat timing of R5 failed hold at FF by 3.3 ps on five ``part_data`` inputs
(``part_data0[41] -> u_feeder.entry[382]``): it counts the port budgets from a mean arrival that
takes in the tiles' registers, which at FF is about 20 ps earlier than the mean of the top's own.

The 20 ps of extra repair was set before the gap was measured. Measured afterwards
(*Flat timing of the top and its tiles*), the register that flat timing chose as its reference in
R5 was 14.3 ps ahead of the top's own mean at FF, partly because the flat script read the
constraints before the parasitics, which it no longer does. In R6 the gap is 3.8 ps.

R6 leaves the net from ``scan_en`` to the trunks to repair, which buffered it in six steps, so the
tree is ten buffers deep with its slowest enable 883 ps after the port at SS (R3: 18 buffers,
1.7 ns). Input paths are repaired for hold with 20 ps more than the budget asks. R6 keeps R5's
placement density and gathers.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R6
   * - setup at SS, sign-off (ps)
     - +26.3
     - +16.8
   * - hold at FF, sign-off (ps)
     - +7.3
     - +10.3
   * - shift setup at SS (ps)
     - +177
     - +122
   * - clock slew at TT (ps)
     - 97.0
     - 31.5
   * - port skew at SS (ps)
     - 51.0
     - 19.1
   * - register clock skew at SS (ps)
     - 68.6
     - 33.8
   * - global-route overflow (tracks)
     - 441
     - 257
   * - flat timing, setup at SS and hold at FF (ps)
     - +15.9, +8.2
     - +13.5, +9.2
   * - core scan chain length (flops)
     - 1,232 or 1,233
     - 1,249 or 1,250
   * - placed cells
     - 52,830
     - 55,340

SRAM arrivals
=============

The clock figures of R6 (``make clock-figures``) put the 16 SRAM clock pins at 444.1 to 470.6 ps
at SS, a mean of 458.2 ps, against 421.8 to 459.2 ps and a mean of 436.8 ps for the top's own
registers, so the latest SRAM is clocked 11.4 ps after the latest register (at TT 6.8 ps, at FF
4.7 ps). A trial fed each SRAM leaf from one level higher in the tree, which put the SRAMs at
375.0 to 422.8 ps, 47 ps before the earliest register, and was not kept. Sign-off's clock and
timing checks pass with the SRAMs where R6 has them, so this stays open with its figure.

Whole sign-off of R6
====================

The tile's whole run (SIGNOFF PASS, 27 checks) was made on the GDS with fixed dates, and the top's
followed on the same GDS, both with ``--record``::

    PASS  drc          3 of 3 items passed, 1789 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pmd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +16.8 ps at SS, hold +10.3 ps at FF, shift setup +122 ps, clock latency 443 ps
and skew 33.8 ps at SS, 55,340 placed cells, 83.9% of the die with blocks, static drop 2.42% on VDD
and 2.43% on VSS (2.62% and 2.63% with the tile's own), power 215.0 mW on the workload, no router
or deck violation. The rows are in ``runs/signoff.csv``.
