=======================================
ECO of release 1.2: the residual's node
=======================================

Release 1.2 gives, in bits 106:99 of each residual word, the owned node where the brick's largest
|r| lies. The change is made as an ECO on the routed top of release 1.1. The frozen RTL, model,
bench and cases of 1.1 stay as they are, and the change is a set of patches in ``eco/`` that
``make eco-src`` applies to a copy in ``build/eco/src``, whose cases the patched model writes
again. The tile is untouched.

Plan
====

The node of each residual travels with it through the readout's residual pipeline. Stage 0 holds
the owned node's address (``s0_address``, z, y and x), and six new 8-bit stages (``b_node`` to
``g_node``) carry it beside the charge, divergence, shift, sum, saturation and magnitude stages,
so that ``g_node`` is the node of ``g_magnitude``. Each brick has an 8-bit register
(``brick_node``) on the gated clock of that brick's maximum, loaded with ``g_node`` whenever the
maximum loads and cleared with it. The strict compare that keeps the first of equal magnitudes for
the maximum keeps the first node too, and a brick whose residuals are all zero keeps the cleared
node (0, 0, 0). The residual word's bits 106:99 take the node of the brick that the word index
selects.

.. list-table:: Cells and nets expected
   :header-rows: 1

   * - part
     - expected
     - reason
   * - new registers
     - 112
     - 48 pipeline flops on the free core clock and 64 brick registers on the eight gated clocks
       of the maxima, each a scan flop (SDFH)
   * - changed registers
     - 16
     - ``rd_data[106:99]`` and ``skid_word[106:99]``, whose cones now read the node
   * - copied gates
     - about 150
     - the cones of the new and changed registers in the resynthesized netlist: the clear of the
       brick registers, the node select and the word's 4:1 queue mux for the eight bits
   * - removed gates
     - about 40
     - the old cones of the 16 changed registers that nothing else reads
   * - buffers
     - up to 150 at first; 301 in the end
     - beside registers of 1.1 whose new loads lie far off, behind copied gates that drive long
       nets, on the chain links to the new flops and before the far loads of new nets, and before
       pins that miss hold (see Trials)
   * - nets routed again
     - 600 to 800 with pins changed
     - new nets, the 1.1 nets that gain or lose a pin (leaf registers, clock leaves, scan enable
       leaves, chain links), and the neighbours that the router rips up to reach them

The 112 new flops join the 32 core chains, which then hold (8 x 3,947 + 8,518) / 32 = 40,094 / 32
flops, 30 chains of 1,253 and two of 1,252. The APB chain is unchanged. Each chain takes three or
four new flops, so that every chain ends within one flop of the others.

How it is made
==============

The ECO runs in the router as two scripted sessions on 1.1's routed top
(``build/pmd_top/flow/results/asap7/pmd_top/base/6_final.odb``), then the base flow's final
report and GDS on the result (``make eco-layout``).

1. ``scripts/eco_cones.py`` compares the netlist that 1.1's layout was built from with the
   patched RTL's netlist, made by the same synthesis script and words. A register of the new
   netlist that the old lacks is new (it must find exactly 112), and a register of both whose
   cone reads a new register is changed (16). It writes the cones of both, up to registers,
   clock gates, macros and ports, as lists for the layout (``build/eco/patch.tcl``).
2. ``flow/pmd_top_eco/patch.tcl`` creates the registers as SDFH flops of the same drive and the
   gates as synthesized, joins them to the layout's nets by the registers' names, moves the D pins
   of the changed registers to their new cones and sweeps the gates that no longer drive a load.
3. ``place.tcl`` starts each new cell at the mean place of the cells on its nets, buffers new
   loads that lie over 10 um from a register of 1.1 and long nets of copied gates, takes the fill
   out, holds every other cell and legalizes the new ones into free sites.
4. ``scan.tcl`` puts each new flop on the clock and scan enable leaves of its nearest peer (an
   existing flop on the same clock in the new netlist, at most two new flops on a leaf of the free
   clock), gives each chain its share ahead of the chain's flop nearest to it, buffers the links
   and new nets whose loads lie over 20 um away, and legalizes those buffers.
5. ``eco.tcl`` takes the wires off every net whose pins changed and routes them again
   incrementally, global then detailed, and puts back the fill that no new cell covers.
6. ``hold.tcl`` extracts the routed ECO, times hold at FF on the D and SI pins of the new flops,
   puts a buffer ahead of each pin under 5 ps, and routes those nets again.
7. The flow's final report and GDS step (``do-6_report do-gds``) extract, report and merge the
   tile's GDS as for 1.1.

``signoff/pmd_top_eco.toml`` signs the result off under the same locked limits as ``pmd_top``,
with the patched copy's design and netlist and a ``[frozen]`` table that starts from 1.1's routed
DEF and keeps ports, pins, pin order, outline, placement and clock tree.

Trials
======

