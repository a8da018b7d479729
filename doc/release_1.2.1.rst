===========================
Orizaba-PMD release 1.2.1
===========================

Release 1.2.1 hands over the ECO's top. Release 1.2 signed off ``pmd_tile``, ``pmd_top`` and
``pmd_top_eco``, but its hand-off of the ECO's top stopped on a fault of its rules, and the ECO
top's power over the whole run and in the quiet window was not measured. This patch release
mends the rules, builds and reads back every view of ``pmd_top_eco``, compares them with 1.1's,
regenerates the integration tables from the ECO's layout and measures the ECO top's power in
each window. Nothing in the design changes. Release 1.2.1 is commit ``18dd150``; a tag, where one
is set, is only a pointer to that commit. Its release run was made on that commit from a clean
checkout on 24 December 2026, with the specification's locked limits beside it: ``make signoff``,
``make release``, ``make handoff`` (the tile, 1.1's top and the ECO's top, each read back),
``make power-windows`` and ``make gate-duty``. *Release run of 1.2.1* in ``runs/`` lists each
step. Every figure below comes from that run. Release 1.2 is commit ``1dc7daa``.

What changed
============

- **The hand-off of the ECO's top.** The rules of a top's views are one template, made for 1.1's
  top and for the ECO's, each into a folder of its own (``build/handoff/pmd_top``,
  ``build/handoff/pmd_top_eco``) with the same file and cell names, so that the chip can take
  either; ``pmd_top_eco`` is the one to integrate. The ECO's views are read from the routed
  database and GDS that ``make eco-layout`` builds: the hand-off runs no layout step of its own
  and stops, naming the file, if one is missing. The fault of 1.2 came from a recursive make that
  pointed the top's results at the ECO, whose own start then pointed at itself; the checks now take
  another layout by variables of their own, and nothing overrides the top's results.
- **Views against 1.1.** ``scripts/handoff_compare.py`` compares the two tops' views in every
  hand-off: the abstract's pins and shapes, the field bus pin order and the netlist's ports must be
  equal, and the Liberty arcs at each corner are compared at their shared table points, listing
  those that move by more than 2 ps.
- **Integration tables.** The port, clock, field bus pin and scan tables of *Orizaba-PMD
  integration notes* are generated from the ECO's layout; the scan table is generated now too.
- **Power and gate duty of the ECO's top.** ``make power-windows`` gives ``pmd_top_eco`` beside
  the tile and 1.1's top, with the ECO's bench and cases, and ``make gate-duty`` runs the workload
  on 1.1's RTL and on the ECO's patched copy and sets the gates' duty side by side.

How it was checked
==================

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_tile``
     - ``pmd_top`` 1.1
     - ``pmd_top_eco``
   * - layouts against release 1.2's, rebuilt from ``1dc7daa``
     - GDS and DEF byte-identical
     - GDS and DEF byte-identical
     - GDS and DEF byte-identical
   * - whole sign-off, ``make signoff``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - release bars, ``make release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - hand-off views, each read back
     - LEF, Liberty SS/TT/FF, netlist, SPEF SS/TT/FF, SDC ``func``/``shift``, GDS
     - the same set
     - the same set
   * - views against 1.1's top
     -
     -
     - 1,028 pins and 1,860 shapes equal; 514 field bus pins in the same order; 31 ports of 1,026
       bits equal; 337 / 96 / 77 arcs listed at SS / TT / FF, each with its cause
   * - power, deposit window, all / own logic
     - 9.51 mW
     - 214.5 / 27.7 mW
     - 214.7 / 27.8 mW
   * - power, whole run, own logic (target)
     - 5.55 mW (7.0)
     - 22.98 mW (24)
     - 23.15 mW (24)
   * - power, quiet window, own logic
     - 2.29 mW
     - 12.34 mW
     - 12.46 mW
   * - gate duty of the eight maximum gates, whole run / deposit window
     -
     - 0.001 / 0.000
     - 0.001 / 0.000
   * - scan chains, from the hand-off's shift run
     -
     - 1,249 or 1,250 flops, APB 78
     - 1,252 or 1,253 flops, APB 78

The sign-off figures of every level came out equal to those of 1.2 (``runs/signoff.csv`` did not
change in the run), as the byte-identical layouts lead one to expect: setup at SS +24.4, +29.1 and
+29.1 ps, hold at FF +9.3, +8.8 and +5.6 ps for the tile, 1.1's top and the ECO's top. The verdict
lines are in ``runs/excerpts`` (``*_signoff_1_2_1.txt``, ``*_release_1_2_1.txt``), and the
read-back results of every view and the comparison in ``runs/excerpts/handoff_1_2_1.txt``.

Liberty differences
===================

The Liberty arcs that moved are listed in *Orizaba-PMD integration notes* (Views against release
1.1), each with its cause in the ECO. In short: every core-clock arc moves by up to 2 ps, since the
112 new sinks clock the top's own registers 2.4 ps later at SS; ``rd_data`` leaves up to 32.7 ps
later at SS, because bits 106:99 come from the new cones and the node flops slowed the clock
leaves of the ``rd_data`` registers (a leaf's slew 32 to 62 ps); a few ``scan_out`` ports leave up
to 13.6 ps later from brick maximum registers on their fuller gated trees and from rerouted nets;
``rd_valid``, ``rd_last``, the recovery arc of ``rst_n`` and ``scan_apb_in`` move by up to 9.8 ps
through nets that the ECO's route rerouted; and ``scan_en``'s hold arcs fall by up to 21.8 ps as
its tree reaches 112 more scan enables. No difference was found without a cause in the ECO.

Open
====

- 1.1's global-route overflow (402 tracks in the flow's first route) stays, with its diagnosis in
  *Global-route overflow of release 1.1*; the 1.2 GHz grade is to remove its causes in its new
  layout.
- The worst gating check (+28.5 to +20.2 ps) and the worst hold (+8.8 to +5.6 ps) moved in 1.2,
  both met; so did the ``rd_data`` arcs, inside the readout budget.
- The SRAM clock pins up to 24 ps after the latest register at SS, the top's skew of about 42 ps,
  the ungated tile pipeline, the typical-only SRAM views and the assumed bump pitch, as in 1.1.
