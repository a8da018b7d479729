====
Runs
====

Each row is a run that decided something. Figures are at SS with 5% derates and 28 ps of
setup uncertainty, hold at FF. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, D = 8 and 4
     - tile, top
     - synthesis
     - estimate met
     - \-
     - \-
     - \-
     - \-
     - 3,393 cells
     - *First synthesis of the tile and the top*
   * - tile placement
     - tile
     - global placement
     - +7.4
     - 0
     - \-
     - \-
     - \-
     - 6,752 die
     - *First synthesis of the tile and the top*
   * - first routed tile
     - tile
     - GDS, sign-off
     - +25.7
     - 0
     - +11.2
     - 0
     - 0
     - 6,752 die
     - *First routed layouts of the tile*
   * - second routed tile
     - tile
     - GDS, sign-off
     - +22.9
     - 0
     - +9.4
     - 0
     - 0
     - 6,752 die
     - *First routed layouts of the tile*
   * - top placement, provisional tile view
     - top
     - global placement
     - -374
     - -81,200
     - \-
     - 22 tracks
     - \-
     - 91,539 die
     - *Placement of the top*
   * - top synthesis, current RTL
     - top
     - synthesis
     - estimate met
     - \-
     - \-
     - \-
     - \-
     - 36,608 cells
     - *First routed layouts of the top*
   * - top placement of R3
     - top
     - global placement
     - -52.5
     - -74
     - \-
     - \-
     - \-
     - 91,542 die
     - *First routed layouts of the top*
   * - third routed top (R3)
     - top
     - GDS, sign-off
     - +22.1
     - 0
     - +8.2
     - 441 tracks
     - 0
     - 91,542 die
     - *First routed layouts of the top*
   * - tile whole sign-off with the passing bench
     - tile
     - sign-off, SIGNOFF PASS
     - +22.9
     - 0
     - +9.4
     - 0
     - 0
     - 6,752 die
     - *First routed layouts of the tile*
   * - flat timing of R3 with eight tiles
     - top and tiles
     - flat timing
     - +15.9
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - *Flat timing of the top and its tiles*
   * - testbench, coverage and mutants
     - tile, top
     - function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - *Testbench, coverage and mutants*
   * - R4a: new clocking, stitching and a first gather
     - top
     - GDS, clock and timing checks
     - +16.1
     - 0
     - +10.2
     - 1,149 tracks
     - 0
     - 91,542 die
     - *Closure of the top*
   * - R4: gather fenced beside the banks
     - top
     - GDS
     - +43.2 (flow)
     - 0
     - +9.2 (flow)
     - 374 tracks
     - 0
     - 91,542 die
     - *Closure of the top*
   * - density 0.56 and signals on M8, trials from R4's netlist
     - top
     - global route
     - \-
     - \-
     - \-
     - 356 and 282 tracks
     - \-
     - \-
     - *Closure of the top*
   * - R5: density 0.52
     - top
     - GDS, whole sign-off FAIL (slew at the scan_en trunks)
     - +35.2
     - 0
     - +9.0
     - 235 tracks
     - 0
     - 91,542 die
     - *Closure of the top*
   * - tile whole sign-off on the GDS with fixed dates
     - tile
     - sign-off, SIGNOFF PASS
     - +22.9
     - 0
     - +9.4
     - 0
     - 0
     - 6,752 die
     - *Closure of the top*
   * - R6: scan_en root repaired, 20 ps more input hold
     - top
     - GDS, whole sign-off
     - +16.8
     - 0
     - +10.3
     - 257 tracks
     - 0
     - 91,542 die
     - *Closure of the top*
   * - flat timing of R6 with eight tiles
     - top and tiles
     - flat timing
     - +13.5
     - 0
     - +9.2
     - \-
     - \-
     - \-
     - *Flat timing of the top and its tiles*
   * - release run of a09ff75, clean checkout, make signoff and make release
     - tile, top
     - sign-off and release bars, SIGNOFF PASS at both
     - +22.9, +16.8
     - 0
     - +9.4, +10.3
     - 0, 257 tracks
     - 0
     - 6,752 and 91,542 die
     - *Release 1.0* (doc), ``runs/excerpts``
   * - power of 1.0 by window, on the signed-off layouts
     - tile, top
     - power only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - *Power of release 1.0 by window*
   * - G1, first gated layouts (outline derived again)
     - tile, top
     - GDS, tile power and checks
     - +20.9, +27.9 (flow)
     - 0
     - +7.9, +9.3 (flow)
     - 0, 186 tracks
     - \-
     - 6,528 and 89,218 die
     - *Clock gating of release 1.1: G1 and G2*
   * - G2, gated, 1.0 outline kept
     - tile, top
     - sign-off, SIGNOFF PASS at both
     - +24.4, +29.1
     - 0
     - +9.3, +8.8
     - 0, 402 tracks
     - 0
     - 6,752 and 91,542 die
     - *Clock gating of release 1.1: G1 and G2*
   * - release run of b4be48e, clean checkout, make signoff and make release
     - tile, top
     - sign-off and release bars, SIGNOFF PASS at both
     - +24.4, +29.1
     - 0
     - +9.3, +8.8
     - 0, 402 tracks
     - 0
     - 6,752 and 91,542 die
     - *Release run of 1.1*
   * - release run of 18dd150 (1.2.1), clean checkout, make signoff, make release, make handoff
     - tile, top 1.1, ECO top
     - sign-off and release bars, SIGNOFF PASS at all three; hand-off of all three read back
     - +24.4, +29.1, +29.1
     - 0
     - +9.3, +8.8, +5.6
     - 0, 402 tracks, 3 tracks (the ECO's route)
     - 0
     - 6,752 and 91,542 die
     - *Release run of 1.2.1*
   * - T2, R8: the 1.2 GHz grade's working layouts (at 833 ps)
     - grade's tile, top
     - sign-off, SIGNOFF PASS at both
     - +16.7, +13.3
     - 0
     - +8.4, +9.3
     - 0, 90 tracks
     - 0
     - 6,752 and 91,542 die
     - *Closure of the 1.2 GHz grade*
   * - release run of f56f55a (1.3), clean checkout, make signoff, make release, make handoff
     - tile, top 1.1, ECO top, grade's tile, grade's top
     - sign-off and release bars, SIGNOFF PASS at all five; hand-off of all five read back
     - +24.4, +29.1, +29.1, +16.7, +13.3
     - 0
     - +9.3, +8.8, +5.6, +8.4, +9.3
     - 0, 402, 3 (the ECO's route), 0, 90 tracks
     - 0
     - 6,752 and 91,542 die
     - *Release run of 1.3*

Releases
========

A release is named by the commit on which it is declared. A tag, where one is set, is only a
pointer to that commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run made on
     - date
     - ``pmd_tile``
     - ``pmd_top``
   * - 1.0
     - ``46d85ad``
     - ``a09ff75``, clean checkout
     - 23 December 2026
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - 1.1
     - ``b4be48e``
     - ``b4be48e``, clean checkout
     - 23 December 2026
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - 1.2
     - ``1dc7daa``
     - ``1dc7daa``, clean checkout
     - 23 December 2026
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars (1.1's top and ``pmd_top_eco``)
   * - 1.2.1
     - ``18dd150``
     - ``18dd150``, clean checkout
     - 24 December 2026
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars (1.1's top and ``pmd_top_eco``); hand-off of both read back
   * - 1.3
     - ``f56f55a``
     - ``f56f55a``, clean checkout
     - 24 December 2026
     - SIGNOFF PASS, release bars (``pmd_tile`` and ``pmd_tile_1200``)
     - SIGNOFF PASS, release bars (1.1's top, ``pmd_top_eco`` and ``pmd_top_1200``); hand-off of
       all five levels read back

Release 1.2's records: *ECO of release 1.2* (``eco_1_2.rst``), *Release run of 1.2*
(``release_1_2.rst``) and *Global-route overflow of release 1.1* (``overflow_1_1.rst``).
Release 1.2.1's record: *Release run of 1.2.1* (``release_1_2_1.rst``).
The 1.2 GHz grade's working runs: *Closure of the 1.2 GHz grade* (``grade_1200.rst``).
Release 1.3's record: *Release run of 1.3* (``release_1_3.rst``).
Revision B of the 1.2 GHz grade, released in 1.4: *Revision B of the 1.2 GHz grade*
(``revision_b.rst``).
Release 1.4's record: *Release run of 1.4* (``release_1_4.rst``).
The tiles' lane count, after 1.4, first from the top and then from one package: *Deposit lanes of
the tiles in the top* (``tile_lanes.rst``).
