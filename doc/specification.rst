==========================
Orizaba-PMD specification
==========================

Orizaba-PMD deposits the charge and current of particles, sorted by cell,
onto the grid of one compute cluster. Eight copies of one hardened tile
(``pmd_tile``) form the cloud-in-cell weights and accumulate one cell at a
time in flops. The top (``pmd_top``) merges each finished cell into eight
SRAM brick banks, adds the ghost planes into the neighbouring bricks, checks
continuity against the previous step's charge, held in eight more banks, and
streams the grid out. A 256-bit field bus from the mesh solver to the
particle pusher crosses the block. The design is implemented in ASAP7 at
1.0625 GHz (941 ps) at SS, 0.63 V and 100 C, with about 253,000 cells.

Ports, formats, arithmetic, registers and the visible effect of each reset
are given in *Orizaba-PMD interface* and are not repeated here. Every figure
below that depends on synthesis or placement is an estimate until the run
named in `Budgets`_ has produced it.

Structure
=========

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
   * - tile, hardened
     - ``pmd_tile``
     - ``u_tile0`` to ``u_tile7``
     - 27,000 each
   * - top
     - ``pmd_top``
     - one
     - 36,600 own (see `Top size`_), 252,600 with the tiles

Tile ``t`` owns brick ``t`` and feeds merge ``t``, which owns brick bank
``t``. Every unit is one module in one file. SRAMs, clock gates and
synchronizers are used only through ``pmd_sram_brick``, ``pmd_sram_prev``,
``pmd_clock_gate`` and ``pmd_sync``.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``pmd_tile_queue``
     - tile
     - eight-record queue, two writes a cycle, credit return
   * - ``pmd_weight``
     - tile
     - corner weights, rounded once to 15 fraction bits
   * - ``pmd_charge_velocity``
     - tile
     - q·vx, q·vy, q·vz, rounded and saturated to 16 bits
   * - ``pmd_deposit_lane``
     - tile
     - one 17 x 16 multiplier and its accumulators (``DEPOSIT_LANES`` of them)
   * - ``pmd_window``
     - tile
     - window and shadow accumulators, window change, stall
   * - ``pmd_flush``
     - tile
     - shadow to beats with node address, two-beat output buffer
   * - ``pmd_feeder``
     - top
     - pair queue, ghost-plane drop and count, steering by brick, tile credits
   * - ``pmd_merge``
     - top
     - read-modify-write of flush and ghost beats into its brick bank (eight)
   * - ``pmd_grid_sequencer``
     - top
     - init, ghost sum, and the ghost fill at the start of a readout
   * - ``pmd_read_gather``
     - top
     - read data of one half of the bank band, combined into one word (two)
   * - ``pmd_readout``
     - top
     - residuals, per-brick sum and maximum, readout link, previous-charge
       copy, clear
   * - ``pmd_apb_regs``
     - top
     - APB registers and the APB side of the command handshake
   * - ``pmd_pass_control``
     - top
     - core side of the handshake, pass sequencing, stall count
   * - ``pmd_field_bus``
     - top
     - 256-bit pipeline of two stages, no reset

Data flow
=========

Pairs of records enter the feeder, which drops records in ghost planes,
counts them, and steers each remaining record to the tile of its brick over a
two-record link. A tile turns each record into eight corner weights and three
charge-velocity products, then multiplies and adds 32 products (eight corners
of rho, Jx, Jy and Jz) into a window of 32 accumulators. When the cell
changes, the window's contents move to a shadow copy and leave the tile as
eight beats, one per corner, each a grid word with its node address. Merge
``t`` adds each beat of tile ``t`` into brick bank ``t``.

After the last pair and the last flush the grid sequencer runs the ghost
sum. A readout pass first has the sequencer fill the ghost nodes that the
residual needs, then streams grid words and residual sums on the readout
link, copies rho to the previous-charge banks and clears the brick banks.
Passes are started from APB. The field bus shares only the clock with the
rest.

Tile
====

Queue and credits
-----------------

The queue holds eight records, takes up to two a cycle and returns a credit
(``rec_credit``) for each entry read out. Under the sender's order of
*Orizaba-PMD interface* (Sender's order) a tile receives the four records of
a cell in two cycles out of every 16, and reads one every four cycles. Eight
credits hold two such frames, so a frame can be sent while the previous one
is still outstanding, as long as the frame before that has returned all its
credits. At four particles a cell the last record of a frame leaves the
queue about 13 cycles after it arrived, and the frame after next arrives 32
cycles after that frame, so the link keeps full rate for a credit round trip
(feeder register, queue, credit flop, feeder counter) of up to about 19
cycles. The loop as designed takes a few.

Weights and products
--------------------

The weight stage works one corner group at a time, in step with the lanes.
With eight lanes a group is the corner pair ``2k`` and ``2k + 1``, which share
dy and dz, so the stage forms the exact product wy·wz once and both x corners
from it, then rounds each corner once. The charge-velocity stage forms the
three products once per particle, before the particle's first lane cycle.
Both stages are pipelined ahead of the lanes, and their latency does not
affect the rate.

Deposit lanes
-------------

A tile has ``DEPOSIT_LANES`` (D) lanes and takes one particle every 32/D
cycles. Lanes are corner-major. In cycle ``k`` of a particle, lane ``j`` adds
quantity ``j mod 4`` (rho, Jx, Jy, Jz) of corner ``(D/4)·k + j div 4``. Each
lane therefore owns 32/D window accumulators and as many shadow
accumulators. Corner group ``k`` (D/4 corners) is complete after cycle ``k``
of the cell's last particle.

The lane's product (17-bit unsigned weight times signed 16-bit value) is
registered. Each accumulator has its own 32-bit adder, so the accumulator
loop is exactly one add and one two-way select (add, or restart from the
product) in one cycle. The window-change and stall selects reach all 1,024
window bits, so they are registered and replicated in every lane.

Window, shadow and flush
------------------------

The window holds the current cell. When a particle of another cell reaches
the lanes, each corner group moves to its shadow slot in the cycle that its
first new product arrives, and its accumulators restart from that product. The
groups therefore leave one per cycle, in the same order as they fill. A
group that held no cell (the first cell of a pass) moves nothing.

The flush unit reads the shadow in corner order, one corner per cycle, into a
two-beat buffer that drives ``flush_valid``, ``flush_node`` and
``flush_data`` from flops. A beat can enter the buffer in the cycle after its
group moved, and a shadow slot is free once all its corners are in the
buffer. The merge takes a beat at most every second cycle, and the second
buffer entry lets the shadow keep moving while the merge is busy. After
``deposit_end``, once the queue and pipeline are empty, the window moves to
the shadow as at a cell change and the last cell is flushed.

Stall
-----

A group moves only into an empty shadow slot. The decision is made in the
cycle before the move, from the slot's state as it will be in the cycle of
the move, and registered, so the hold select in the accumulator loop comes
from a flop. If the slot will still be full, the tile holds the product and
everything behind it for that cycle and raises ``stall``. ``STALLS`` counts
the cycles in which any tile stalls.

Rate at four particles a cell
-----------------------------

At D = 8 a cell of four particles occupies the lanes for 16 cycles (t to
t + 15). Its eight beats need 16 bank cycles, so the merge must be busy in
every cycle. The table follows cell N from the first cycle of cell N + 1, in
steady state. A move at cycle n takes effect at the end of cycle n.

.. list-table::
   :header-rows: 1

   * - cycle
     - lanes (cell N + 1)
     - shadow
     - into the buffer
     - merge
   * - t + 16
     - corners 0, 1
     - pair 0 moves
     -
     - reads corner 7 of cell N - 1
   * - t + 17
     - corners 2, 3
     - pair 1 moves
     - corner 0
     - writes
   * - t + 18
     - corners 4, 5
     - pair 2 moves, pair 0 free
     - corner 1
     - reads corner 0
   * - t + 19
     - corners 6, 7
     - pair 3 moves
     - corner 2
     - writes
   * - t + 20
     - corners 0, 1
     - pair 1 free
     - corner 3
     - reads corner 1
   * - t + 22
     -
     -
     - corner 4
     - reads corner 2
   * - t + 24
     -
     - pair 2 free
     - corner 5
     - reads corner 3
   * - t + 26
     -
     -
     - corner 6
     - reads corner 4
   * - t + 28
     -
     - pair 3 free
     - corner 7
     - reads corner 5
   * - t + 30
     -
     -
     -
     - reads corner 6
   * - t + 32 to t + 35
     - cell N + 2, corners 0 to 7
     - pairs 0 to 3 move
     -
     - reads corner 7 at t + 32, corner 0 of N + 1 at t + 34

The merge reads in even cycles and writes in odd ones without a gap, and each
cell's beats follow the previous cell's directly. The shadow pairs are free
at t + 18, t + 20, t + 24 and t + 28 and are needed again at t + 32 to
t + 35, at least six cycles later. The pattern repeats every 16 cycles, so no
stall occurs. A cell of five particles lasts 20 cycles, which leaves the
merge 20% slack. A cell of three lasts 12 cycles against the merge's 16, so
the tile stalls down to about three quarters of its rate. At D = 4 a cell of
four particles lasts 32 cycles and the merge is half busy.

Lane count
----------

``DEPOSIT_LANES`` must divide 32 and lie between 4 and 8, so it is 4 or 8.
The first synthesis of the tile set it to 8 (*Runs*, first synthesis of the
tile and the top): the tile came to 23,516 cells at 8 lanes and 20,855 at 4,
so 8 comes nearest the estimate of 27,000 cells, and only 8 gives two
particles a cycle for the block. The lanes and the accumulator loop meet
941 ps at SS at that size. The ``LANES`` register reports the value built.
In the patched sources the tile and the top take ``DEPOSIT_LANES`` from one
package, ``pmd_lanes_pkg``: 8, or ``PMD_DEPOSIT_LANES`` where the build
defines it, so the two cannot differ and the top's tile instances carry no
parameter. A four-lane top is built by defining ``PMD_DEPOSIT_LANES`` as 4 for
every source file; the hardened tile is synthesized with the same define.
Release 1.1's frozen top leaves its tiles at the default of 8 whatever its own
value.

Top
===

Feeder
------

The feeder lands each pair in a queue of two pairs, so ``part_ready`` comes
from a flop, and closes the link at once when ``rst_n`` is asserted. The
pair at the head leaves only when each tile that it feeds holds a credit for
each of its records, and its records then go to the tiles through one
register. A record whose cell lies in a ghost plane is counted and not sent.
After the pair flagged ``part_last`` the feeder sends ``deposit_end`` to every
tile behind that tile's last record.

Merge
-----

A merge reads its bank in the cycle that it takes a beat and writes in the
next cycle, with the four 32-bit adds between the SRAM's read data and its
write data. It therefore takes a beat every second cycle and needs neither
a bubble nor forwarding, because the next read always follows the last write.
The path from the macro's read data through the adders to its write data
starts and ends at the same macro clock pin, so clock skew does not enter it.
The merge also carries the ghost beats of the ghost sum, and drives
``merge_idle`` when it holds no beat and no pending write.

Passes and bank occupancy
-------------------------

Banks are single-port, so every cycle allows one read or one write. The table
counts accesses for one brick bank (B) and one previous-charge bank (P).

.. list-table::
   :header-rows: 1

   * - pass or phase
     - accesses per bank
     - cycles available
     - occupancy
   * - init
     - B and P: 256 writes
     - 256
     - 100%
   * - deposit, four particles a cell
     - B: 16 per cell (8 reads, 8 writes)
     - 16 per cell
     - 100%
   * - deposit, five particles a cell
     - B: 16 per cell
     - 20 per cell
     - 80%
   * - ghost sum
     - B: 436 (x 128, y 112, z 196)
     - 448
     - 97%
   * - ghost fill, start of readout
     - B: 91 reads, 91 writes
     - 376 (4 a node, over the 32-bit partner path)
     - 48%
   * - readout stream
     - B: 588 reads, 256 clears
     - 1,176 (8 a node)
     - 72%
   * - readout stream
     - P: 147 reads, 147 writes
     - 1,176
     - 25%

Ghost sum
---------

The ghost sum runs by itself after a deposit, in the order x, y, z, so that
contributions at edges and corners travel on through the later axes. For
each ghost node every bank reads its own ghost word, writes zero to it, reads
the owned word of its partner's matching ghost (brick ``b ^ 1``, ``b ^ 2`` or
``b ^ 4``) and writes the sum. The partners exchange the same positions, so
every bank does these four accesses for each of the 32, 28 and 49 ghost nodes
of the three axes. Clearing each ghost word as it is read keeps a second
deposit pass before the readout from adding it again.