Seven routes were made on the same start before the bounds were fixed, each in about five minutes
to GDS on eight threads, one change of the scripts at a time. The table gives the first, the one
whose figures set the first bounds, and the last.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - cells added
     - nets rerouted
     - result
   * - 1
     - cones joined directly to the layout's registers, new flops on their nearest peer's leaf
     - 269
     - 462
     - setup -88.5 ps at SS in the flow's final report: ``u_readout.state[1]`` drove a new gate
       about 70 um away (18.8 fF, 296 ps of slew) on its path to the tiles' ``flush_ready``
   * - 5
     - buffers beside registers whose new loads lie over 10 um off (42) and behind copied gates
       with nets over 20 um (44), chain links far from their driver buffered (52), at most two new
       flops on a leaf of the free clock, and the hold stage (12 buffers)
     - 419
     - 887
     - sign-off slack and frozen check pass; electrical fails on 15 pins over the 320 ps slew
       limit (worst ``brick_node[35]/SI``, 403 ps), on new nets whose far loads no buffer took
   * - 7, the release layout
     - every new net's loads over 20 um from its driver behind a buffer (152 more), and chain
       buffers of the larger size
     - 570
     - 1,052
     - sign-off passes, setup +29.1 ps at SS, hold +5.6 ps at FF

In trials 2 to 4 the pipeline flops took their nearest peer's leaf without a limit, which put
several on the leaves of ``g_magnitude``; its launch moved about 15 ps and the worst gating check
of the maximum gates fell to +10.0 ps in the flow's report. With at most two new flops on a leaf
it is +20.2 ps (see Timing). The limit in turn moved some new flops' clocks apart, and hold at
FF missed by up to 11.4 ps on new links, which the hold stage now mends.

The ECO in numbers
==================

From the release run (*Release run of 1.2*), whose ECO layout, DEF and GDS are equal, byte for
byte, to those of trial 7.

.. list-table::
   :header-rows: 1

   * - part
     - count
   * - new registers (48 pipeline, 64 brick nodes), all SDFH
     - 112
   * - copied gates of the cones
     - 157
   * - buffers: new loads of 1.1's registers, long nets of copied gates
     - 42, 44
   * - buffers: chain links and far loads of new nets
     - 204
   * - hold buffers on new flops' D and SI pins at FF
     - 11
   * - gates and buffers of the old cones removed
     - 42
   * - nets whose pins changed
     - 773, and 11 nets more for hold
   * - fill cells under new cells, taken out and not put back
     - 770 and 10, of 76,275; the gaps filled again with new fill

.. list-table:: Frozen check against the ECO's goals
   :header-rows: 1

   * - figure
     - ECO
     - goal
   * - cells_moved
     - 0
     - at most 0
   * - cells_added
     - 570
     - at most 600
   * - cells_removed
     - 42
     - at most 42
   * - cells_resized
     - 0
     - \-
   * - nets_rerouted
     - 1,052
     - at most 1,200

The frozen check keeps ports, pins, pin order, outline, placement and clock tree, and passes 7 of
7 items. Its ``except`` names the 112 new registers (new sinks of the tree) and the 42 removed
gates. It does not count fill cells, so the fill taken out needs no entry.

Timing
======

Sign-off of ``pmd_top`` and ``pmd_top_eco`` in the release run, on the same tile views, under the
same locked limits: 28 ps of setup uncertainty and 5% derates. Slack in ps.

.. list-table::
   :header-rows: 1

   * - check
     - 1.1 (``pmd_top``)
     - ECO (``pmd_top_eco``)
   * - setup, ``func``, SS / TT / FF
     - +29.1 / +180.3 / +235.6, TNS 0
     - +29.1 / +178.3 / +234.7, TNS 0
   * - hold, ``func``, SS / TT / FF
     - +29.0 / +17.2 / +8.8
     - +24.1 / +13.3 / +5.6
   * - setup, ``shift``, SS (the recovery of ``rst_n``)
     - +144.9
     - +133.0
   * - hold, ``shift``, FF
     - +8.8
     - +5.6
   * - clock skew at SS
     - 42.1
     - 41.8

The worst setup path at SS is the same in both, an SRAM's write data. The worst hold at FF moved
from +8.8 to +5.6 ps, on the scan link from ``queue_word[350]`` into ``brick_max[31]``: the eight
node registers on brick 0's maximum gate delay that gate's leaves by about 4 ps at FF, so the
capture of ``brick_max[31]`` is later. Hold in ``shift`` is the same path. The router's own
report after the hold stage gave +19.2 ps setup at SS and +6.0 ps hold at FF.

Maximum gates
-------------

Each maximum gate clocks 40 registers after the ECO (the brick's 32-bit maximum and its 8-bit
node) instead of 32. ``make max-gates-eco`` times the gate's enable, the registers' clock and the
worst path that the maximum launches, before and after, setup at SS and hold at FF (ps):

