=====================================
First routed layouts of the tile
=====================================

The tile flow was taken past global placement to GDS: resizing and detailed placement, the clock
tree with setup and hold repair at WC and BC, global and detailed routing on M2 to M5, fill cells,
the final report and the hand-off views. Each stage reached its end at the first attempt, and
global routing was judged before detailed routing went on: no gcell edge was short of tracks and
setup slack was +11.1 ps at WC after repair.

First layout
============

The whole sign-off of the first layout failed on one item of its own besides the pending rows
that no longer applied::

    FAIL  electrical   12 of 13 items passed, 195 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

Scan stitching joins each ``scan_out`` port to the net of the last flop of its chain. That net
also feeds logic, and the port had no buffer, because buffering at global placement skips ports
that were still tied at that point. Each scan output now gets a buffer of its own when resizing
starts (``flow/pmd_tile/scan_outputs.tcl``), and the chains are otherwise unchanged.

Second layout
=============

``--only electrical,slack,clocks`` passed on the second layout, and its whole sign-off ended
SIGNOFF OPEN, with every layout, timing and deck check passed and only the items that follow the
failing testbench open.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - port_buffers
     - 1 port unbuffered
     - pass
   * - setup slack at SS (ns)
     - 0.0257
     - 0.0229
   * - hold slack at FF (ns)
     - 0.0112
     - 0.0094
   * - placed cells
     - 25,541
     - 25,623
   * - cell area (um²)
     - 3,878.7
     - 3,888.4
   * - utilization (%)
     - 60.2
     - 60.4
   * - router and deck violations
     - 0
     - 0
   * - clock skew, port registers off the mean (ps)
     - 9.2, 4.2
     - 7.9, 3.7

A rerun of the flow from the clock tree stage gave the same DEF, Liberty and LEF files, bit for
bit.

Open and unchecked
==================

The testbench fails in every run (``part_ready`` high outside a deposit pass), so coverage,
mutants, power and IR drop have no figure. The gate-level runs stop at time 0, before reset, at an
assertion of the merge (``pmd_merge.sv`` line 144). Both are in the RTL and stand in the pending
list.

The timing views were written from the SDC without the ports' driving cell, one corner a session.
With that ideal input edge, hold from ``scan_in[0]`` to the first flop of chain 0 reads -0.66 ps
at SS and +0.28 ps at FF in the views' own sessions, where sign-off, with the BUFx4 driver, reads
+27.7 ps and +9.4 ps. The top's timing of that port therefore rests on its own driver and channel
wire. Sign-off does not judge the views against the layout, and no flat timing has been run yet.