A ghost word travels to the partner's merge 32 bits a cycle. The source merge
holds the word that it has read and sends rho, Jx, Jy and Jz in the four
cycles that follow, and the target merge loads each field into its addend as
it arrives. The last field arrives in the cycle of the target's read, so the
add and the write then follow as for a flush beat. Each node takes a period
of four cycles, in which the target of the previous node is read and written.

.. list-table::
   :header-rows: 1

   * - cycle of the period
     - bank access
   * - 0
     - read the ghost word of node n
   * - 1
     - read the owned word that node n - 1 adds into
   * - 2
     - write the sum for node n - 1
   * - 3
     - write zero to the ghost word of node n

Sources and targets of one axis never overlap, so the overlap needs no
forwarding. Each axis closes with one more period that only reads and writes
its last target, and the next axis starts after that write. The ghost sum
therefore takes (33 + 29 + 50) x 4 = 448 cycles, against 436 when each merge
took its partners' whole words.

The narrow path relieves the bank band, where M6 is the only horizontal layer
over the macros. Partner ``b ^ 2`` lies across the band's centre. With whole
words 8 x 128 = 1,024 read data wires crossed the centre for the ghost sum,
and at 32 bits 8 x 32 = 256 do. The readout takes the banks' read data
through two gathers, 2 x 256 wires (see `Readout`_). The
ghost fill at the start of a readout uses the same path and the same period
of four cycles.

Readout
-------

A readout starts with the ghost fill, run by the grid sequencer. Every bank
reads each owned node on a low face (21 in x, 21 in y, 49 in z) and its
partner writes it into the matching ghost word.

The stream then gives each owned node a window of eight steps in every brick
bank, bank ``b`` lagging bank 0 by ``b`` steps, so that one bank reads its
own word in each cycle and the words leave node-major and brick-minor.

.. list-table::
   :header-rows: 1

   * - step
     - access in the window of node (x, y, z)
   * - 0
     - read (x, y, z + 1), the +z neighbour
   * - 1
     - read (x, y + 1, z), the +y neighbour
   * - 2
     - read (x + 1, y, z), the x ghost at x = 6
   * - 3
     - read (x, y, z), and rho_prev from the previous-charge bank
   * - 4
     - clear (x, y, z)
   * - 5
     - clear (7, y, z) at x = 6
   * - 6
     - clear (x, 7, z) at y = 6, or one of the 18 ghost words that no
       residual reads, in windows with z = 0 and y below 3
   * - 7
     - clear (x, y, 3) at z = 2

A word is cleared in its own window, after every read of it as a neighbour,
because those reads fall in earlier windows. The window of (6, 6, 2) uses all
eight steps. The previous-charge bank writes rho three cycles after its read and
is next read eight steps later, at least eight cycles after the first read. A low
``rd_ready`` holds the schedule, and the eight residual words follow the last
grid word.

In each step exactly four banks read: the bank in step 3 its own word and its
rho_prev, and the banks in steps 2, 1 and 0 the Jx, Jy and Jz slices that the
residual needs. That is 128 + 32 + 3 x 32 = 256 bits. Each half of the band
has its own ``pmd_read_gather``, ``u_gather_west`` for bricks 0, 1, 4 and 5
and ``u_gather_east`` for bricks 2, 3, 6 and 7. It registers one 256-bit word
(own word, Jz, Jy and Jx slices, rho_prev) into which only the bank in the
matching step puts data, from per-bank selects that the readout registers
with the read. The readout ORs the two words, so 512 wires reach the centre
gap instead of the 1,280 bank outputs that made the first routed top (R3 in
*First routed layouts of the top*) overflow by 441 tracks at the band centre.
A gather must be placed beside its half's banks, in the gap between the inner
brick bank and the stack of previous banks next to the centre gap, because
the placer left to itself puts it next to the readout.

The gather register puts one cycle between a bank read and the readout. The
neighbour delay lines and stage 0 take their data two cycles after the read.
The word queue takes the own word in that cycle too, beside stage 0, so the
gather adds no cycle to the grid words and the six reserved words keep the
link at one word a cycle. The residual pipeline, the previous-charge copy and
the residual words are one cycle later.

Any four consecutive banks hold two of each half (west, west, east, east in
bank order), so the half that reads the own word needs 128 + 32 + 32 = 192
bits in that step, and the same half reads it for two steps in a row. Two
128-bit buses, one a half, would therefore need a backlog of two steps in each
half and a readout that realigns the late slices, under a schedule that
``rd_ready`` can stop in any step. Each gather carries the fixed 256-bit word
instead, in which every slot has one place.

Residual node
~~~~~~~~~~~~~

From release 1.2 the residual word also gives the owned node of the brick's
largest |r| (*Orizaba-PMD interface*, Readout). The node's address (z, y, x)
leaves stage 0 with its own word and passes through six 8-bit registers
(``b_node`` to ``g_node``), one beside each stage of the residual pipeline, so
that ``g_node`` is the node of ``g_magnitude``. Each brick's 8-bit
``brick_node`` is clocked by the gate of that brick's maximum and loads
``g_node`` whenever the maximum loads, and both clear at the start of a
readout. The maximum's compare is strict, so the first node in stream order
wins a tie and a brick whose residuals are all zero keeps node (0, 0, 0).
Release 1.2 adds the field as an ECO on the routed top of release 1.1
(*ECO of release 1.2*); the tile is unchanged.

End of a deposit pass
---------------------

Pass control starts the ghost sum after the last pair has been taken and
the feeder has sent every record, once every ``tile_idle`` and
``merge_idle`` has been high for 16 cycles in a row. The wait is longer than
a record's way from the feeder into a tile plus the registers on the idle
flags, so a record still on its way cannot be mistaken for an idle tile. The
flush link has no register between the tile's buffer and the merge, so a beat
is always held by one of them.

Field bus
---------

The field bus is two register stages per row. Bits 127:0 and the valid cross
the north row, bits 255:128 the south row. Stage 1 sits in the row's first
channel and stage 2 in its last channel. The data flops load only with a
valid word in the east stage, through one clock gate per row, while the west
stage's data and both valid flops load every cycle. None has a reset, so the latency stays two cycles through
a core reset. The bus must never gain a stage, because the pusher's schedule
depends on it.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - wrapper
   * - brick bank, 256 x 128
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - ``pmd_sram_brick``
   * - previous charge, 256 x 32
     - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - ``pmd_sram_prev``

Both macros are single-port, block M1 to M4, and have their pins on the left
edge on M4. They are placed unrotated (R0 or MY). A read in cycle n gives
its data after the rising edge that ends it (218 ps typical), for use in
cycle n + 1. The wrappers define read data only in the cycle after a read,
so no unit relies on the macro holding it. A write replaces the whole word.

