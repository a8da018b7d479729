=====================
Release run of 1.4
=====================

Commit ``590d5c3`` was cloned into an empty folder on 25 December 2026, with the specification's
locked limits beside it, and built from its committed files alone, by the release run script that
the README of that commit names (``scripts/release_run.sh "release 1.4"``). Times are UTC and come
from the run's log of steps (``build/logs/release_run/steps.txt`` in that checkout), which each
script of the run appended to.

Memory
======

``make signoff`` started at 03:59 with seven threads in each chain, and each tile's release-bar run
(one thread) at 04:02, once the chain's own run of that tile had begun. At 04:38, beside the two
chains' top sign-offs and the two tile runs, the script started 1.1's top under the release bars.
Ten minutes later the machine's available memory fell to 2.6 GB, with every top in the first
quarter hour of its run, where its simulators are built. A memory watch, a small script outside the repository started beside the run,
stopped that newest release-bar run at 04:48, before the kernel would pick a process; the script
then started the grade's top under the release bars, which was stopped by hand within the minute,
and the script itself was stopped. A second script in the same checkout ran the remaining steps:
it held at most three runs with a top in memory and started none with less than 16 GB available.
It started the grade's top under the release bars at 05:38 and 1.1's at 05:52.

Disk
====

Between 06:04 and 06:10 the disk filled: release 1.3's full build, helper builds of the working
runs and this run's folder held about 130 GB. Every step that was running failed on a write:
``scan-shift-1200`` and ``reset-x-1200`` in the grade's chain, ``signoff-eco`` in the base's chain,
the two tile runs under the release bars (after 125 minutes), the two top runs under the release
bars, the ECO top's release-bar run and both power-window steps (the last three before they had
done any work); when ``make signoff`` had ended at 06:11 with its failed steps, the second script's
hand-off and gate duty failed on the full disk at once too. The steps that had ended before then were
not touched: each chain's tile and top
sign-off and the grade's spare, cell mix, flat timing, clock and IR split checks, and the base's
flat timing, clock, IR split and scan shift checks of 1.1's top. At 06:15 the old builds were
removed (81 GB free), and a third script ran each failed step again, once, in the same checkout:
the rest of each chain from its failed step, logged as ``make signoff`` logs its steps, the five
release-bar runs, then ``make targets``, the hand-off, the integration tables, the pictures, the
power windows and the gate duty. At 06:36 the memory watch stopped 1.1's top under the release bars
again, started at 06:31 beside the ECO's chain sign-off, the grade's top under the release bars and
the two tile runs, at 2.8 GB available; it was started again at 06:48. Later scripts replaced the
third (each taking over its running steps by their lines in the log) to start the power windows
beside the tops' runs; the ECO top's release-bar run, started at 07:58 beside four heavy runs, was
stopped by the memory watch at 08:04 at 2.5 GB available and started again by hand at 08:17, once the
ECO's chain sign-off had ended.

Steps
=====

Each step below ran to its end once, after the steps whose results it reads; a try that a full disk
or the memory watch stopped is listed beside it.

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - threads
     - tries stopped
     - exit, minutes, ended
   * - ``make signoff``
     - both chains: every level to GDS with the ECO and the grade top's timing ECO, the five
       sign-off runs with ``--record``, and each chain's own checks
     - 7 a chain
     - its steps ``scan-shift-1200``, ``reset-x-1200`` and ``signoff-eco`` with the ECO's checks
       after it failed on the full disk; the run ended 2, 133, 06:11
     - see the next two rows
   * - the grade chain's failed steps
     - ``scan-shift-1200``, ``reset-x-1200``
     - 5
     -
     - 0, 4, 06:18
   * - the base chain's failed steps
     - ``signoff-eco``, ``flat-timing-eco``, ``clock-figures-eco``, ``ir-split-eco``,
       ``scan-shift-eco``, ``reset-x-eco``
     - 5
     -
     - 0, 118, 08:13
   * - ``make targets``
     - every own target against ``signoff/pending``
     - 1
     -
     - 0, 0, 08:13
   * - ``make release-level-pmd_tile``
     - the tile under the release bars
     - 2
     - 04:02 to 06:06 (one thread, disk)
     - 0, 122, 08:16
   * - ``make release-level-pmd_tile_1200``
     - T3 under the release bars
     - 2
     - 04:02 to 06:07 (one thread, disk)
     - 0, 126, 08:21
   * - ``make release-level-pmd_top_1200``
     - R9 under the release bars
     - 4
     - 04:48 (by hand, at once), 05:38 to 06:06 (disk)
     - 0, 140, 08:35
   * - ``make release-level-pmd_top``
     - 1.1's top under the release bars
     - 4
     - 04:38 to 04:48 (memory watch), 05:52 to 06:08 (disk), 06:31 to 06:36 (memory watch)
     - 0, 114, 08:42
   * - ``make release-level-pmd_top_eco``
     - the ECO's top under the release bars
     - 5
     - 06:06 (disk, at once), 07:58 to 08:04 (memory watch)
     - 0, 88, 09:44
   * - ``make handoff``, ``HANDOFF_RUN="release 1.4"``
     - the views of the five levels, each read back; the tables of each top; the ECO's and the
       grade's views against 1.1's
     - 2
     - 06:11 (disk, at once)
     - 0, 23, 08:35
   * - ``make handoff-notes handoff-notes-1200``
     - the generated tables into ``doc/integration``
     - 1
     -
     - 0, 1, 08:36
   * - ``make picture-tile picture-top picture-eco picture-tile-1200 picture-top-1200 picture-spares-1200``
     - the layout pictures and the spare maps
     - 1
     -
     - 0, 3, 08:39
   * - ``make power-windows-base``
     - power over the whole run and in the quiet window of the tile, 1.1's top and the ECO's top,
       at 941 ps
     - 3
     - 06:08 (disk, at once)
     - no exit line (the script that started it had been stopped); its log ends at 08:25 with no error, 60
   * - ``make power-windows-1200``
     - the same for T3 and R9 at 833 ps, then the spares' share of each window
     - 3
     - 06:07 (disk, at once)
     - 0, 38, 09:13
   * - ``make gate-duty``
     - the windows' times against both benches, and each gate's duty at both clocks
     - 1
     - 06:11 (disk, at once)
     - 0, 1, 09:14

