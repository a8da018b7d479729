=======================
Release run of 1.2.1
=======================

Commit ``18dd150`` was cloned into an empty folder on 24 December 2026, with the specification's
locked limits beside it, and built from its committed files alone. ``make signoff`` ran first with
eight threads; the other steps then ran side by side (``make release`` with six threads,
``make handoff`` with four, ``make power-windows`` with two a run, then ``make gate-duty``).

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - exit, minutes
   * - ``make signoff``
     - 1.1's tile and top to GDS, the ECO on the routed top; the whole sign-off of ``pmd_tile``,
       ``pmd_top`` and ``pmd_top_eco`` with ``--record``; flat timing, clock figures, IR split and
       scan shift of both tops; the four-state reset run of the patched RTL
     - 0, 81
   * - ``make release``
     - the three configurations under the release bars
     - 0, 94
   * - ``make handoff``, ``HANDOFF_RUN="release 1.2.1"``
     - the views of the tile, of 1.1's top and of the ECO's top, each read back; the tables of each
       top; the ECO's views against 1.1's
     - 0, 6
   * - ``make power-windows``
     - the power of the tile, 1.1's top and the ECO's top over the whole run and in the quiet window
     - 0, 39
   * - ``make gate-duty``
     - the windows' times against the bench, and each gate's duty on 1.1's RTL and on the ECO's
       patched copy
     - 0, under 1

Verdicts: ``pmd_tile`` SIGNOFF PASS (27 checks) and PASS under the release bars (28); ``pmd_top``
PASS (29) and PASS (30); ``pmd_top_eco`` PASS (30) and PASS (31). The verdict lines are in
``runs/excerpts`` (``*_signoff_1_2_1.txt``, ``*_release_1_2_1.txt``). ``runs/signoff.csv`` came out
of the run unchanged.

Layouts
=======

The GDS and DEF of the tile, of 1.1's top and of the ECO's top came out byte-identical to those of
a rebuild of release 1.2's commit ``1dc7daa`` (``make eco-layout`` from a clean clone on the same
day), which came out byte-identical to the working build in which the hand-off rules were written:

.. list-table::
   :header-rows: 1

   * - layout
     - GDS, sha256 (first 16 digits)
   * - ``pmd_tile``
     - ``753bd5241737bd63``
   * - ``pmd_top`` (1.1)
     - ``9ee9c8de55d62cab``
   * - ``pmd_top_eco``
     - ``389593697b8a6427``

Hand-off
========

Every view of the three sets was built and read back: the tile's in ``build/handoff/pmd_tile``,
1.1's top's in ``build/handoff/pmd_top`` and the ECO top's in ``build/handoff/pmd_top_eco`` (LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC for ``func`` and ``shift``, GDS). The
last line of each read-back log, the comparison and the manifest are in
``runs/excerpts/handoff_1_2_1.txt``. Against 1.1's views, the ECO's abstract has the same 1,028
pins with the same 1,860 shapes, the 514 field bus pins keep their order and the netlist keeps its
31 ports of 1,026 bits. At SS, TT and FF 337, 96 and 77 Liberty arcs move by more than 2 ps; their
causes, traced on both layouts with ``make port-paths-eco`` in the working build (whose layouts
are the same files), are in *Orizaba-PMD integration notes* (Views against release 1.1). The
tables of the integration notes were copied from this run (``make handoff-notes``).

Power and gate duty
===================

.. list-table::
   :header-rows: 1

   * - level
     - whole run, all / without macros (mW)
     - quiet window, all / without macros (mW)
   * - ``pmd_tile``
     - 5.55 / 5.55
     - 2.29 / 2.29
   * - ``pmd_top`` (1.1)
     - 208.94 / 22.98
     - 196.14 / 12.34
   * - ``pmd_top_eco``
     - 209.11 / 23.15
     - 196.26 / 12.46

The ECO's own logic draws 23.15 mW over the whole run against the target of 24 mW (0.17 mW over
1.1's), and 27.8 mW in sign-off's deposit window. ``make gate-duty`` found the windows' times of
both benches equal to the configurations' (deposit 510.235 to 2,437.403 ns, quiet 42.558 to
59.496 ns). The eight maximum gates, which clock 32 registers each in 1.1 and 40 after the ECO,
are enabled in 0.001 of the whole run's cycles and in none of the deposit window's in both, since
the ECO's node registers load with the maximum and change nothing of its enable.

Not run
=======

The ECO's bench (``make eco-bench``, ``make eco-bench-base``), the pictures and the ECO's own
report targets (``make overflow-eco``, ``max-gates-eco``, ``paths-eco``) were not run again: the
sign-off's bench and gate-level runs of ``pmd_top_eco`` passed in this run, and its layouts are
those of 1.2, whose run made them. ``make port-paths-eco`` ran in the working build only.