The kit's simulation models OR a write into the stored word. The project
therefore supplies its own models under the macros' names, which overwrite
and otherwise behave as the kit's (an unknown address or write enable with
the macro enabled corrupts the array, and read data is unknown after a cycle
without enable). The bench and the gate-level runs use them. The macros'
Liberty is typical only and is derated by 10% in sign-off, so every timing
figure through a macro is an estimate. No reset clears a macro.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - core
     - ``clk``
     - 941 ps
     - 10 ns
     - tiles, feeder, merges, banks, sequencer, readout, pass control, field bus
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - ``pmd_apb_regs``

The clocks are asynchronous to each other. Uncertainty is 28 ps for setup and
8 ps for hold, with 5% OCV. The modes are ``func`` and ``shift`` (both
clocks at 100 MHz with ``scan_en`` high).

Reset distribution
------------------

Each reset port feeds one reset synchronizer for every unit and tile of its
domain (twenty in the core domain and one in the APB domain), built from
flops with an asynchronous clear, which are not scannable and stay out of the
chains. Each synchronizer is placed near its loads, asserts as soon as the
port is asserted and releases at the second edge after the port rises, or at
the third when the port rises close to an edge, so units may leave reset one
cycle apart. That is harmless, because no unit acts before a command has
crossed the handshake. Every control flop uses its unit's synchronizer output
as a synchronous reset. Datapath flops have no reset.

The handshake outputs of the top's ports (``part_ready``, ``rd_valid`` and
``apb_pready``) are gated by the synchronizer of the unit behind them, so they
fall as soon as the reset port is asserted and cannot rise before that unit
has left reset. No port accepts a transfer while the logic behind it is in
reset.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it must clear
     - needed
   * - ``rst_n``
     - the unit's synchronizer, the lane copy in the tile, then the
       synchronous reset itself
     - 3 core edges
   * - ``rst_n``
     - the APB side must see the core reset through its two-flop
       synchronizer and cancel an outstanding request (two edges to capture
       the level cleanly, one to act, one period of unknown phase)
     - 4 pclk periods, 40 ns
   * - ``presetn``
     - synchronizer, then the synchronous reset
     - 2 pclk edges, up to 20 ns
   * - ``presetn``
     - the request falls at that third edge, and the core's synchronizers
       must see it low and see the APB reset
     - 2 more core edges
   * - ``presetn``
     - the status synchronizers in the APB domain (acknowledge, core reset)
       carry no reset and must have sampled the core's state by release
     - 2 pclk edges, inside the reset

Both minimums in *Orizaba-PMD interface* (Resets), 40 ns and 16 core cycles,
cover these needs. In ``func`` 40 ns is the binding figure (42 core cycles).
The 16 core cycles bind when the core clock is slow, as in ``shift``, and
leave room for deeper pipelines after placement. Pipelines need no
flush, because their valid flags are reset and their data flops are not. The
field bus is not reset, and the banks are not cleared.

One domain in reset
-------------------

The visible behaviour is given in *Orizaba-PMD interface* (Resets). It comes
from these rules:

* A core reset resets the pass control, feeder, tiles, merges, sequencer and
  readout, and drops the acknowledge. The APB side sees the core reset
  through a synchronizer, cancels its request and clears ``BUSY``.
* The core's synchronizer of the request has no reset, and the core accepts a
  command only after it has seen the request low since its own reset or its
  last acceptance. A request left high across a core reset never starts a
  pass.
* An APB reset clears the request. The core sees the APB reset through its own
  synchronizer and accepts nothing while it lasts. A pass already accepted
  runs on the copied configuration, and its acknowledge, carried by a
  synchronizer without reset, keeps ``BUSY`` set from the first cycle after
  the APB reset.

Command handshake
-----------------

Commands use a four-phase request and acknowledge across the two clocks.

.. list-table::
   :header-rows: 1

   * - step
     - APB side
     - core side
   * - 1
     - an accepted ``CMD`` write sets ``BUSY``, the command code and the
       request at the same edge
     -
   * - 2
     -
     - on the synchronized request, if seen low before and idle, copies the
       code and ``CONFIG.SHIFT``, starts the pass, raises the acknowledge
   * - 3
     - on the synchronized acknowledge, drops the request
     -
   * - 4
     -
     - drops the acknowledge once the pass has finished and the request is
       seen low
   * - 5
     - on the acknowledge's fall clears ``BUSY``, and after a deposit copies
       ``DROPPED`` and ``STALLS`` unless the core reset is seen in the same
       cycle
     -

``BUSY`` reads as set from step 1 to step 5 and while the synchronized
acknowledge is high, and as clear while the core reset is seen. A core
reset clears the APB side's synchronizer at once, and the APB side sees it
after one pclk edge. The acknowledge drops at the next core edge and needs
two pclk edges through its synchronizer, so the APB side never sees the
acknowledge fall before it sees the reset, and an aborted deposit never
overwrites the counts. The core holds its counts from the end of a deposit
until it accepts the next one, which cannot happen before step 5.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - request
     - pclk, clk
     - two-flop synchronizer without reset
   * - command code, ``SHIFT``
     - pclk, clk
     - data qualified by the request, stable from step 1 until the core
       accepts at step 2, paths held to one core period by a max-delay
       constraint
   * - acknowledge
     - clk, pclk
     - two-flop synchronizer without reset
   * - core reset
     - ``rst_n``, pclk
     - two-flop synchronizer without reset
   * - APB reset
     - pclk, clk
     - two-flop synchronizer without reset
   * - dropped and stall counts
     - clk, pclk
     - data qualified by the acknowledge's fall, held by the core
   * - ``rst_n``, ``presetn``
     - port, own domain
     - reset synchronizer, with a max-delay constraint on the paths
       through its clear to the gated handshake ports

Scan
====

Every flop except those of the reset synchronizers is an SDFH scan flop.
These have only an inverting output, so each chain inverts once per flop and
the shift simulation expects the stitched parity. Clock gates take
``scan_en`` on their test enable, so every flop shifts. Chains never mix
clock domains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - order
     - flops (R6)
   * - ``scan_in[4t + k]`` to ``scan_out[4t + k]``, t = 0 to 7, k = 0 to 3
     - clk
     - chain k of tile t, then a 32nd of the top's core flops
     - 1,249 or 1,250 (1.2: 1,252 or 1,253)
   * - ``scan_apb_in`` to ``scan_apb_out``
     - pclk
     - every APB-domain flop
     - 78

The length of a core chain is derived, not fixed. The 32 chains share every
core-domain scan flop of the eight tiles and the top, within one flop of each
other, so a chain holds that count divided by 32. The routed tile (*First
routed layouts of the tile*) has 3,947 scan flops in chains of 987, 987, 987
and 986. In R3 (*First routed layouts of the top*) the top has 7,849
core-domain scan flops, 245 or 246 a chain:

.. list-table::
   :header-rows: 1

   * - unit
     - core scan flops (R3)
   * - ``pmd_readout``
     - 2,532
   * - ``pmd_feeder``
     - 2,442
   * - ``pmd_merge``, eight
     - 2,224
   * - ``pmd_field_bus``
     - 514
   * - ``pmd_pass_control`` with its request synchronizer
     - 83
   * - ``pmd_grid_sequencer``
     - 54

This gave (8 x 3,947 + 7,849) / 32 = 39,425 / 32, 31 chains of 1,232 flops
and one of 1,233. The APB chain holds the 76 flops of ``pmd_apb_regs`` and the
two of its acknowledge synchronizer. No scan port is added when the flop count
changes. Every chain moves by a 32nd of the change instead. With the readout's
gather stage the routed top of R6 (*Closure of the top*) has 8,406 core-domain
scan flops, so (8 x 3,947 + 8,406) / 32 = 39,982 / 32 gives 18 chains of 1,249
flops and 14 of 1,250. One load of the longest chain takes 1,250 shift
cycles, 12.5 us at 100 MHz. Release 1.2 adds 112 core-domain scan flops (the node
registers), so (8 x 3,947 + 8,518) / 32 = 40,094 / 32 gives 30 chains of 1,253
flops and two of 1,252, and one load takes 1,253 shift cycles, 12.53 us at 100
MHz. Each chain takes its three or four new flops ahead of its flop nearest to
them.
The final count is the one that the project's scan shift
simulation traces on the routed top, and it is recorded with that run.
The tile pins keep the drivers that the RTL gives them, and only ``scan_out``
is rewired by stitching. Hold on the links from each tile chain into the top
flops is checked in ``shift`` at the fast corner.

Floorplan and clocking
======================

The floorplan follows the data flow. Particles come in from the north, tiles
sit in two rows, and the banks lie in a band between the rows, each under or
over its own tile. The readout and APB leave to the south, and the field bus
runs west to east over the rows. The tables below derive the plan from cell
counts. The figures measured since, each with the run that produced it, are
given in `Measured floorplan`_.

Tile size
---------

.. list-table::
   :header-rows: 1

   * - step
     - arithmetic
     - result
   * - cell area
     - 27,000 x 0.105 um²
     - 2,835 um²
   * - growth in the flow (buffers, clock tree, hold)
     - x 1.15
     - 3,260 um²
   * - core at 58%
     - / 0.58
     - 5,621 um²
   * - 2:1 core on the placement grid
     - 98 x 0.54 um by 392 rows of 0.27 um
     - 52.92 x 105.84 um, 58.2%
   * - die on the tile grid (x 0.432, y 2.16 um)
     - 125 x 0.432 by 50 x 2.16
     - 54.00 x 108.00 um

The outline of release 1.0 (57.888 x 116.64 um, *Measured floorplan*) is
kept in release 1.1, so that the top and its ports stay where they are. The
flow derives an outline from the cell area at 58% and reports it beside the
kept one. The gated netlist fills the kept outline to 55.6% at the floorplan
and 57.2% when placed, inside the 58% ± 3 of the floorplan check, which also
fails on any other outline.

