==========================================
First synthesis of the tile and the top
==========================================

The first synthesis of the whole RTL decided the number of deposit lanes. The tile was
synthesized alone at the slow corner with RVT and LVT cells, once with ``DEPOSIT_LANES`` at 8 and
once at 4, and the top with the tile as a black box (``make synth-tile synth-top``, with
``LANES`` set on the command line for the second size). Cell counts are those of the synthesized
netlist, buffers and ties included, before scan, clock tree and repair.

.. list-table:: Tile cells by unit
   :header-rows: 1

   * - unit
     - D = 8
     - D = 4
   * - deposit lanes
     - 14,278 (8 x about 1,785)
     - 12,084 (4 x about 3,020)
   * - tile queue
     - 3,249
     - 3,253
   * - charge-velocity products
     - 2,321
     - 2,366
   * - weights
     - 1,552
     - 983
   * - flush
     - 1,254
     - 1,276
   * - window control
     - 451
     - 505
   * - tile glue
     - 411
     - 388
   * - tile total
     - 23,516 (3,947 registers)
     - 20,855 (3,837 registers)

Eight lanes come nearest the 27,000 cells that the requirements estimate for a tile, and are the
only choice that gives two particles a cycle over eight tiles, so ``DEPOSIT_LANES`` is 8. Four
lanes save 2,700 cells (11%) because each lane then carries eight accumulators instead of four,
and the window and shadow flops, which do not depend on the lane count, dominate.

At eight lanes the synthesis estimate met 941 ps with no margin to spare, and the first placement
of the tile read WNS +7.4 ps at SS with scan flops, 5% derates and 28 ps uncertainty
(``make place-tile``). The first routed tile is in *First routed layouts of the tile*.

The top synthesized to 29,861 cells of its own at eight lanes, against an estimate of 18,000.
The readout (9,649 cells, with its six-stage residual pipeline and its 64-bit sums) and the
feeder (6,125 cells, of which about 1,632 are the per-tile record registers) are the largest
units, followed by the eight merges and brick wrappers. Nothing was added to reach a size, and
the difference is recorded rather than designed away. The top's first placement missed 941 ps
by 374 ps, on the feeder's steering and the readout's ready enable, which the RTL now pipelines.
