===============================
First routed layouts of the top
===============================

The top flow was taken past global placement to GDS on the placed database of
P8 (netlist of 39,859 cells, see *Placement of the top*): resizing and
detailed placement, the clock tree, setup and hold repair at WC and BC,
global and detailed routing on M2 to M7 under the M8 and M9 mesh, fill cells,
the final report and the GDS merged with the routed tile's. The narrower
ghost-sum path and the split readout sum had not reached the netlist when
these runs were made, so both rest on the netlist of P8. Every figure through
a tile or an SRAM rests on its timing model or on a typical view derated by
10%, and is an estimate.

Clock tree
==========

The SRAM clock pins are taken off ``clk`` before the tree is built, and each is
joined afterwards to the nearest leaf net that ``clk`` reaches through buffers
alone, 3.5 to 36.6 um away. Without that the tree builder gives the SRAMs a
macro tree of their own. The tiles stay sinks of the tree, with the insertion
of their slow and fast views, so their clock pins are driven early by about
that amount::

    [INFO CTS-0901]  Latency 233.6 - 437.9 ps, skew 204.3 ps, largest slew at a register 37.9 ps
     202.99         network latency u_tile7/clk
             489.31 network latency u_brick5.u_macro/clk

The 204 ps of skew in the tree builder's report is the tiles' insertion. The
tree is bounded at 30 ps of skew, so that the port registers stay near the
mean arrival that the port budgets count from. Clock wires are estimated as
M5 wires.

Repair against crosstalk
========================

In the first route (R1) the router's repair also buffered nets against
crosstalk, which no limit asks for. At global routing it found 12,362 nets
"into or over blocks that need sharper edges" and added 13,769 buffers, which
raised the overflow against the adjusted capacity from 847 to 4,344 tracks.
That part of repair is off from R2 on (``tools/``, when resizing starts). The
cells fell from 74,836 to 55,453 and the final overflow from 2,210 to 1,037
tracks.

Global route
============

Global routing of R2 ends with 1,037 tracks over the adjusted capacity on
1,028 gcell edges, 109% at the tightest place in the band centre, and every
such edge still has free tracks::

    [INFO GRT-9010] 1028 gcell edges exceed the adjusted capacity by 1037 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (131.1, 130.0) (133.4, 132.2) um: 107% of what detailed routing can fill

This is the overflow that the RTL change is expected to remove. The flow does
not stop on it, and detailed routing ran on, so R1 and R2 show what the
present netlist gives. No setting was changed to force the route.

Detailed routing leaves four M4 spacing markers, one at the top of each lower
previous bank, where the upper bank of the stack abuts it::

    Violations left: 4 Metal Spacing on M4.
      1 at ( 8.34 171.60 ) - ( 8.36 171.65 ): pins or wires hemmed in by obstructions or supply wires

A gap of a few tracks between the stacked previous banks in the floorplan
should clear them. It needs a new placement and has not been tried.

Timing
======

Setup at SS fails at one end in R2, by 26.9 ps::

    u_field_bus.u_west_south_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1098.59 1125.44  -26.86 (VIOLATED)

The input ``fb_in_valid`` (424 ps budget) drives the enables of the two
stage-1 clock gates of the field bus directly. A gate stands near the root of
the tree, about 170 ps ahead of the registers, so its enable has that much
less time than a register input, and the south gate is fenced in the south
port channel, about 100 um from the west pin. R1 met this path by chance of
repair (+22.6 ps worst). A registered enable, or a gate clocked later, is
needed.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - P8 (placed)
     - R1
     - R2
   * - crosstalk repair
     - on
     - on
     - off
   * - cells (no fill or taps)
     - 61,157
     - 74,836
     - 55,453
   * - cell area (um²)
     - 7,940.9
     - 8,907.0
     - 6,931.6
   * - utilization of the core, blocks included (%)
     - 84.1
     - 85.2
     - 83.0
   * - utilization of the core less the blocks (%)
     - 35.6
     - 39.9
     - 31.0
   * - setup WNS at SS (ps)
     - -50.1 (ideal clocks)
     - +22.6
     - -26.9
   * - setup TNS at SS (ps)
     - -464
     - 0
     - -26.9
   * - hold WNS at SS, FF (ps)
     -
     - +17.6, +6.9
     - +23.6, +9.2
   * - setup WNS at FF (ps)
     -
     - +225.6
     - +198.2
   * - global route overflow at the end (tracks)
     - 753
     - 2,210
     - 1,037
   * - router markers
     -
     - 4
     - 4
   * - clock mean arrival at SS, FF (ps)
     -
     - 430.1, 243.3
     - 410.5, 229.5

Timing in R1 and R2 is from the final report with the extracted parasitics
read for each corner. The stages of R2 took 5 s (resizing), 4 s (detailed
placement), 25 s (clock tree and repair), 15 s (global route and repair),
13 s (detailed route), 8 s (final report) and 12 s (GDS merge) on six
threads.

Sign-off
========

The whole sign-off of R2 (``build/n_top/signoff``) was stopped after 13
minutes, while the drop analysis of VSS and the deck ran, so it gave no
verdict. Of the checks that ended, lock, placement, size, grid, design, lvs,
bench, macros, parasitics, electrical, corners, coverage and power passed,
and these failed::

    FAIL  structure    fail unread_input: 41 unread inputs not listed under [[allow]]
    FAIL  equiv        fail macros: 32 of 3176 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
    FAIL  slack        fail setup/func/SS: -0.029825 ns, fb_in_valid to u_field_bus.u_west_south_gate.u_icg/ENA
                       fail setup/shift/SS: -5.4014 ns, scan_en to u_apb_regs.state[1]$_SDFFE_PP0P_/SE; 78 of 23705 endpoints miss
    OPEN  crossings    7 of 12 items passed

The drop analysis of VDD, with each tile drawing 10 mW at its supply pins
(eight loads of 0.01 W listed) and the SRAMs 5 and 2 mW, reads 28.8 mV, 4.11%
of 0.70 V, against the top's 2.5%. The equivalence failure is the scan
stitching, which feeds each tile's scan inputs from top flops. The shift-mode
miss is ``scan_en``, whose setup the flow never repairs. The deck, routing,
clocks, gate-level simulation, mutants and the VSS drop have no result.

Open and unchecked
==================

The netlist is that of P8, so the runs say nothing yet about the narrower
ghost-sum path. The SRAMs have no layout in the kit and stay empty cells in
the merged GDS. Flat timing across the tiles, the top's scan shift
simulation and an equivalence run of the routed netlist have not run on this
layout.