The tile stands upright with its ports on the east edge in R0, on M4. The
record and flush pins are in the half of the edge nearer the band in both
rows, because the south row is placed MX and R180. The tile routes on M1 to
M5 and brings VDD and VSS out as M5 straps. Every port is registered inside
the tile, and every path across the boundary runs from a flop to a flop.

Top size
--------

The top's own logic was first put at 18,000 cells. Synthesis with the tiles
as black boxes gives 36,608 cells in R3 (*First routed layouts of the top*):
36,584 standard cells, the 16 SRAMs and the eight tiles. The figures by unit
are each module's own cells in the hierarchical cell report of that
synthesis, times its instances, and they add up to the total. The merges, the
readout and the feeder hold 88% of the standard cells.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells (R3 synthesis)
     - area (um²)
   * - ``pmd_merge``
     - 8
     - 15,600 (1,950 each)
     - 2,000.1
   * - ``pmd_readout``
     - 1
     - 10,065
     - 1,535.5
   * - ``pmd_feeder``
     - 1
     - 6,545
     - 1,153.5
   * - ``pmd_top`` itself, between the units
     - 1
     - 2,693
     - 145.2
   * - ``pmd_field_bus``
     - 1
     - 771
     - 161.1
   * - ``pmd_apb_regs``
     - 1
     - 270
     - 37.7
   * - ``pmd_pass_control``
     - 1
     - 239
     - 38.3
   * - ``pmd_grid_sequencer``
     - 1
     - 236
     - 32.7
   * - ``pmd_sram_prev``, logic beside the macro
     - 8
     - 88
     - 9.5
   * - ``pmd_sync``
     - 25
     - 75
     - 19.7
   * - ``pmd_clock_gate``
     - 2
     - 2
     - 0.5
   * - standard cells
     -
     - 36,584
     - 5,133.9
   * - SRAM macros
     - 16
     - 16
     - 13,759.4
   * - ``pmd_tile``, black box
     - 8
     - 8
     - 31,107.2
   * - total
     -
     - 36,608
     - 50,000.5

Of the 2,693 cells in the top module itself, 2,240 are inverters on flop
outputs that leave a unit (1,649 on the feeder's outputs to the tiles, 271 on
the readout's and 257 on the field bus's). The other 453 mostly join the
readout, the sequencer and the APB registers to the merges, the banks and the
ports. Areas are those of synthesis, before scan flops, buffers and repair.
The routed top of R3 has 52,830 cells of 7,101.9 um², fill and taps left out.
The readout's row will grow with its gather stage.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - channels between tiles (three per row)
     - 27 x 0.432
     - 11.664 um each
   * - die width
     - 4 x 54.00 + 3 x 11.664
     - 250.992 um
   * - channel south of the band
     - 5 x 2.16
     - 10.80 um
   * - bank band
     - height of a brick bank
     - 84.00 um
   * - channel north of the band
     - to the 2.16 um grid
     - 11.04 um
   * - die height
     - 2 x 108 + 10.80 + 84 + 11.04
     - 321.84 um
   * - die area
     - 250.992 x 321.84
     - 80,780 um² (0.081 mm²)

The core equals the die. North row T0 R0, T1 MY, T2 R0, T3 MY, so T0 and T1
share the port channel between them, as do T2 and T3. South row T4 MX, T5
R180, T6 MX, T7 R180.

The band holds twelve macro columns: eight brick banks and four stacked pairs
of previous banks, 167.2 um of macros in 250.992 um, which leaves 83.8 um of
gaps in thirteen places. Under each tile column lie the brick banks of its
north and south tiles, facing each other across a merge gap of 10.80 um that
holds both merges, and the stacked previous banks of the same two bricks. The
widest gap is the 11.664 um centre gap, which holds the readout, the
sequencer, pass control and the APB logic. The feeder sits in the north
channel. The top's own standard cells take 5,134 um² in synthesis and
7,102 um² routed in R3 (x 1.38 with scan flops, buffers, the clock tree and
repair), about 35% of the 20,000 um² of channels, and the merge gaps are the
densest part.

The field bus stages are fenced in a strip down the middle of their port
channels. No other unit is fenced. Fencing the feeder's pair registers under
the particle pins, or the merges in their merge gaps, shortened their paths
but crowded the channel's routing tracks several times over, as recorded in
*Placement of the top*.

Measured floorplan
------------------

The tile is larger than planned, so the top grows with it. Every channel stays
within 12 um. The channel widths are those of the project's channel check on
the placed DEF.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - measured
     - run
   * - tile die
     - 54.00 x 108.00 um
     - 57.888 x 116.64 um
     - routed tile, its abstract
   * - tile utilization
     - 58%
     - 58.5% placed, 60.4% routed
     - tile placement, and *First routed layouts of the tile* (second layout)
   * - top die
     - 250.992 x 321.84 um
     - 266.544 x 343.44 um
     - top placement P8
   * - top core
     - the die
     - 266.544 x 339.12 um (one 2.16 um row step off the north and south
       edges)
     - P8
   * - die area
     - 80,780 um²
     - 91,542 um²
     - P8
   * - channels between tiles
     - 11.664 um
     - 11.664 um
     - P8
   * - channels north and south of the band
     - 11.04 and 10.80 um
     - 11.04 and 10.776 um
     - P8
   * - band gaps, west to centre (previous pins, merge, back, merge, backs,
       centre)
     - 6.15, 10.80, 2.16, 10.80, 6.15, 11.664 um
     - 10.02, 10.80, 2.16, 10.80, 10.104, 11.576 um
     - P8
   * - top cells, synthesis with the tile as a black box
     - 36,600 (first 18,000)
     - 36,608 (7,973 registers)
     - R3
   * - top cells placed, after scan, port buffers and repair (no taps)
     -
     - 61,157, 7,940.9 um²
     - P8
   * - utilization of the core less the blocks
     - 35% (first 11%)
     - 35.6%
     - P8
   * - utilization of the core, blocks included
     -
     - 84.1%
     - P8

Routing and the field bus
-------------------------

The tiles own M1 to M5. The top routes signals on M1 to M7 and keeps M8 and
M9 for power. The particle link crosses the north row on M7 to the feeder, and
the readout link crosses the south row on M7. The SRAMs block M1 to M4 only,
so the top crosses the band on M5 between the power straps and on M6 and M7.

The field bus runs on M6 (horizontal) over the tiles and uses M7 for its
vertical jogs in the channels, where its stages sit. No buffer can sit over a
tile. The three segments are therefore port to stage 1 (about 60 um over
one tile, with 941 - 424 - 28 = 489 ps available), stage 1 to stage 2 (about
131 um, with the middle channel free for buffers) and stage 2 to the port
(about 60 um, 489 ps). With the kit's wire figures a 131 um run of M6 is
about 1.6 kΩ and 23 fF, an RC delay near 20 ps, so the segments are set by
their cells.

Clock trees
-----------

Each tile builds its own tree from its ``clk`` pin. The top's tree drives the
tile pins ahead of its own flops by each tile's insertion delay, taken from
the tile's timing model, and treats the macros' clock pins as sinks with
their own latency. Before the tree exists the timer already takes each tile's
clock pin early by that insertion (191 ps at SS, 137 at TT, 106 at FF in the
routed tile's views), so the constraints add no latency of their own, and the
top flow checks the figure after synthesis. Hold at the macro inputs is checked at FF and repaired in
the channels. The top's timing sees each tile through its model, so the
accumulator loop in all eight tiles and the tile boundary paths are also
timed flat by the project's own script. The APB tree is small and stays in
the south of the die.

Power grid and IR drop
----------------------

The top's mesh is M8 and M9 straps of 1.6 um, a VDD and a VSS strap every
12.0 um on each layer, joined through M7 and M6 straps at the same pitch to
the tiles' M5 straps, and through M5 straps of its own to each SRAM's M4
stripes. M6 keeps to the mesh pitch because it is the only horizontal signal
layer over the SRAMs, where the banks' read data crosses the band. It is fed
at pad-sized areas on the M9 straps at the processor's bump pitch, assumed to
be 50 um for each rail with 16 um pads until the package confirms it.

The static drop allowed is 3% per rail, split as 0.5% in the tile and 2.5%
at the top, because the drops add and the top carries the larger current over
the longer path. The bank band alone draws 8 x 5 + 8 x 2 = 56 mW in
250.992 x 84 um, 2.66 W/mm², while a tile only carries its own current
from M5 straps a few microns apart down to its rails. The earlier split of
1% and 2% left the top too little (see *Orizaba-PMD design review*). At the
typical corner where the drop is analysed (0.70 V) the limits are 3.5 mV in
the tile and 17.5 mV at the top.

In the top's analysis each tile draws its power in the deposit window (see
*Power windows*), rounded up to the next 0.5 mW, at its M5 supply pins, and
each macro draws 5 mW or 2 mW. A whole-run average would understate the
load, because the tile is idle for about half of the workload run. The top's
IR report must list eight nonzero tile loads.

Power and clock gating
======================

Power windows
-------------

Power is analysed at TT on the routed netlist with extracted parasitics and
the activity of the bench's workload run, in three windows given as times in
that run. ``make gate-duty`` runs the workload with a monitor bound to the
testbench and fails if the configured times are not the run's.

.. list-table::
   :header-rows: 1

   * - window
     - span in the workload run
     - use
   * - deposit
     - the throughput window, 2,048 cycles from the 64th cycle after the
       first record (510.235 to 2,437.403 ns)
     - sign-off power, the tile load in the top's drop analysis
   * - whole run
     - 0 to 4,875.6 ns (deposit pass, flush and readout)
     - average power, comparison with release 1.0
   * - quiet
     - from two cycles after the core reset is released to the first APB
       access (42.558 to 59.496 ns)
     - power with the clock running and no particle arriving

