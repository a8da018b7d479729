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

Sign-off function checks
========================

.. list-table:: ``signoff run ... --only lock,design,bench,coverage,mutants -j 4``
   :header-rows: 1

   * - level
     - run
     - bench runs
     - coverage, lines and branches
     - mutants, all and control
   * - top
     - before: committed testbench and RTL
     - 10 of 10
     - 99.3%, 99.0%
     - 26 of 30, 17 of 20
   * - top
     - after: ``pass_time`` run added
     - 11 of 11
     - 99.3%, 99.0%
     - 27 of 30, 17 of 20
   * - tile
     - before: tested where it stands in the top's testbench
     - 10 of 10
     - 100%, 100%
     - 29 of 30, 18 of 20
   * - tile
     - after: tile testbench added as an extra bench
     - 11 of 11, and 3 of 3 of the tile testbench
     - 100%, 100%
     - 29 of 30, 19 of 20

The runs before are those of commit ``46b1d11``. The runs after are on commit ``a9900d1``, with the
RTL of ``7c6ef2c``, whose readout gather changed the top's draw, and the testbench changes
described here. At a release
the tile's figures are those of the top's testbench alone, 29 of 30 and 18 of 20, because the
sign-off command does not count an extra bench there. On ``46b1d11`` with the same testbench the
top also reached 27 of 30 and 17 of 20.

``make bench`` failed on every run at ``46b1d11``: the simulator reported ``fb_out_valid x`` at
0 ns and then ran out of memory. It took the testbench without a time unit while the cell
models carry one, so every delay of the testbench rounded to zero. Both testbenches now begin
with a timescale of 1 ns / 1 ps, and all eleven runs pass in 11 s on four threads. The
sign-off command's runs after took 8.6 s at the top and 5.4 s at the tile (``rtl_simulation_s``).

The four branches left uncovered at the top are the saturation of the 32-bit ``DROPPED`` and
``STALLS`` counts and one default arm of the pass control.

Survivors
=========