``make power-windows`` is its two parts, and ``make release`` its five levels, each run as its own
make step.

Verdicts
========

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
     - SIGNOFF PASS, 30 checks (second try)
     - SIGNOFF PASS, 31 checks
   * - ``pmd_tile_1200`` (T3)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``pmd_top_1200`` (R9)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

No check failed in any run that went to its end; every stopped try ended on a write to the full disk
or was stopped by the memory watch, not by a check's verdict. The verdict lines are in
``runs/excerpts`` (``*_signoff_1_4.txt``, ``*_release_1_4.txt``). ``runs/signoff.csv`` changed in
one figure: R9's power, 245.428 mW with each tile charged 11.5 mW, where the last recorded run had
charged 12.0 mW. The command printed nothing for the project's own rows of ``signoff/pending`` in any
run; its lock check read "0 pending rows are not on the locked list". ``make targets`` gave TARGETS
OPEN: 3 met, 7 open, 0 failed.

Own checks, in ``make signoff``: the grade's spare checks (T3: 8 groups, 72 cells, within 0.72 um
of their points, reach 51.1 um; R9: 90 groups, 1,170 cells, within 0.92 um, reach 123.3 um), cell
mix (T3 SLVT 7.6%, R9 6.9%), flat timing of R9 with its tiles (+10.9 ps setup at SS, +9.3 ps hold at
FF, accumulator loop +26.0 ps in each tile), clock figures (skew 19.1 ps and 34.0 ps at SS, SRAM
clock pins inside the registers' spread, gating setup +33.8 ps at SS), IR split (2.28% / 2.57% with
the tile; IR SPLIT PASS), scan shift of R9 (33 chains of 1,253 bits) and the four-state reset run
(RESET X PASS); the base's flat timing (+17.3 ps setup, +9.4 and +6.0 ps hold; loop +55.0 ps),
clock figures (gating +28.5 and +20.2 ps at SS), IR split (2.59% / 2.64%) and scan shift (1,250 and
1,253 bits) of 1.1's top and the ECO's, and the ECO's reset run (RESET X PASS), gave release 1.3's
figures again.

Layouts
=======

The base's GDS and DEF came out byte-identical to release 1.3's (*Release run of 1.3*), and the
grade's GDS to revision B's working runs:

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
   * - ``pmd_tile_1200`` (T3)
     - ``6d85eb19d7d7b488``
     - ``f2af3af3da32620e``
   * - ``pmd_top_1200`` (R9, after its timing ECO)
     - ``6801976ae6289fbb``
     - ``bea79291b7765b5e``

The first global route of R9 overflowed by 210 tracks, of T3 by none. The pictures that the run drew
of the base's levels came out byte-identical to the committed ones; those of the grade and its spare
maps are new and are committed from this run.

Hand-off
========

Every view of the five sets was built and read back (``runs/excerpts/handoff_1_4.txt``). Against
1.1's views, the ECO's abstract (1,028 pins, 1,860 shapes), field bus order (514 pins) and ports
(31 of 1,026 bits) are equal, with 337 / 96 / 77 of 3,356 arcs listed at SS / TT / FF as in 1.3;
R9's abstract, field bus order and ports are equal, with 3,356 / 3,356 / 3,354 arcs listed; T3's
abstract (361 pins, 381 shapes) and ports (16 of 359 bits) are equal, with 720 / 713 / 713 of 720
arcs listed. The integration tables were copied from this run; only their first line and the
grade's figures changed.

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
   * - ``pmd_tile_1200`` (T3)
     - 833 ps
     - 11.44 / 11.44 (bar 11.0, missed)
     - 6.56 / 6.56
     - 2.67 / 2.67
     - 7.9
   * - ``pmd_top_1200`` (R9)
     - 833 ps
     - 245.4 / 32.4
     - 238.47 / 26.46
     - 223.50 / 13.77
     - 27.1

The windows were read from each level's configuration and checked against the bench's figure lines
at the level's clock, as in 1.3: deposit 510.235 to 2,437.403 ns and quiet 42.558 to 59.496 ns at
941 ps, deposit 473.357 to 2,179.341 ns and quiet 41.863 to 59.356 ns at 833 ps. The spares draw
0.009 uW in T3 and 0.158 uW at R9's top level in the whole run and in the quiet window alike, all
leakage, and ``make spare-power-1200`` found the plan's 72 and 1,170 spares in each window's table.
``make gate-duty`` gave the eight maximum gates 0.001 of the whole run and 0.000 of the deposit
window on 1.1's RTL, on the ECO's patched copy and at the grade's clock; the other groups' duty at
833 ps is within 0.007 of their duty at 941 ps.

Not run
=======

The ECO's bench targets (``make eco-bench``, ``make eco-bench-base``), the grade's report targets
outside ``make signoff`` (``make classes-1200``, ``make drop-top-1200``, ``make congestion-top-1200``)
and ``make tile-ports`` were not run in this release run; the bench and gate-level runs of every
level passed inside its sign-off. The spares' power in sign-off's deposit window was summed by
``scripts/spare_power.py`` by hand on the sign-off runs' tables of this run (T3 0.009 uW, R9
0.158 uW).