Release 1.0 had only the field bus's two east-stage gates and clocked every
other register in every cycle. Its power in these windows was measured on its
signed-off layouts.

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - deposit
     - quiet
   * - ``pmd_tile``
     - 9.80 mW
     - 13.16 mW
     - 7.27 mW
   * - ``pmd_top`` without its macros
     - 28.9 mW
     - 33.8 mW
     - 19.2 mW

The tile's deposit power exceeds the 10 mW that release 1.0 charged each tile
in the top's drop analysis. Release 1.1 aims at 10 mW a tile in the deposit
window and 7.0 mW over the whole run, and at 24 mW for the top without its
macros over the whole run (*Budgets*).

Gated groups
------------

A register group is gated when its clock power, by the 1.0 power report,
exceeds the cost of a gate and its enable. Each gate is a ``pmd_clock_gate``
(the kit's integrated gate, with ``scan_en`` as its test enable), placed with
its flops. A gate's enable is built from registers only, and is either the
group's load condition or a superset of it, so that every gated register
holds the same value as in release 1.0 in every cycle in which it is read.
No port handshake (``flush_ready``, ``rec_valid``, ``part_valid``,
``rd_ready``) reaches an enable, because a gate is clocked ahead of its flops
and needs 55 to 71 ps of enable setup. Where a handshake selects the data it
stays in the data select.

Duty is the share of cycles with the enable high, counted in a simulation of
the workload run (``make gate-duty``). The 1.0 power is the group's
register power in the 1.0 whole-run report, and the expected saving is that
power times one minus the whole-run duty. The clock buffers behind the gates
stop with them, which the table leaves out. At the top the table adds up to
4.8 mW, which alone would leave 24.1 mW, so the top's aim rests on the tree's
share too (in the first gated tile the clock tree's power in the deposit
window fell from 2.17 to 1.19 mW).

.. list-table::
   :header-rows: 1

   * - level
     - group
     - flops
     - gates
     - enable
     - duty, whole / deposit
     - 1.0 power
     - expected saving
   * - tile
     - window accumulators
     - 1,024
     - 32, one per lane and step
     - ``take[j]`` or ``restart[j]`` of the lane
     - 0.114 / 0.250
     - 1.35 mW
     - 1.19 mW
   * - tile
     - shadow copy
     - 1,024
     - 32, one per lane and step
     - ``restart[j]`` of the lane
     - 0.029 / 0.062
     - 1.26 mW
     - 1.22 mW
   * - tile
     - queue entries
     - 816
     - 8, one per entry
     - the entry is at the write pointer or the next one
     - 0.250 / 0.250
     - 0.99 mW
     - 0.74 mW
   * - tile
     - flush output register
     - 136
     - 1
     - ``take_beat`` or ``second_valid``
     - 0.397 / 0.875
     - 0.19 mW
     - 0.12 mW
   * - tile
     - flush second beat
     - 136
     - 1
     - ``take_beat`` and ``flush_valid``
     - 0.199 / 0.438
     - 0.19 mW
     - 0.15 mW
   * - top
     - feeder tile links (``rec_data0``, ``rec_data1``)
     - 1,632
     - 8, one per tile
     - ``issue_load[t]``
     - 0.113 / 0.250
     - 2.11 mW
     - 1.87 mW
   * - top
     - feeder issue records
     - 204
     - 1
     - a pair in the queue
     - 0.454 / 1.000
     - 0.32 mW
     - 0.18 mW
   * - top
     - readout brick sums (``sum_low``, ``sum_high``)
     - 512
     - 16, one per brick and half
     - the clear, or a valid residual of the brick at that half's stage
     - 0.029 / 0
     - 0.64 mW
     - 0.62 mW
   * - top
     - readout brick maxima, from 1.2 with their nodes
     - 256 (1.2: 320)
     - 8, one per brick
     - the clear, or a valid magnitude of the brick above its maximum
     - 0.001 / 0
     - 0.32 mW
     - 0.32 mW
   * - top
     - readout word queue
     - 512
     - 4, one per entry
     - ``own_taken`` at that entry
     - 0.057 / 0
     - 0.66 mW
     - 0.62 mW
   * - top
     - merge ghost words (``ghost_field``, ``ghost_rest``)
     - 1,024
     - 8, one per merge
     - a capture or any of the four field loads after it
     - 0.156 / 0
     - 1.41 mW
     - 1.19 mW

The field bus's east stage keeps its two gates of release 1.0.

Groups left ungated
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - group
     - reason
   * - tile
     - lane products, weights, charge and current products, issue fields
       (651 flops)
     - They load on ``!hold``, which never falls on the workload, and take a
       new value in every cycle of a particle, so they save nothing in the
       deposit window. An enable of the token valid alone would let a
       stalled stage take the next step's product. One of ``!hold`` and the
       token valid together would be exact and would save about 0.54 mW a
       tile over the whole run (token valid high in 46% of its cycles), but
       needs a testbench assertion that no stage is read while its token is
       invalid. They stay ungated in release 1.1.
   * - tile
     - shadow cell numbers (32 flops)
     - under 0.05 mW a tile in all
   * - top
     - feeder queue entries (446 flops)
     - Enabled 77% of the time, so they would save 0.14 mW, and they are the
       particle port's registers, whose clock arrival the port skew check
       judges.
   * - top
     - merge addends (1,024 flops)
     - enabled 83% of the time, 0.25 mW
   * - top
     - read data gathers (512 flops)
     - They load in every cycle and are read two cycles after a bank read.
       An enable would have to come from the readout's read pipeline
       (``read_taken``, high in 23% of the workload run), for about 0.55 mW.
       Held back unless the top misses its aim.
   * - top
     - residual node pipeline, ``b_node`` to ``g_node`` (48 flops, from 1.2)
     - They load in every cycle beside the residual pipeline's data stages,
       which are free-running too.

Clock tree with gates
---------------------

The tree is built through the gates: the clock tree builder treats each gate
as a node and balances the flops behind it with the free ones. The gating
check (enable setup and hold at the gate) is timed at every corner in both
modes. In shift mode ``scan_en`` opens every gate, so the chains shift
through the gated flops unchanged.

Budgets
=======

Each row gives the target, the figure measured for release 1.0 and the run
that measured it. Release 1.1's figures are in its release notes and the
README. Timing figures are at SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - release 1.0
     - run
   * - core clock
     - 941 ps at SS, 0.63 V, 100 C, hold at FF
     - tile +22.9 ps setup, +9.4 ps hold; top +16.8 ps, +10.3 ps
     - sign-off timing of each level (tile whole run, top R6)
   * - accumulator loop
     - setup met at SS in all eight tiles, flat
     - +38.5 ps in each tile
     - project flat timing script on R6
   * - port budgets
     - particle 376 ps, readout 470 ps, field bus 424 ps, APB 4 ns
     - met, port skew 19.1 ps at SS
     - sign-off timing, top R6
   * - tile boundary
     - 282 ps outside the tile for every port
     - met at both levels, flat +13.5 ps setup and +9.2 ps hold
     - tile constraints, project flat timing script
   * - cells
     - the size check passes while synthesis gives at most 1.5 times the
       limits' 54,000 cells (tile) and 36,000 (top), that is 81,000 and
       54,000; the requirements estimate 27,000 and 18,000
     - tile 23,516 synthesized, 25,623 placed; top 39,494 synthesized,
       55,340 placed
     - synthesis, sign-off size
   * - ``DEPOSIT_LANES``
     - 8, set at the first synthesis
     - 8
     - first synthesis of the tile
   * - throughput
     - 250·D particles per 1,000 cycles at four particles a cell
     - 2,000
     - bench workload, sign-off goal
   * - stalls
     - ``STALLS`` reads 0 after a deposit in which every cell of each tile,
       apart from its first and last, holds four particles or more
     - none
     - bench assertion
   * - SLVT
     - at most 32% of cells at each level
     - 0% at both
     - project script
   * - tile utilization and shape
     - 58% ± 3, about 2:1, ports on one long edge
     - 58.5% placed, 57.888 x 116.64 um
     - project floorplan check
   * - channels
     - at most 12 um (11.664 planned)
     - 11.664 um
     - project channel check
   * - routing layers
     - tile M1 to M5, top M1 to M7, power M8 and M9
     - met
     - sign-off routing, project floorplan check
   * - static IR drop
     - 0.5% tile, 2.5% top, per rail
     - tile 0.20%, top 2.42% and 2.43% with 10 mW a tile
     - sign-off IR, tile and top
   * - tile load in the top's drop analysis
     - the tile's deposit-window sign-off power rounded up to 0.5 mW, eight
       loads listed
     - 10 mW charged against 13.16 mW drawn (open in 1.0)
     - sign-off power and IR, project IR split script
   * - tile power
     - 10 mW in the deposit window, 7.0 mW over the whole run (from 1.1)
     - 13.16 mW and 9.80 mW
     - sign-off power, project power window script
   * - top power without macros
     - 24 mW over the whole run (from 1.1)
     - 28.9 mW
     - project power window script
   * - field bus
     - two cycles, fixed
     - two cycles
     - bench
   * - scan
     - 32 core chains within one flop of each other, core scan flops / 32 each,
       one APB chain, domains unmixed
     - 1,249 or 1,250 flops, APB 78, all 33 shift (1.2: 1,252 or 1,253)
     - scan shift simulation, project floorplan check
   * - reset
     - no control output unknown after reset
     - none unknown
     - four-state simulation

Timing budget of the 1.2 GHz grade
==================================

The 1.2 GHz grade runs release 1.2's function at 833 ps at SS, 0.63 V and 100 C, with the same
outlines, ports, pin positions and field bus pin order as release 1.1. It is laid out anew from
synthesis as two levels, ``pmd_tile_1200`` and ``pmd_top_1200``, by the base's flow scripts with
its own settings, constraints and builds. The accumulator loop stays one cycle, the field bus gains
no stage and the RTL does not change. The link budgets stay in picoseconds (particle link 376 ps,
readout 470 ps, field bus 424 ps, APB 4 ns), because the wires to the neighbouring blocks and
across the die do not shrink with the period. The tile keeps 30% of the period outside each port,
250 ps, as the base does, against about 120 ps that the channel register and wire need.

This section gives the budget at placement for each path class, what closes it and at what cost,
and the plan for SLVT cells, as they were set before the grade was routed; *The routed grade*
below says how the layout came out against them. Every figure is an estimate, because the layouts are placed and not
routed, the top rests on the tile views of release 1.1, and the SRAMs have a typical view only,
derated by 10%.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - command
   * - G1
     - synthesis at 833 ps and placement of both levels, with scan flops, chains and clock gates as
       in the base; the top on release 1.1's tile views (LEF and SS Liberty), since the grade's tile
       is not routed
     - ``make place-tile-1200``, ``make place-top-1200 TILE_1200_VIEWS=build/pmd_tile/views``
   * - C1
     - the path classes of G1 at SS in five steps, then hold at FF with its repair, and the same
       classes on release 1.1's placed and routed layouts at 941 ps
     - ``make classes-1200``

The steps of C1 are:

* placed: G1 as it stands, RVT and LVT;
* sized: the router's repair_design and setup repair in RVT and LVT, as the clock stage repairs;
* SLVT: then setup repair by swaps to SLVT alone;
* SLVT 30: then more swaps to SLVT until every path keeps 30 ps;
* hold: at FF, the hold repair to 5 ps of the clock stages, on the sized and on each SLVT result.

Clocks are ideal. The top takes each tile's clock pin early by the tile view's insertion (231 ps),
as the base's placement reports do. Each clock gate is also taken early by the insertion of the
tree below it, with its flops on the ideal edge: 81 ps in the tile and 122 ps at the top, the means
at SS in release 1.1's routed levels (*Clock gating of release 1.1: G1 and G2*). Without that a
gate's enable reads over 100 ps better than it routes.

The routed estimate of a class adds its drift in release 1.1 to the grade's figure. The drift is the
class's slack on 1.1's routed layout, extracted and with propagated clocks, less its slack on 1.1's
placed layout after the same sizing step, both in C1 at 941 ps. It carries what the clock tree, hold
repair and routing did to that class in 1.1. Runs of the top that differed only in settings have
parted by some tens of picoseconds (*Placement of the top*), so a single figure is good to about
that.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure (G1)
     - tile
     - top
   * - cells synthesized (1.1 at 941 ps)
     - 25,750 (23,301)
     - 37,266, tiles and SRAMs included
   * - cell area synthesized
     - 3,526.0 um² (3,304.5)
     -
   * - synthesis estimate of the clock
     - met with 2 ps
     - met with 1 ps
   * - utilization placed, outline of 1.1
     - 60.8% (58% ± 3 allowed)
     - 35.4% without blocks, 84.0% with them
   * - setup at SS as placed (C1, scan_en held at 0)
     - -45.1 ps, 16 endpoints
     - -63.4 ps, 144 endpoints
   * - scan chains
     - 4 of 987, 987, 987 and 986 flops
     - each tile chain then 266 or 267 top flops, APB chain 78
   * - time on six threads
     - synthesis 1 s, placement 21 s
     - synthesis and placement 48 s

The tile fills its kept outline to 60.8% before repair, 0.2 points under the floorplan check's
bound. Repair and the clock tree added about 2.5 points in release 1.1, so the grade's tile may
need the outline derived again, which moves the top's floorplan.

Path classes of the tile
------------------------

Slack in ps at 833 ps and SS, from C1. The drift and the routed estimate are as defined above.

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - sized
     - SLVT 30
     - drift in 1.1
     - routed estimate, sized
     - closes it
   * - accumulator loop
     - +12.8
     - +36.5
     - +86.8
     - +18.0
     - +54.5
     - sizing
   * - window-change and stall selects, to the window
     - -45.1
     - +34.2
     - +86.7
     - +4.5
     - +38.7
     - sizing of each lane's select copies
   * - selects, their own decision
     - +133.0
     - +135.7
     - +117.1
     - +72.7
     - +208.4
     - met
   * - lane products (weights into the multiply)
     - +2.5
     - +27.0
     - +47.6
     - -17.3
     - +9.7
     - sizing, SLVT if the routed tile misses
   * - worst path, charge-velocity products
     - -45.1
     - +22.6
     - +47.6
     - -16.8
     - +5.8
     - sizing, SLVT if the routed tile misses
   * - window and copy gate enables
     - +384.3
     - +394.0
     - +394.6
     - -16.9
     - +377.1
     - met
   * - other gate enables (queue, flush)
     - +280.0
     - +283.5
     - +321.8
     - -110.3
     - +173.2
     - met
   * - record ports in
     - +88.8
     - +120.6
     - +145.5
     - -41.0
     - +79.6
     - met
   * - flush ports
     - +121.2
     - +143.4
     - +156.5
     - +15.6
     - +159.0
     - met
   * - credit and control ports
     - +213.6
     - +205.7
     - +164.3
     - -17.1
     - +188.6
     - met

The placed tile misses only on the selects' fan-out, two window bits through the adder, and sizing
closes every class at placement without SLVT. The tightest routed estimates are the multiplies ahead
of the lanes, at +5.8 and +9.7 ps. SLVT is held back for them: the SLVT 30 step puts 1,821 cells
there (6.7%). Hold at FF after sizing is met but at one scan input, at -9.5 ps, and the hold repair
adds one cell there, with or without SLVT.

Path classes of the top
-----------------------

Slack in ps at 833 ps and SS, from C1, on release 1.1's tile views. The last column gives the
routed estimate after sizing and after the SLVT step.

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - sized
     - SLVT / SLVT 30
     - drift in 1.1
     - routed estimate, sized / SLVT
     - closes it
   * - brick maxima's gate enables
     - -47.2
     - -12.4
     - +17.4 / +51.0
     - +1.4
     - -11.0 / +18.8
     - SLVT in the 32-bit compares
   * - brick SRAM write data (read, four adds, write)
     - -38.8
     - -9.2
     - +26.6 / +51.0
     - -17.2
     - -26.4 / +9.4
     - SLVT in the merge adders
   * - brick SRAM read data
     - -38.8
     - -9.2
     - +26.6 / +51.0
     - -17.2
     - -26.4 / +9.4
     - the same path as the write data
   * - previous SRAMs, inputs
     - -6.4
     - +119.0
     - +126.5 / +145.1
     - +20.0
     - +139.0 / +146.5
     - sizing
   * - previous SRAMs, read data
     - +129.2
     - +137.8
     - +137.8 / +142.5
     - +110.0
     - +247.8 / +247.8
     - met
   * - tiles' flush_ready
     - -63.4
     - +1.9
     - +39.2 / +48.9
     - -30.6
     - -28.7 / +8.6
     - sizing and SLVT in the merges' ready logic
   * - tiles' records
     - +97.7
     - +79.2
     - +118.0 / +95.2
     - -34.3
     - +44.9 / +83.7
     - met
   * - tiles' flush beats into the banks
     - +111.5
     - +143.8
     - +139.9 / +121.4
     - -109.8
     - +34.0 / +30.1
     - met
   * - tiles' credits, idle and stall
     - +154.3
     - +207.6
     - +224.2 / +221.8
     - -49.4
     - +158.2 / +174.8
     - met
   * - feeder, internal
     - +41.7
     - +62.9
     - +133.7 / +96.5
     - -52.5
     - +10.4 / +81.2
     - sizing, SLVT in the credit logic
   * - field bus, between stages
     - +100.1
     - +103.7
     - +179.3 / +119.0
     - +54.0
     - +157.7 / +233.3
     - met
   * - field bus in, 424 ps
     - +51.6
     - +61.6
     - +82.7 / +82.7
     - -64.9
     - -3.3 / +17.8
     - SLVT, and no hold padding on the port paths
   * - field bus out, 424 ps
     - +46.6
     - +52.9
     - +47.7 / +68.5
     - -15.2
     - +37.7 / +32.5
     - met
   * - particle link in, 376 ps
     - +55.9
     - +34.6
     - +67.5 / +84.5
     - -107.8
     - -73.2 / -40.3
     - no hold padding on the port paths, then SLVT
   * - particle link out
     - +131.1
     - +137.6
     - +124.2 / +151.5
     - +15.8
     - +153.4 / +140.0
     - met
   * - readout, rd_ready in, 470 ps
     - -55.5
     - +35.1
     - +63.9 / +68.0
     - -48.1
     - -13.0 / +15.8
     - SLVT in rd_ready's fan-out, no hold padding
   * - readout out, 470 ps
     - -4.2
     - +22.1
     - +31.9 / +58.3
     - -8.7
     - +13.4 / +23.2
     - sizing
   * - readout, rd_data[106:99]
     - +124.7
     - +114.3
     - +126.9 / +126.8
     - -79.7
     - +34.6 / +47.2
     - met
   * - APB, 4 ns
     - +948.4
     - +1,170.9
     - +1,064.6 / +1,064.6
     - -172.2
     - +998.7 / +892.4
     - met
   * - worst path of the top
     - -63.4
     - -12.4
     - +17.4 / +48.9
     - -2.2
     - -14.6 / +15.2
     -

In RVT and LVT the top misses by 12.4 ps after sizing, on the maxima's gate enables, and the routed
estimates miss on six classes: the gate enables, the merges' bank write data, the tiles'
flush_ready, the field bus input, the rd_ready input and the particle link. After the SLVT step only
the particle link misses in the estimate.

The particle link and the field bus input lost 108 and 65 ps between placement and the routed layout
in release 1.1. The minimum input delay is 0 ps, so a port register clocked after the mean arrival
needs padding for hold at FF, and the worst particle path of 1.1's routed top carries three hold
buffers, about 104 ps at SS. SLVT does not cover that. The tree must clock the feeder's entry
registers, the field bus's west stage and the readout's rd_ready loads at or before the mean arrival
(within the port skew of 5%, 41.7 ps), so that these paths need no padding. Without it the particle
link keeps about its placed slack, +67.5 ps after the SLVT step. This class stays the main risk of
the grade until the top is clocked.

Two classes cannot use useful skew. The merge's add starts and ends at one macro clock pin, and the
maximum's enable is launched by the flops behind its own gate. The gate's advance is the insertion of
its own branch, 91 ps at SS for the maxima in 1.1's routed top (two buffer levels under a gate of 32
flops, 40 from release 1.2). A tree that drives those flops from one buffer level below the gate
shortens it.

