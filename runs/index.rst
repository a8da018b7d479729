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
