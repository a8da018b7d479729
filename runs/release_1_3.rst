=====================
Release run of 1.3
=====================

Commit ``f56f55a`` was cloned into an empty folder on 24 December 2026, with the specification's
locked limits beside it, and built from its committed files alone. ``make signoff`` ran first,
with seven threads in each of its two chains (the base's and the grade's, side by side). The
grade's chain ended at 16:44 UTC, an hour before the base's, whose ECO sign-off came last; the run's
driver script, which was to start the other steps when ``make signoff`` ended, was then stopped and
a second script in the same checkout started the grade's release bars and power windows at 16:45
while ``make signoff`` went on, and the base's steps, the hand-off, the integration tables, the
pictures and the gate duty when it had ended. Every step below ran once, after the steps whose
results it reads. Times are UTC.

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - threads
     - exit, minutes, ended
   * - ``make signoff``
     - 1.1's tile and top to GDS, the ECO on the routed top, the grade's tile and top to GDS with
       the top's timing ECO; the whole sign-off of the five levels with ``--record``; flat timing,
       clock figures, IR split and scan shift of the three tops; the grade's cell mix; the
       four-state reset run of the patched RTL at both clocks
     - 7 a chain
     - 0, 154, 17:48
   * - ``make release-level-pmd_top_1200``
     - the grade's top under the release bars
     - 4
     - 0, 110, 18:34
   * - ``make release-level-pmd_tile_1200``
     - the grade's tile under the release bars
     - 2
     - 0, 96, 18:20
   * - ``make power-windows-1200``
     - the grade's power over the whole run and in the quiet window, at 833 ps
     - 2
     - 0, 48, 17:33
   * - ``make release-level-pmd_top release-level-pmd_top_eco``
     - 1.1's top and the ECO's top under the release bars; the first try of 1.1's top was killed
       by the kernel for want of memory at 18:06, and the step ended when the ECO's run did
     - 3 each
     - 2, 129, 19:56
   * - ``make release-level-pmd_top``, second try
     - 1.1's top under the release bars, beside the last two release runs
     - 3
     - 0, 118, 20:50
   * - ``make release-level-pmd_tile``
     - the tile under the release bars
     - 2
     - 0, 85, 19:13
   * - ``make handoff``, ``HANDOFF_RUN="release 1.3"``
     - the views of the five levels, each read back; the tables of each top; the ECO's and the
       grade's views against 1.1's
     - 2
     - 0, 23, 18:10
   * - ``make handoff-notes handoff-notes-1200``
     - the generated tables of ``pmd_top_eco`` and ``pmd_top_1200`` into ``doc/integration``
     - 1
     - 0, 1, 18:10
   * - ``make picture-tile picture-top picture-eco picture-tile-1200 picture-top-1200``
     - the layout pictures of every level
     - 1
     - 0, 2, 18:11
   * - ``make power-windows-base``
     - the power over the whole run and in the quiet window of the tile, 1.1's top and the ECO's top,
       at 941 ps
     - 2
     - 0, 62, 18:49
   * - ``make gate-duty``
     - the windows' times against both benches, and each gate's duty at both clocks
     - 1
     - 0, 1, 18:49

``make power-windows`` is ``make power-windows-base`` and ``make power-windows-1200``, which ran
as its two parts. The integration tables that the run wrote differ from those committed before it
only in the run named in their first line. The pictures that the run drew into ``doc/images``
(1.1's top, the ECO's cells and both grade levels) came out byte-identical to the committed ones;
the tile's picture target draws into its build folder, so ``doc/images/pmd_tile.png`` stays that
of the release run of 1.1, on the same layout.

Verdicts
========

The first try of 1.1's top under the release bars stopped with ``Killed`` in its log, after its
routing check, when the kernel's out-of-memory killer took its sign-off process (9.3 GB resident)
while three tops' and two tiles' sign-off runs and the power runs shared the machine's 47 GB. It
was a failure of the machine's memory, not a check's verdict; the level was run again from the
start in the same checkout, with no other change, and its verdict below is that of the second try.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``make release``
   * - ``pmd_tile``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``pmd_top`` (1.1)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``pmd_top_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``pmd_tile_1200``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``pmd_top_1200``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

The verdict lines are in ``runs/excerpts`` (``*_signoff_1_3.txt``, ``*_release_1_3.txt``).
``runs/signoff.csv`` came out of the run unchanged.

Own checks of each top, in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_top`` (1.1)
     - ``pmd_top_eco``
     - ``pmd_top_1200``
   * - flat timing, setup at SS / hold at FF
     - +17.3 / +9.4 ps
     - +17.3 / +6.0 ps
     - +4.4 / +0.8 ps
   * - accumulator loop, each of the eight tiles, setup at SS
     - +55.0 ps
     - +55.0 ps
     - +33.2 ps
   * - gating check of the top's own gates, setup at SS / hold at FF
     - +28.5 / +117.1 ps
     - +20.2 / +121.9 ps
     - +8.2 / +113.0 ps
   * - IR split, VDD / VSS, top and tile
     - 2.42% / 2.43%, 2.59% / 2.64% in all
     - 2.42% / 2.43%, 2.59% / 2.64% in all
     - 1.98% / 2.31%, 2.19% / 2.52% in all (limits 2.7% and 3%)
   * - scan shift
     - 33 chains, 1,250 bits each, without error
     - 33 chains, 1,253 bits each, without error
     - 33 chains, 1,253 bits each, without error
   * - four-state reset run
     -
     - RESET X PASS (``make reset-x-eco``)
     - RESET X PASS (``make reset-x-1200``)
   * - cell mix of the grade
     -
     -
     - 55,828 cells, SLVT 7.3%; tile 29,075, SLVT 0%