Vt plan
-------

Flops and clock gates keep the flavour that synthesis gives them, and clock buffers stay RVT, as in
the base, with two exceptions that the cell mix check lists by name: the SRAM clock leaves that the
grade's timing ECO swaps to SLVT to bring a late bank clock in, and a flop that the router's repair
swaps on a failing path, whose hold at FF the sign-off checks like any other. Synthesis maps in RVT and LVT, and SLVT enters only by the router's swaps on failing
paths, from the clock stage on. The grade's clock stage must therefore load the SLVT libraries, and
every later reader of its netlists (flat timing, the equivalence reference, the cell mix check)
must read them too.

.. list-table::
   :header-rows: 1

   * - level
     - step (C1)
     - cells
     - SLVT
     - share
     - leakage at SS
     - where the SLVT cells are
   * - tile
     - sized
     - 27,365
     - 0
     - 0%
     - 0.131 mW
     -
   * - tile
     - SLVT 30
     - 27,365
     - 1,821
     - 6.7%
     - 0.209 mW
     - lane multiplies 1,067, repair buffers 452, charge-velocity products 157, weights 131, queue
       and flush 14
   * - top
     - sized
     - 56,535
     - 0
     - 0%
     - 2.32 mW
     -
   * - top
     - SLVT
     - 56,535
     - 6,121
     - 10.8%
     - 2.73 mW
     - merge adders 2,897 (named under ``u_brick*`` in the netlist), repair buffers 2,735, readout
       260, merge control 158, feeder 63, others 8
   * - top
     - SLVT 30
     - 56,535
     - 2,464
     - 4.4%
     - 2.50 mW
     - repair buffers 1,723, merge adders 390, readout 156, merge control 145, feeder 45, others 5

