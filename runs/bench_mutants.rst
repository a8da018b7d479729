=================================
Testbench, coverage and mutants
=================================

The testbench first failed every run with ``part_ready`` and ``rd_valid`` high one cycle after
the last transfer of a pass. Prints in a scratch copy showed a race in the testbench: the sender
and the readout sink closed the pass at the same clock edge at which the monitor sampled the
handshake, so the monitor paired the value from before the edge with a pass already closed. The
sender and sink now close the pass a drive delay after the edge. A scratch copy of the RTL that
really holds ``part_ready`` and ``rd_valid`` high a cycle late still fails the workload and
directed runs.

From a random start (``+verilator+rand+reset+2``) 31 of 40 seeds then stopped at the first clock
edge on RTL assertions, because the reset copies behind one shared synchronizer were set by that
synchronizer's falling edge, which a copy that starts released never sees. Each unit and tile now
has its own reset synchronizer cleared by the port, and all 40 seeds pass.

.. list-table:: Sign-off function checks (``make function``, RTL of the freeze)
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - top
     - 10 of 10 runs, 3.9 s together
     - 99.3%, 99.0%
     - 26 of 30, 17 of 20
   * - tile (tested where it stands)
     - 10 of 10 runs
     - 100%, 100%
     - 29 of 30, 18 of 20

The four branches left uncovered at the top are the saturation of the 32-bit ``DROPPED`` and
``STALLS`` counts and one default arm of the pass control.

Survivors
=========

Each survivor was applied by hand to a scratch copy of the RTL and run on the testbench, except
4 and 96, which rest on reading the RTL. None changes a port value that the interface fixes, so no
test was added for them, and they are listed here as weaknesses.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
   * - top 3, 105
     - one lane of a merge's addend is loaded or held wrongly in cycles whose value is replaced
       before the write uses it
   * - top 103
     - a term of the ghost add condition that another registered term implies
   * - top 104, tile 24
     - the reset of one lane's hold flop; any reset of two cycles or more hides it, and the
       minimum is 16
   * - top 12
     - an extra partial z sweep in every later ghost pass: the sums are unchanged and the pass is
       longer (12,355 cycles against 11,654 in the passes run), and the interface gives no pass
       duration
   * - top 18
     - the south east field bus gate stays open, so ``fb_out_data`` changes while
       ``fb_out_valid`` is low, where the interface leaves it undefined
   * - top 4
     - tile 1's flushes start two cycles late, with the same beats
   * - tile 96
     - a term of ``tile_idle`` that never decides its value
   * - tile 106
     - ``tile_idle`` falls one cycle late after a record arrives, against the tile's port rule;
       the top hides it, since the pass control waits for 16 idle cycles, so only a bench at the
       tile's own ports can catch it, and there is none yet