.. list-table::
   :header-rows: 1

   * - brick
     - gating setup, 1.1 / ECO
     - clock at SS, 1.1 / ECO
     - maximum's worst launch at SS, 1.1 / ECO
     - gating hold at FF, 1.1 / ECO
   * - 0
     - +28.5 / +21.9
     - 463.6 / 470.2
     - +28.5 / +21.9
     - +128.9 / +133.7
   * - 1
     - +36.2 / +24.7
     - 466.5 / 473.5
     - +51.7 / +42.5
     - +127.3 / +129.0
   * - 2
     - +39.5 / +29.1
     - 458.9 / 465.3
     - +39.5 / +31.9
     - +131.7 / +139.5
   * - 3
     - +36.0 / +24.2
     - 465.4 / 470.9
     - +36.0 / +24.2
     - +122.5 / +125.2
   * - 4
     - +33.0 / **+20.2**
     - 466.7 / 473.6
     - +36.6 / +29.9
     - +126.9 / +133.3
   * - 5
     - +52.0 / +41.3
     - 463.2 / 469.2
     - +58.4 / +53.4
     - +134.7 / +139.7
   * - 6
     - +39.3 / +26.2
     - 462.1 / 468.3
     - +39.7 / +27.2
     - +120.0 / +123.8
   * - 7
     - +50.8 / +38.1
     - 462.8 / 468.3
     - +57.3 / +50.5
     - +117.1 / +121.9

The compare itself drives no new load. The maximum's launch is 6 to 7 ps later, because its gate's
leaves carry eight more flops, and the enable's other input, ``g_magnitude``, moved on the leaves
that took pipeline flops; so every gate lost 5 to 13 ps. The top's worst gating check at SS went
from +28.5 ps (brick 0) to +20.2 ps (brick 4), still met. The next ECO should keep new flops off
the leaves that launch into the gates' enables (*Orizaba-PMD design review*, row 31).

Readout paths
-------------

``make paths-eco``: the worst path into each group of added and rewired registers (ps).

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - setup at SS, 1.1 / ECO
     - hold at FF, 1.1 / ECO
   * - ``rd_data[106:99]``
     - 8
     - +70.9 / +34.5
     - +36.2 / +37.8
   * - ``skid_word[106:99]``
     - 8
     - +143.3 / +125.7
     - +29.2 / +55.9
   * - ``b_node`` to ``g_node``
     - 48
     - \- / +576.7
     - \- / +7.8
   * - ``brick_node``
     - 64
     - \- / +275.5
     - \- / +57.3
   * - scan inputs of the 112 new flops
     - 112
     - \- / +468.3
     - \- / +6.7

The output register's bits 106:99 now take the node through the copied select of the queue's four
words and the eight brick nodes. Their worst path starts at ``queue_count[0]`` and keeps +34.5 ps.

Overflow
========

The ECO's incremental global route took the 773 changed nets, found 79 tracks over capacity on
them, rerouted them with their neighbours and ended with 3 gcell edges over by 3 tracks, all with
free tracks; detailed routing ended with no violation. To compare the whole layouts,
``make overflow-eco`` takes every wire off a copy of each routed top and routes it globally
afresh with the flow's layer settings (``scripts/route_overflow.tcl``):

.. list-table::
   :header-rows: 1

   * - layer
     - 1.1
     - ECO
   * - M2
     - 29
     - 26
   * - M3
     - 23
     - 26
   * - M4
     - 57
     - 56
   * - M5
     - 6
     - 12
   * - M6
     - 143
     - 136
   * - M7
     - 23
     - 26
   * - total
     - 281
     - 282

So the ECO adds one track to a fresh route over the same placement. These figures are not those of
the flow's first global route (402 tracks in 1.1), which runs with timing and before the repairs
of global route; *Global-route overflow of release 1.1* gives the diagnosis of 1.1's overflow.

Scan
====

Every new flop is an SDFH on its clock peer's scan enable leaf. Each chain took three or four
new flops, ahead of its flop nearest to them (for example ``u_readout.b_jz[14]`` in chain 4 and
``u_merge5.addend[20]`` in chain 0), and links that run far take a buffer beside their driver.
``make scan-shift-eco`` traced 30 core chains of 1,253 flops, chains 28 and 31 of 1,252, and the
APB chain of 78, 40,172 scan flops in all, and shifted 1,253 bits through each without error.

Picture
=======

.. image:: images/pmd_top_eco_cells.png
   :width: 330

.. image:: images/pmd_top_eco_cells_zoom.png
   :width: 140

The 570 new cells highlighted on the routed top (``make picture-eco``): over the whole span they
reach (left), and in the readout's channel between ``u_tile5`` and ``u_tile6`` (118 to 152 um by
20 to 100 um, right), where most of them lie. The scattered cells outside the channel are the
chain buffers beside the chains' flops.

Not checked or left open
========================

- The mutant draw of the sign-off put no mutant on the new lines. A separate sweep of 132
  mutants of the new logic (each bit of the node registers stuck at 0 and at 1, the clear and the
  compare changed, the word's index bits) was run on a scratch copy and all were killed by
  ``residual_node``; that sweep is not part of the project.
- The gating check and the worst hold moved (above) and are met; they were not improved.
- DRC: the sign-off checks 189 of the die's 945 windows; ``scripts/drc_windows.py`` on the ECO's
  sign-off run found all 570 new cells inside them.
- Clock figures, IR, power and flat timing of the ECO are in *Release run of 1.2*.