The tile needs no SLVT at placement and takes it only on the multiplies ahead of the lanes if the
routed tile misses. At the top SLVT goes into the merge adders, the maxima's compares and the
readout's rd_ready and output logic, the merges' ready logic toward the tiles, and the feeder's
credit logic. The SLVT 30 step, which assigned every cell again, reached more slack with fewer SLVT
cells than the SLVT step. The plan is therefore 2,500 to 6,100 SLVT cells at
the top (4.4 to 10.8%) and up to 1,821 in the tile (6.7%), well under 32% at each level.

The cost is leakage and hold. At SS the tile's leakage rises from 0.131 to 0.209 mW with the SLVT 30
cells, and the top's own cells from 2.32 to 2.50 or 2.73 mW. Sign-off power is at TT, where leakage
is about a seventh of that, so the tile's charge in the top's drop analysis is set by its switching
power. It is taken as 11.0 mW a tile, 1.1's 9.51 mW scaled to 1.2 GHz and rounded up, until the
grade's tile has its own sign-off. Hold at FF with ideal clocks hardly moves: the top's worst hold,
at the banks' write data, goes from +4.0 to +2.1 ps, and the hold repair adds 6 cells after sizing,
15 after the SLVT step and 7 after the SLVT 30 step. The hold buffers that the tree's skew will
call for are not in these figures.

The routed grade
----------------

The grade's layouts, tile T2 and top R8 of *Closure of the 1.2 GHz grade*, which the release run
of 1.3 rebuilt from a clean checkout with the same figures, came out against this budget as
follows. The tile closed without SLVT, at +16.7 ps at SS and +8.4 ps of hold at FF, but draws
11.69 mW in the deposit window, over its bar of 11.0 mW: the repair that closes its placed miss of
-54 ps adds about 1,300 buffers and remapped cones that the budget's scaling left out. The top
charges it 12.0 mW in the drop analysis. The top's routed layout (R8) missed by up to 41.5 ps at
SS before its timing ECO, on the readout's handshake, the maxima's gate enables and the feeder's
entry registers. The ECO's swaps to SLVT closed it, with 7.3% SLVT at the top, inside the plan's
32%, and moved the launching registers and end gates of the last paths, which had no cell left to
swap, to LVT. The ECO keeps 30 ps on the paths to the outputs, because flat timing counts the port
budgets from the mean of all registers, and the tiles' registers are clocked 19.4 ps ahead of the
top's own at SS. The flow's repair put six reset synchronizers' second stages in SLVT, which the
plan does not name; ``make cell-mix-1200`` lists them. The particle link's hold padding was not
avoided: 400 of its 450 paths carried hold buffers in R5, and the link met its budget with them;
R8 was not counted again. The residual pipeline of the readout (``d_charge`` to ``e_wide``), which no class above names, missed
by 12.0 ps before the ECO and is to be a class of its own. Every figure of the bank classes rests
on the SRAMs' typical view and holds only while the macro is at most 1.135 times slower at SS than
typical (*Orizaba-PMD design review*, row 43).

Pending list of the grade
-------------------------

The grade's targets that were missed after three or more attempts, each well founded and each
different, stay open here with their best figure and cause; release 1.3 is made with them open.
Every figure is from the release run of 1.3 (*Release run of 1.3*), whose layouts are T2 and R8.

.. list-table::
   :header-rows: 1

   * - target
     - best figure
     - cause
     - attempts (*Closure of the 1.2 GHz grade*)
   * - the tile at most 11.0 mW in the deposit window
     - 11.69 mW (T2; T1 gave 11.54 mW); the top charges each tile 12.0 mW in its drop analysis, and
       the drop still meets 0.3% and 2.7% (0.21% and 2.31% at worst)
     - the repair that closes the tile's placed miss of -54 ps at 833 ps adds about 1,300 buffers
       and remapped cones (repair buffers 1.19 to 2.00 mW), which the budget's scaling of 1.1's
       9.51 mW left out
     - power recovery after the clock tree (-0.04 mW); a setup margin for the repair (no change);
       placement density 0.75 with padding (no better)
   * - no overflow in the first global route of the top
     - 90 tracks over the adjusted capacity (M6 48, M3 22, M4 12, M7 6, M2 1, M5 1), against 402 in
       1.1; the tile's first route has none
     - 29 tracks in the north port channels, where 179 of the feeder's 204 second-link registers
       sit above their pins; about 33 on M6 over the bricks; 16 on M4 in the south channel beside
       ``u_tile5``
     - five floorplan trials (bricks flipped, gathers in the inner gap, bricks facing the gathers),
       all worse; M6 straps cut over the bricks' feet (387); the gathers fenced above the band's
       foot (121); that fence with every second M6 strap over the bricks cut out (90, R8); the
       field bus's strip kept off the band (348)
   * - no hold padding on the particle link's port paths (the budget's fix for its class)
     - up to 6 buffers a path, 400 of 450 paths padded (R5; R8 not counted); the link meets its
       376 ps budget with them
     - a minimum input delay of 0 ps into registers clocked after the mean arrival
     - early clock leaves for the link's registers (none within 25 um); early leaf buffers (they
       slowed their parents); a flat hold allowance of 5 ps (worse setup)

Revision B of the 1.2 GHz grade
===============================

Revision B lays the grade out again in place of T2 and R8 with spare cells at both levels, so that
a functional fix found after tape-out can be made in metal only. The function, the RTL, the level
names, limits, outlines, ports, pin positions and field bus pin order are those of release 1.3, so
revision B drops into the cluster floorplan as the grade did. The 1.0625 GHz levels carry no spare
cells.

Spare cells
-----------

The mix follows the changes that this block has needed. Release 1.2's ECO added 570 cells to the
readout (*ECO of release 1.2*): 301 buffers (248 BUFx4f, 53 BUFx2), 112 SDFHx1 scan flops, 75
inverters and 82 other gates (32 OA332, 9 NOR2, 8 AND4, 8 OAI22, 8 AO32, 6 OR4, 6 OR3, 4 AND2, one
OR2). A fix made in metal is smaller: a control bit, a compare, a select or a counter stage, about a
dozen gates and two to four flops in one unit's region. At the ECO's proportions such a fix also
needs two to three buffers a flop for its far loads. The library has no multiplexer, so a select is
an AO22, or an AOI22 with an inverter. A spare flop is the SDFHx1 that the design uses, so that a
used one can join a scan chain in metal.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - a top group
     - a tile group
     - use in a fix
   * - ``sdfh``
     - SDFHx1
     - 2
     - 1
     - a new state bit or counter stage
   * - ``inv``
     - INVx1
     - 2
     - 1
     - polarity, the QN output, a select with AOI22
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 1 each
     - 1 each
     - a control bit, an enable
   * - ``ao22``
     - AO22x1
     - 1
     -
     - a select
   * - ``aoi22``
     - AOI22x1
     - 1
     - 1
     - a select with an inverter
   * - ``xor2``
     - XOR2x1
     - 1
     - 1
     - a compare bit, a counter's carry
   * - ``buf``
     - BUFx4f
     - 2
     - 1
     - a far load
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     - 1 each
     - the group's own ties

