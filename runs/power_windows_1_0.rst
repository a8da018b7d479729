==============================
Power of release 1.0 by window
==============================

Release 1.0 reported the tile's power as 9.80 mW and charged each tile 10 mW in the top's drop
analysis. That figure is the average over the whole workload run, in which the tile is idle about
half of the time (``tile_idle`` high for 54% of the run), and it was taken for the sustained
deposit draw. The power check was therefore run again on the signed-off 1.0 layouts (tile and top
R6, their signed-off GDS and netlists) in the workload's throughput window and in the quiet
window, with the windows of *Orizaba-PMD specification*,
*Power windows*. Each run was ``--only power`` with its own output folder, at TT with the
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - window
     - span (ns)
     - power
     - without macros
     - clock
     - registers
     - combinational
   * - ``pmd_tile``
     - whole run (1.0 sign-off)
     - 0 to 4,875.6
     - 9.80 mW
     - 9.80 mW
     - 2.17 mW
     - 5.19 mW
     - 2.44 mW
   * - ``pmd_tile``
     - deposit
     - 510.2 to 2,437.4
     - 13.16 mW
     - 13.16 mW
     - 2.17 mW
     - 5.63 mW
     - 5.36 mW
   * - ``pmd_tile``
     - quiet
     - 42.6 to 59.5
     - 7.27 mW
     - 7.27 mW
     - 2.17 mW
     - 5.08 mW
     - 0.02 mW
   * - ``pmd_top``
     - whole run (1.0 sign-off)
     - 0 to 4,875.6
     - 215.0 mW
     - 28.9 mW
     - 5.6 mW
     - 11.7 mW
     - 11.6 mW
   * - ``pmd_top``
     - deposit
     - 510.2 to 2,437.4
     - 220.8 mW
     - 33.8 mW
     - 5.61 mW
     - 12.03 mW
     - 16.16 mW
   * - ``pmd_top``
     - quiet
     - 42.6 to 59.5
     - 203.0 mW
     - 19.2 mW
     - 5.63 mW
     - 11.09 mW
     - 2.48 mW

The top's macro figure (186.1 mW over the whole run, 187.0 mW in the deposit window) is the
136 mW charged by the configuration (eight tiles at 10 mW, the banks at 5 and 2 mW) plus the
SRAM views' own power from their activity, so the banks are counted twice in it.

The tile draws 13.16 mW while it deposits, 3.2 mW more than the 10 mW that the top's drop
analysis of release 1.0 charged each tile. The top's 1.0 drop figures (2.42% VDD, 2.43% VSS
against 2.5%) therefore rest on too small a tile load, and are not a measurement of the
sustained deposit draw. Release 1.1 charges each tile its own deposit-window power rounded up
to the next 0.5 mW.

Lines from the power reports are in ``runs/excerpts/power_1_0_*.txt``.