Layouts
=======

The GDS of the base's levels came out byte-identical to those of the release run of 1.2.1, whose
record gives their sha256 (*Release run of 1.2.1*), and the DEF of 1.1's top to the one of its
rebuild on commit ``4429616``. The DEF digests of the other levels were not recorded before and are
given here for the next release:

.. list-table::
   :header-rows: 1

   * - layout
     - GDS, sha256 (first 16 digits)
     - DEF, sha256 (first 16 digits)
   * - ``pmd_tile``
     - ``753bd5241737bd63``
     - ``a294da5f8c8b9f52``
   * - ``pmd_top`` (1.1)
     - ``9ee9c8de55d62cab``
     - ``2ccce6f716a74054``
   * - ``pmd_top_eco``
     - ``389593697b8a6427``
     - ``977bab8de01189f2``
   * - ``pmd_tile_1200``
     - ``24b2d6cca76aa89b``
     - ``cbc1183c9e4a3664``
   * - ``pmd_top_1200`` (after its timing ECO)
     - ``ec60d54abb8327a8``
     - ``752c28fb1c6a166e``

The grade's layouts are those of T2 and R8 (*Closure of the 1.2 GHz grade*): every figure of R8's
table there came out again in this run, and the first global route of the grade's top overflowed
by the same 90 tracks (M2 1, M3 22, M4 12, M5 1, M6 48, M7 6); the tile's had none. The timing ECO
on the grade's routed top started at -41.5 ps at SS, moved 1,044 cells to SLVT (931 on failing
paths, 113 on paths to the outputs), two SRAM clock leaves to SLVT and one register to LVT, and
ended at +5.9 ps at SS in its own timing.

Hand-off
========

Every view of the five sets was built and read back: the tiles' in ``build/handoff/pmd_tile`` and
``build/handoff/pmd_tile_1200``, the tops' in ``build/handoff/pmd_top``, ``pmd_top_eco`` and
``pmd_top_1200`` (LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC for ``func`` and
``shift``, GDS, the tops' merged with their tile's). The last line of each read-back log and of
the three comparisons is in ``runs/excerpts/handoff_1_3.txt``. Against 1.1's views:

.. list-table::
   :header-rows: 1

   * - set
     - abstract
     - field bus pins
     - netlist ports
     - Liberty arcs listed at SS / TT / FF
   * - ``pmd_top_eco``
     - 1,028 pins, 1,860 shapes, equal
     - 514, same order
     - 31 ports of 1,026 bits, equal
     - 337 / 96 / 77 of 3,356, as in 1.2.1
   * - ``pmd_top_1200``
     - 1,028 pins, 1,860 shapes, equal
     - 514, same order
     - 31 ports of 1,026 bits, equal
     - 3,356 / 3,355 / 3,356 of 3,356
   * - ``pmd_tile_1200``
     - 361 pins, 381 shapes, equal
     -
     - 16 ports of 359 bits, equal
     - 710 / 705 / 689 of 720

The grade's arcs differ because it is another layout at another clock; the tables list them for
reference. The integration tables of ``pmd_top_eco`` and of ``pmd_top_1200`` were copied from
this run (``make handoff-notes handoff-notes-1200``).

Power and gate duty
===================

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - deposit window (sign-off), all / without macros (mW)
     - whole run, all / without macros (mW)
     - quiet window, all / without macros (mW)
     - target, whole run
   * - ``pmd_tile``
     - 941 ps
     - 9.51 / 9.51
     - 5.55 / 5.55
     - 2.29 / 2.29
     - 7.0
   * - ``pmd_top`` (1.1)
     - 941 ps
     - 214.5 / 27.7
     - 208.94 / 22.98
     - 196.14 / 12.34
     - 24
   * - ``pmd_top_eco``
     - 941 ps
     - 214.7 / 27.8
     - 209.11 / 23.15
     - 196.26 / 12.46
     - 24
   * - ``pmd_tile_1200``
     - 833 ps
     - 11.69 / 11.69 (bar 11.0, missed)
     - 6.61 / 6.61
     - 2.56 / 2.56
     - 7.9
   * - ``pmd_top_1200``
     - 833 ps
     - 249.3 / 32.4
     - 242.43 / 26.46
     - 228.05 / 14.32
     - 27.1

The windows were read from each level's configuration and checked against the bench's figure
lines at the level's clock: deposit 510.235 to 2,437.403 ns and quiet 42.558 to 59.496 ns at
941 ps, deposit 473.357 to 2,179.341 ns and quiet 41.863 to 59.356 ns at 833 ps. ``make gate-duty``
gave the eight maximum gates 0.001 of the whole run and 0.000 of the deposit window on 1.1's RTL,
on the ECO's patched copy and at the grade's clock; every other group's duty at 833 ps is within
0.007 of its duty at 941 ps.

Not run
=======

The ECO's bench targets (``make eco-bench``, ``make eco-bench-base``), the grade's report targets
outside ``make signoff`` (``make classes-1200``, ``make drop-top-1200``, ``make congestion-top-1200``)
and ``make tile-ports`` were not run in this release run; the bench and gate-level runs of every
level passed inside its sign-off.