A top group has 13 cells and 1.76 um2, and two groups hold a fix of four flops, fourteen gates and
four buffers. A fix draws on the two groups nearest to it, which in the APB registers, with one group
of their own, means the neighbouring region's.

The top carries 90 groups, 1,170 cells and 158.8 um2, 2.0% of R8's own placed cell area of
7,813 um2 (the statement asks for 1 to 3%). The groups are shared out over the logic regions in
proportion to each region's placed cells in R8:

.. list-table::
   :header-rows: 1

   * - region
     - groups
   * - merges and gathers
     - 50
   * - readout
     - 22
   * - feeder
     - 13
   * - field bus register strips
     - 2
   * - sequencer, pass control and reset synchronizers
     - 2
   * - APB registers
     - 1

Within a region the groups stand at the centres of its cells (k-means on R8's placement), none over
an SRAM, inside a tile's block or halo, on a tap, in the north port channels or in a gcell that R8's
first global route overflowed. ``scripts/spare_plan.py`` writes each level's plan from the
reference layouts (``flow/pmd_tile_1200/spares.tsv``, ``flow/pmd_top_1200/spares.tsv``), and the
plans are committed with it.

The tile carries 8 groups of 9 cells, 72 cells and 8.9 um2, one for each lane, each at the centre
of its lane's window and accumulator cells in T2. The tile's placed utilization, spares counted,
must stay within the floorplan's 58% ± 3. With T2's settings the spares took it to 61.1%, because
the placement's own repair left no room, so revision B places the tile with SLVT available (see
*Vt plan of revision B*), which repairs the placed paths with fewer buffers: 60.5% with the
spares. A tile group holds one flop, five gates and a buffer, so a fix in the tile of up to two
flops and ten gates draws on two neighbouring lanes' groups. A tile change is made in all eight
instances at once, which the top's views then carry.

The greatest distance from a logic cell to the nearest spare of each kind is 51.1 um in the tile
(the queue and weights at its south end, which hold no group) and 123.3 um at the top. At the
top it is set by the north port channels, which hold no group, and was 43.5 um outside the north
tile row in a working run of the same plan.

Every spare input is tied to its own group's TIELO, every output is left open, and each spare
flop's clock is tied low as well, so that an unused spare draws leakage only. Spares are named
``spare_<group>_<kind><n>``, placed at the end of the power grid step, before any logic, with
their placement fixed and marked do-not-touch, so that no repair, resizing, buffering or cleanup
moves, resizes or removes them. The scan swap, both stitch scripts, the scan shift check and the
timing ECO skip the prefix, and the timing check after placement excuses exactly the spares' tied
clock pins and prints their count. ``make spare-check-tile-1200`` (CI, on the grade tile's
placement) and the spare checks of ``make signoff`` hold the count, place, ties, chains and reach
of both grade levels to their plans.

The spares' leakage is counted in every power window, since they are cells of the routed netlist
that sign-off's power check reads. From the Liberty tables with inputs low it is 0.17 uW at the top
and 0.07 uW in the eight tiles together at TT. ``make power-windows-1200`` ends by summing the
spares' rows of each window's per-instance power table and holds their count to the plan
(``scripts/spare_power.py``): in the release run of 1.4, 0.009 uW for the tile's 72 spares and 0.158 uW for the top's 1,170 in the whole run and in the quiet window alike, as in sign-off's deposit window, all leakage.

Budget and Vt plan of revision B
--------------------------------

The budget of the grade stands, with one correction of its cause in the tile. The tile's placed
miss (-54.2 ps in T2) and its miss after the tree (-77.1 ps before repair) are on the weight
multiply and the lane and charge-velocity products, not on the selects, which meet after the tree
(+1.6 ps before repair). T2 closed those paths with about 1,250 buffers at placement and about
1,400 setup buffers and 550 rebuilt cones in the clock stage, and they are what lifts its
deposit-window power over 11.0 mW.

Revision B changes the Vt plan in three places:

* The tile takes SLVT from placement on. The placement's repair then swaps cells on the
  multiplies' paths to SLVT in place of buffering them, and the clock stage moves the cells on the
  paths that still fail after the tree to SLVT at their size, then repairs hold only. Revision B's
  tile (T3) has 2,141 SLVT cells of 28,136 (7.6%, LVT 28.4%), against T2's none (LVT 46.2%).
* The grade's layout flow bars SLVT flops and latches from the repair's choice of cells. In R8
  the global route's repair had moved six reset synchronizers' second stages to SLVT in a sizing
  pass while their own paths met. In a timing session of R8 all six meet setup at SS and hold at
  FF in LVT, flat timing included, and the readout's would miss ``rd_valid`` by 28.5 ps in RVT, so
  the repair may take them to LVT, and in revision B none of them is SLVT. The bar does not bind
  the placement repair's swaps of flavour at equal size, which put 11 flops of revision B's top in
  SLVT, the readout's handshake and queue registers (``state[1:0]``, ``skid_valid``,
  ``queue_count[2:0]``, ``f_brick[2:0]``, ``h_negative``) and the pass control's
  ``deposit_pass``, which ``make cell-mix-1200`` lists. These are the flops that
  the plan allows the repair to swap, and their hold at FF is checked by sign-off like any other.
* The grade top's clock and route stages time at 833 ps. R8's ran on the base's 941 ps
  constraints, so its tree and the repairs after it left the routed top 41.5 ps short, which the
  timing ECO closed by 1,044 swaps to SLVT.

The SRAM clock leaves that the timing ECO swaps to SLVT stay the one exception among clock cells.

Metal-only changes
------------------

A functional change made after tape-out of revision B is made in metal only, so that the base
layers of both levels are used again. Such a change may alter the signal wires and vias from V1 up
(V1 to V9, M2 to M9) and the nets that they carry: it cuts a spare's inputs from its tie cells,
joins them to the design's nets and takes its output where the change needs it. It may not
alter any cell (its master, place or orientation, fill and tap cells included), the M1 of the
cells and rails, the power grid, the ports and their pin shapes, the pin order or the outline.

In the terms of the sign-off's frozen check, the changed layout is compared with revision B's
routed layout of the same level under

.. code-block:: toml

   [frozen]
   keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
   layers = ["M1"]

``base_layers`` holds every cell in its place, spares and fill included, and ``layers`` holds the
wires and vias on M1. The clock tree is not kept, because a used spare flop becomes a sink of a
clock leaf. The comparison of two layouts that the next job makes checks the same list by
instance, master, orientation and place, and by the shapes on M1.

A used spare flop takes its clock from the nearest leaf net of its clock, its scan enable from the
nearest ``scan_en`` branch, and joins the scan chain whose link passes nearest: the link between
two neighbouring flops of that chain is cut and routed through the spare's SI and QN. Its chain then
holds one more flop and one more inversion, which the scan shift simulation reads from the netlist.
Where no link can be reached in metal, the flop stays off the chains and is listed by name with the
reason in the scan check's list of unscanned flops. An unused spare stays tied and off every chain.

Pending list of revision B
--------------------------

Each open target that a project script holds stands in ``signoff/pending`` under a key without a
colon, ``LEVEL.TARGET``, with its best figure, and ``make targets`` fails on a missed target with
no row and on a row whose target is met. The sign-off command takes such rows as the project's own
and does not judge them, so its verdict does not show them: a short run (``--only lock``) prints
nothing for them, and its lock check counts only rows under its own keys. Under the release bars
(T3, ``signoff run --release``) it printed nothing for them either, and the verdict was SIGNOFF PASS
with 28 checks while the tile's two rows stood open. In the release run of 1.4 the command printed
nothing for them in any level's run, with or without the release bars; its lock check read "0
pending rows are not on the locked list" in each. A level that passes the command with rows open
is not signed off in full. The figures are from the release run of 1.4, whose layouts T3 and R9
are those of revision B's working runs (*Revision B of the 1.2 GHz grade*).

.. list-table::
   :header-rows: 1

   * - key
     - best figure
     - cause
   * - ``pmd_tile_1200.deposit_power``
     - 11.44 mW in T3 (T2 11.69 mW; 11.31 mW on T2's placement, which leaves no room for spares)
     - the placement's buffers on the multiplies (1.1 to 1.2 mW in T2), the clock tree (1.40 mW)
       and the flops (3.2 mW); SLVT in place of the clock stage's buffers saved 0.25 mW
   * - ``pmd_top_1200.first_route_overflow``
     - 210 tracks in R9, 77 to 116 on equal settings in working runs on T2's views (R8 90, 1.1 402)
     - M6 over the inner bricks, where every track carries the read data of four bricks to one
       gather; the north port channels are clear since the issue stage is fenced
   * - ``pmd_tile_1200.skew``
     - 19.1 ps at SS by the clock figures in T3 (T2 15.6 ps)
     - 64 registers of lanes 3 and 7 one tree level deeper than the rest, which routing leaves
       10 to 12 ps late; a leaf slew of 47 ps for the tree builder (15.2 ps) or one leaf under
       each of those gates (15.4 ps) met it on copies of T3, not yet in a layout
   * - ``pmd_top_1200.skew``
     - 34.0 ps at SS by the clock figures in R9 (R8 27.0 ps)
     - equal to R8's at the clock stage; routing adds 14.1 ps against 7.6, most on gated groups
       spread wider than in R8 (``u_merge3.u_ghost_gate``: 128 registers 70 um apart)
   * - ``pmd_top.first_route_overflow``, ``pmd_top.sram_clock_pins``,
       ``pmd_top_eco.sram_clock_pins``
     - 402 tracks; SRAMs up to 24 ps after the latest register (1.1 and the ECO)
     - the base's layouts, which stay byte-identical

The particle link's hold padding stays open as in release 1.3's list. No script counts it, and the
link meets its budget in R9 as in R8.
