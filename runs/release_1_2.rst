=====================
Release run of 1.2
=====================

Commit ``1dc7daa`` was cloned into an empty folder, with the specification's locked limits beside
it, and built from its committed files alone. The steps ran one after another with eight threads:

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - exit, minutes
   * - ``make signoff``
     - 1.1's tile and top to GDS, the ECO on the routed top; the whole sign-off of ``pmd_tile``,
       ``pmd_top`` and ``pmd_top_eco`` with ``--record``; flat timing, clock figures, IR split and
       scan shift of both tops; the four-state reset run of the patched RTL
     - 0, 77
   * - ``make release``
     - the three configurations under the release bars
     - 0, 65
   * - ``make handoff``, ``HANDOFF_RUN="release 1.2"``
     - the hand-off views of 1.1's tile and top, each read back
     - 0, 1
   * - ``make handoff-eco-pins``
     - stopped: its rules pointed the top's results at the ECO, which made the ECO's own layout
       step start again from a missing database and empty the ECO's results
     - 2, under 1
   * - ``make eco-bench eco-bench-base``
     - the twelve runs on the patched copy pass; on 1.1's RTL every run fails on the residual
       words with a node and on those only ("0 runs missed")
     - 0, 1
   * - ``make power-windows``
     - the tile's and 1.1's top's power over the whole run and in the quiet window
     - 0, 20
   * - ``make gate-duty``, pictures
     - the windows' times and each gate's duty; the layout pictures
     - 0, under 1

Verdicts: ``pmd_tile`` SIGNOFF PASS (27 checks) and PASS under the release bars (28); ``pmd_top``
PASS (29) and PASS (30); ``pmd_top_eco`` PASS (30) and PASS (31). The verdict lines are in
``runs/excerpts`` (``*_signoff_1_2.txt``, ``*_release_1_2.txt``). The tile's and 1.1's top's
recorded figures in ``runs/signoff.csv`` came out equal to those of 1.1, and the rows of
``pmd_top_eco`` are new. The DEF and GDS of both levels and of the ECO came out equal, byte for
byte, to those of the working build in which the ECO's figures of *ECO of release 1.2* were
measured (``make max-gates-eco``, ``make paths-eco``, ``make overflow-eco`` and
``make picture-eco``, from later commits whose scripts only read the layouts).

Not run in the release run: the hand-off of the ECO's top (failed, above) and the ECO top's power
windows, whose target came in a later commit.