The committed testbench left ten survivors. The readout gather of ``7c6ef2c`` renumbered the top's
draw and replaced the first top survivor by another bit of the same addend, so the table gives
the number in the run after, with the earlier one in parentheses where it differs. Two survivors
get a new test that kills them. Six change no value at any port under the inputs that the
interface allows and are listed as equivalent, with the reason from the RTL. Two remain, because
all that they change is a value or a latency that the specification leaves free.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - answer
   * - tile 106
     - ``tile_idle`` falls one cycle late after a record arrives, because the queue's idle term
       waits for the issue register instead of the record count
     - killed by the tile testbench (run ``steady`` in the sign-off command), which checks that
       ``tile_idle`` falls in the cycle after a record or ``deposit_end`` arrives, as
       *Orizaba-PMD interface* (Tile ports) states
   * - top 13 (12)
     - the grid sequencer leaves ``axis`` at its last value after a ghost sum, so every later
       ghost sum starts with a partial z sweep of 29 periods. The sums are unchanged and each
       later pass is 116 cycles longer
     - killed by the run ``pass_time``
   * - tile 96
     - drops ``!issue_valid`` from the queue's idle term
     - equivalent. A token in the issue register with an empty queue and no flush is the last
       step of its particle or flush. The step before it then sits in the window's first token
       stage, whose hold is the issue register's, so ``window_idle`` and ``tile_idle`` are low
       in every cycle in which the dropped term would have decided
   * - top 103
     - ``take_add`` of merge 4 no longer checks ``sequencer_active && !readout_active``
     - equivalent. ``sequencer_add`` and ``sequencer_active`` are registered from the same
       sequencer state, and add is set only in ``SUM``, where active is set.
       ``readout_active`` is the readout's ``STREAM`` state, which runs only in a readout pass
       after the fill, while ``SUM`` runs only at the end of a deposit pass, and the pass
       control runs one pass at a time
   * - top 105
     - lane 3 of merge 1's addend follows ``flush_data`` in every cycle without a field load,
       ghost passes included
     - equivalent. Lane 3 is loaded in the cycle that the add or copy is taken
       (``field_load[3]``, which the merge's own assertion requires), and the write follows in
       the next cycle, so no cycle without a load lies between the load and its use
   * - top 3
     - bit 12 of lane 3 of merge 5's addend (lane 1 before) inverts in every cycle that the lane
       holds during a ghost pass
     - equivalent. Lane 3 never holds between its load and the write, as for 105. Lane 1 is
       loaded at ``field_load[1]`` and holds for exactly two cycles before the write, so its
       bit was inverted twice. A deposit beat is loaded outside the ghost passes, where no lane
       holds
   * - top 104, tile 24
     - the lane copy of the hold, take and restart selects in one lane loses its reset
     - equivalent. The copy is registered from the window's selects, which are zero from the
       first reset edge on, so the copy is zero from the second. What it holds in the cycle
       after the first edge reaches only window accumulators of groups whose
       ``window_valid`` is reset, and the first token after a reset restarts every group. A
       scratch copy of the tile without the lane reset passed the tile testbench's ``reset``
       run with resets of 16 cycles and of one cycle, six seeds each
   * - top 19 (18)
     - the south east clock gate of the field bus stays open, so bits 255:128 of
       ``fb_out_data`` change in cycles where ``fb_out_valid`` is low
     - survives. *Orizaba-PMD interface* (Field bus) leaves ``fb_out_data`` undefined in those
       cycles, so no test may demand a value there. The bench's field-bus monitor would kill it
       if the interface stated that the data holds its last valid word
   * - top 4
     - tile 1's flush unit waits for the slot of corner ``pointer + 4``, so each cell's beats
       start two cycles later, with the same beats in the same order
     - survives. The specification fixes no latency from a window change to the first beat,
       and at four particles a cell the later start still frees every shadow slot before it is
       needed, so no stall or rate figure moves

New tests
=========

Tile testbench
--------------

``tb/pmd_tile_tb.sv`` drives one ``pmd_tile`` at its own ports as the feeder and merge would.
It sends one or two records a cycle within eight credits, with slot 1 alone now and then, ends
each pass with ``deposit_end`` one to four cycles after its last record, and starts the next
pass once ``tile_idle`` is high, as the pass control does. The records and the expected flush
beats come from ``model/make_cases.py`` (``tests/cases/tile_*``), which sums the reference
model's weights and products for every run of records in one cell, and checks that the beats
added up at their nodes give the model's bank before the ghost sum. The case ``stream`` has
four passes: cells of one to six records with one cell met again later in the pass, a pass that
starts in the last cell of the one before, a one-record pass, an empty pass, and a pass with
offset and value extremes and sums that wrap. The case ``steady`` holds 64 cells of four
records.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every flush beat, node and data, equals the model's next beat, and no beat follows the
       last one
     - *Orizaba-PMD interface* (Tile ports): eight beats a flush in corner order, flushes in
       the order of their window changes
   * - a beat held while ``flush_ready`` is low does not change or disappear
     - valid and ready handshake of the flush link
   * - ``tile_idle`` is low in the cycle after a record or ``deposit_end`` was taken
     - *Orizaba-PMD interface* (Tile ports)
   * - while ``tile_idle`` is high, no beat waits, every pass sent has had its
       ``deposit_end``, all its beats were taken and every credit has come back
     - meaning of ``tile_idle`` in *Orizaba-PMD interface* (Tile ports)
   * - never more credits than records, and the tile is idle within 400 cycles of each
       ``deposit_end``
     - credits in *Orizaba-PMD specification* (Queue and credits)
   * - from the second reset edge on: no beat, credit or stall, and ``tile_idle`` high
     - synchronous reset of the tile's control flops
   * - ``steady`` only: with ``flush_ready`` low in the cycle after each taken beat, as the
       merge does, no stall, and the 256 records take at most 4 x 256 + 60 cycles
     - *Orizaba-PMD specification* (Rate at four particles a cell)

The runs are ``stream`` (link and flush output with random gaps, then again at full rate after
a reset), ``steady`` and ``reset`` (three resets of 16 cycles at random points in mid-pass, then
the whole case). None takes more than about 2,600 cycles. The tile's sign-off configuration
names the testbench under ``[[extra_bench]]``, so it counts for coverage and mutants but not at
a release.

Empty deposit passes
--------------------

The run ``pass_time`` of the top's testbench sends five deposit passes whose only pair is the
last one with no record. Such a pass does the same work every time: 16 idle cycles and a ghost
sum of 448 cycles (*Orizaba-PMD specification*, Ghost sum). The run measures the core cycles
from the last pair to the first ``STATUS`` read without ``BUSY`` and fails when the passes lie
more than five pclk periods apart (54 cycles), which covers the acknowledge's crossing and the
polling. It then runs the ``small`` case to see the block work after them. On the RTL every
pass took 508 cycles. The test uses neither the readout nor its timing.

How each check was seen to fail
-------------------------------

Each check was run on a scratch copy of the RTL with one change, outside the repository, or on
an input that the testbench or the generator must refuse.

.. list-table::
   :header-rows: 1

   * - change in the scratch copy
     - run
     - first message
   * - mutant tile 106 (``queue_empty`` dropped from ``queue_idle``)
     - stream
     - ``tile_idle high in the cycle after a record arrived``
   * - ``tile_idle`` without ``flush_idle``
     - stream
     - ``tile_idle high with a flush beat waiting``
   * - ``tile_idle`` without ``window_idle``
     - stream
     - ``tile_idle high after 576 of 584 beats``, then ``tile not idle 400 cycles after
       deposit_end``
   * - mutant tile 106, the same run
     - stream
     - ``tile_idle high with 1 records and no deposit_end behind them``
   * - ``rec_credit`` lost when the queue drains to empty
     - stream
     - ``tile_idle high with 149 of 150 credits returned``
   * - ``rec_credit`` also raised in held cycles
     - stream
     - ``credit ... returned for ... records``, among others
   * - ``rec_credit`` never raised
     - stream
     - ``watchdog expired``
   * - x offset of the beat node taken from the wrong pointer bit
     - stream
     - ``flush beat 1: expected node a2 ..., got node a1 ...``
   * - a beat loaded into the output register while one is held
     - stream
     - ``flush beat changed or withdrawn before it was taken``
   * - every token restarts the window
     - stream
     - ``flush beat ... beyond the 696 of the case`` and ``... of 696 flush beats after the
       case``
   * - ``end_pending`` never clears
     - stream
     - ``tile not idle 400 cycles after deposit_end``
   * - ``flush_valid`` without its reset
     - reset
     - ``in reset: flush_valid x, rec_credit 0, stall 0, tile_idle x``
   * - the window stalls one cycle at every window change
     - steady
     - ``stall at four records a cell with the merge's rhythm`` and ``256 records took ...
       cycles, expected at most 1084``
   * - run outside the project's root, so that no case loads
     - stream
     - ``tile case stream did not load``
   * - one bit of one expected beat inverted before the case is written
     - generator
     - ``AssertionError`` at the beat sum, and no file written
   * - a run name that the testbench does not know
     - nonsense
     - ``unknown test nonsense``
   * - mutant top 12 of ``46b1d11`` (``axis`` not set back in ``IDLE``)
     - pass_time
     - ``empty deposit passes took 508 to 636 cycles, more than 54 apart``; the sign-off run
       after names ``pass_time`` as the run that caught it

Commands
========

The top's testbench, from the project's root::

    make bench BENCH_BUILD=build/mutants/bench THREADS=4

The sign-off function checks at both levels, each with its own output folder::

    signoff run signoff/pmd_tile.toml --only lock,design,bench,coverage,mutants --out build/mutants/so_tile -j 4
    signoff run signoff/pmd_top.toml --only lock,design,bench,coverage,mutants --out build/mutants/so_top -j 4

The tile cases are written with the others by ``python3 model/make_cases.py``. The tile
testbench alone, with the tile's RTL files from ``designs/pmd_tile.json``, runs in the simulator
as any testbench does, with ``+test=stream``, ``+test=steady`` or ``+test=reset``.

Open
====

``make bench`` runs only the top's testbench. The tile testbench runs in the sign-off command
and by hand. Mutants top 4 and top 19 survive for the reasons in the table, and the tile's
mutant 106 counts as killed only outside a release.
