=======================
Orizaba-PMD interface
=======================

Orizaba-PMD deposits the charge and current of sorted particles onto the grid
of one compute cluster, checks continuity against the previous time step and
streams the grid back out. This document gives what is seen at the ports of
``pmd_top`` and of the hardened tile ``pmd_tile``, the data formats, the APB
registers and the order of events wherever two requests can meet. It is the
reference for the testbench and the reference model.

All datapath signals are in the core clock domain (``clk``) except the APB
port, which is in the ``pclk`` domain. The two clocks are asynchronous.
In ``func`` the core clock period must not exceed 2 ns, and the core clock
may stop only while ``BUSY`` reads clear. ``pclk`` may stop outside a reset.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``part_valid``
     - in
     - 1
     - clk
     - particle pair valid
   * - ``part_ready``
     - out
     - 1
     - clk
     - particle link can accept a pair
   * - ``part_data0``
     - in
     - 112
     - clk
     - record in slot 0
   * - ``part_data1``
     - in
     - 112
     - clk
     - record in slot 1
   * - ``part_keep``
     - in
     - 2
     - clk
     - bit k set: slot k holds a record
   * - ``part_last``
     - in
     - 1
     - clk
     - this pair is the last of the deposit pass
   * - ``rd_valid``
     - out
     - 1
     - clk
     - readout word valid
   * - ``rd_ready``
     - in
     - 1
     - clk
     - readout sink can accept a word
   * - ``rd_data``
     - out
     - 128
     - clk
     - grid word or residual word
   * - ``rd_last``
     - out
     - 1
     - clk
     - last word of the readout pass
   * - ``fb_in_valid``
     - in
     - 1
     - clk
     - field bus word valid, west side
   * - ``fb_in_data``
     - in
     - 256
     - clk
     - field bus word, west side
   * - ``fb_out_valid``
     - out
     - 1
     - clk
     - field bus word valid, east side
   * - ``fb_out_data``
     - out
     - 256
     - clk
     - field bus word, east side
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - APB transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB error response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 32
     - clk
     - core scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - clk
     - core scan chain outputs
   * - ``scan_apb_in``
     - in
     - 1
     - pclk
     - APB scan chain input
   * - ``scan_apb_out``
     - out
     - 1
     - pclk
     - APB scan chain output

Scan ports are declared in the RTL and stitched by the layout flow. In the
RTL ``scan_out`` and ``scan_apb_out`` are driven low, and ``scan_en`` has no
function other than the clock gates' test enable.

Particle record
===============

A record is 112 bits. Bit 0 is the least significant bit of ``part_data0``
or ``part_data1``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 2:0
     - brick
     - brick number ``{bz, by, bx}``
   * - 5:3
     - cell x
     - unsigned, 0 to 7
   * - 8:6
     - cell y
     - unsigned, 0 to 7
   * - 10:9
     - cell z
     - unsigned, 0 to 3
   * - 20:11
     - offset x
     - unsigned, units of 1/1024 cell
   * - 30:21
     - offset y
     - unsigned, units of 1/1024 cell
   * - 40:31
     - offset z
     - unsigned, units of 1/1024 cell
   * - 56:41
     - q
     - signed 16
   * - 72:57
     - vx
     - signed 16
   * - 88:73
     - vy
     - signed 16
   * - 104:89
     - vz
     - signed 16
   * - 111:105
     - reserved
     - ignored

Bits 10:3 form the cell index. A brick owns cells 0 to 6 in x and y and 0 to
2 in z. A record whose cell lies in a ghost plane (cell x = 7, cell y = 7 or
cell z = 3) is dropped by the feeder, adds nothing to the grid and is counted
in ``DROPPED``. It still takes its place in the pair and is acknowledged with
the pair.

Grid and node addresses
=======================

Each brick has a local node grid of 8 x 8 x 4 nodes (x, y, z). Node
``(x, y, z)`` of a brick is word ``{z[1:0], y[2:0], x[2:0]}`` of that brick's
bank. Nodes with x = 7, y = 7 or z = 3 are ghost nodes. The 147 nodes with x
and y in 0 to 6 and z in 0 to 2 are owned nodes.

The eight bricks form a 2 x 2 x 2 arrangement and the grid is periodic. The +x
neighbour of brick b is b ^ 1, +y is b ^ 2 and +z is b ^ 4. The engine's grid
is therefore 14 x 14 x 6 owned nodes. Global node ``(X, Y, Z)`` is owned node
``(X mod 7, Y mod 7, Z mod 3)`` of brick ``{Z / 3, Y / 7, X / 7}`` (integer
division). Ghost node (7, y, z) of brick b holds contributions for owned node
(0, y, z) of brick b ^ 1, and likewise in y and z.

A grid word is 128 bits of four 32-bit two's complement fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - rho
   * - 63:32
     - Jx
   * - 95:64
     - Jy
   * - 127:96
     - Jz

Deposit arithmetic
==================

Weights
-------

For each axis the record's offset f (0 to 1023) gives two one-dimensional
weights with 15 fraction bits::

    w1 = 32 * f
    w0 = 32768 - 32 * f

Corner c of a cell is ``c = {dz, dy, dx}`` (corner 0 is the cell's own node,
corner 7 the node at +1 in every axis). Its weight is the product of the
three axis weights, rounded once to 15 fraction bits, to nearest with ties
away from zero::

    p = wx[dx] * wy[dy] * wz[dz]           (exact, at most 2^45)
    w = (p + 2^29) >> 30                   (unsigned, 0 to 32768)

A weight of 1.0 is 32768 (0x8000) and occurs only with all three offsets
at 0, at corner 0. Weights are unsigned and are zero-extended to 17 bits.

Charge-velocity products
------------------------

Each velocity component is multiplied by q and rounded to 16 bits with 15
fraction bits dropped, to nearest with ties away from zero, then saturated::

    p  = q * v                              (exact, signed)
    m  = (|p| + 2^14) >> 15
    qv = sign(p) * m, limited to -32768 .. 32767

The only product that saturates is q = v = -32768, which gives 32767.

Deposits
--------

For each corner c the record adds, at node (cell + c) of its brick::

    rho += w * q
    Jx  += w * qvx
    Jy  += w * qvy
    Jz  += w * qvz

Each product is a 17-bit unsigned weight times a signed 16-bit value, lies
within -2^30 and 2^30, and is added without scaling. Every sum wraps in 32-bit
two's complement, so the grid does not depend on the order in which records
or beats arrive. A corner that lands on a ghost node of the brick (cell 6 in
x with dx = 1, for example) is added to the ghost node and later moved to the
neighbour by the ghost sum.

Passes
======

Software starts every pass by a write to ``CMD``. One pass runs at a time.

Init
    Writes zero to all 256 words of each brick bank and each previous-charge
    bank. An init pass must follow every core reset, because no reset clears
    a memory. Passes other than init after a core reset and before an init
    give undefined grid and residual data. No reset clears the residual
    sums, the largest \|r\| or its node either. Every readout clears them as
    it starts, so the readout after the init gives residual words of its own
    residuals alone, whatever a readout cut by the reset had left.

Deposit
    Opens the particle link. ``part_ready`` rises within 16 cycles of the
    command's acceptance. Pairs are accepted until the pair flagged with
    ``part_last``, after which ``part_ready`` stays low. The tiles then flush
    their last cell and the merges add every beat. The ghost sum then runs by
    itself: for x, then y, then z, each ghost node is added into the owned
    node of the neighbour that it belongs to, and the ghost node is cleared.
    After a deposit pass every ghost node is zero and every owned node holds
    the sum of every record deposited since the last readout or init. Two
    deposit passes before one readout give the same grid as one pass with
    both sets of records.

Readout
    First the ghost fill copies every owned node on a low face (x = 0, y = 0
    or z = 0) into the ghost node of the brick below it on that axis, so
    that the forward neighbours of every owned node are local. Then it
    streams the grid and the residuals, writes each owned node's rho into
    the previous-charge bank and clears all 256 words of each brick bank.
    After a readout every word of every brick bank is zero.

Readout stream
--------------

The stream holds 1,184 words. First 1,176 grid words, node-major and
brick-minor: for z from 0 to 2, y from 0 to 6, x from 0 to 6, and for each
node brick 0 to 7. Then eight residual words, brick 0 to 7. ``rd_last`` is set
with the last residual word only. With ``rd_ready`` high the grid words leave
one a cycle, and the residual words follow the last grid word after seven
idle cycles, one a cycle.

The residual of owned node (x, y, z) is formed wide and saturated::

    dq  = rho - rho_prev                                  (33 bits)
    div = (Jx(x+1,y,z) - Jx(x,y,z)) + (Jy(x,y+1,z) - Jy(x,y,z))
          + (Jz(x,y,z+1) - Jz(x,y,z))                       (35 bits)
    r   = dq + (div >>> s), saturated to -2^31 .. 2^31-1

where ``>>>`` is an arithmetic shift (rounds toward minus infinity), s is
``CONFIG.SHIFT`` as copied when the readout was accepted, and rho_prev is the
node's rho from the previous readout (zero after init). The forward
neighbour at x + 1 = 7 is the ghost copy of the +x brick's node x = 0, and
so on, so the residual is that of the periodic grid.

.. list-table:: Residual word
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - sum of r over the brick's 147 owned nodes, two's complement
   * - 95:64
     - largest \|r\| over those nodes, unsigned
   * - 98:96
     - brick number
   * - 101:99
     - x of the node with the largest \|r\|, 0 to 6
   * - 104:102
     - y of that node, 0 to 6
   * - 106:105
     - z of that node, 0 to 2
   * - 127:107
     - zero

Where several nodes share the largest \|r\|, the node is the first of them
in stream order (z, then y, then x, ascending). With every \|r\| of the
brick zero the node is (0, 0, 0). A residual saturated at -2^31 has \|r\| of
2^31, which is larger than that of 2^31 - 1. Bits 106:99 are set from
release 1.2 on. Release 1.1 gives zero in them.

Particle link
=============

A pair is transferred in a cycle where ``part_valid`` and ``part_ready`` are
both high. ``part_keep`` says which slots hold a record. A pair with
``part_keep`` of 0 carries no record, which is legal with or without
``part_last``. ``part_last`` applies to the pair, whatever its ``part_keep``:
the records of that pair are deposited and the link then closes.

``part_ready`` is low outside a deposit pass, after the last pair, and while
the core is in reset. The sender must not change a pair while
``part_valid`` is high and ``part_ready`` low. While ``rst_n`` is asserted
the sender may withdraw or change its pair. Pairs offered while
``part_ready`` is low are not taken.

Within a pair, slot 0 is deposited before slot 1. The two records of a pair
may belong to one brick; both are accepted in one cycle.

Sender's order
--------------

The block reaches two particles a cycle only when the sender keeps to local
cell-major, brick-minor order: records are sorted by the cell index within
the brick (bits 10:3), and for each cell index the bricks take turns in
groups of four records (a brick's last group of the cell may be shorter), so
that every 16 cycles carry four records for each brick. Records
of one brick then arrive sorted by cell. Any other order gives the same grid
at a lower rate. Records of one cell that do not arrive together cost a
second flush of that cell, which the merge adds correctly.

Readout link
============

A word is transferred in a cycle where ``rd_valid`` and ``rd_ready`` are both
high. Once ``rd_valid`` is high, ``rd_data`` and ``rd_last`` hold until the
word is taken. ``rd_valid`` is low outside a readout pass and while the core
is in reset. ``rd_ready`` may be low for any number of cycles.

Field bus
=========

The field bus is a fixed two-cycle pipeline: the values of ``fb_in_valid``
and ``fb_in_data`` sampled at clock edge n appear on ``fb_out_valid`` and
``fb_out_data`` after edge n + 1, two cycles after they were driven. It has
no flow control and no reset, so it keeps its latency through a core reset. ``fb_out_data`` is undefined in
cycles where ``fb_out_valid`` is low. Bit i of ``fb_in_data`` appears on bit
i of ``fb_out_data``. Bits 127:0 cross the north tile row and bits 255:128
the south row.

APB registers
=============

The port is an APB slave with a 12-bit byte address. Registers are 32 bits
wide at word addresses. A transfer completes in its access phase unless the
APB logic is in reset, in which case ``apb_pready`` stays low until the
reset has ended.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CMD``
     - W
     - 0
     - bits 1:0, command: 1 init, 2 deposit, 3 readout; bits 31:2 are
       ignored; reads as 0
   * - 0x004
     - ``STATUS``
     - R
     - see below
     - bit 0 ``BUSY``, bit 1 ``CORE_RESET``, bits 3:2 ``LAST_CMD``
   * - 0x008
     - ``CONFIG``
     - RW
     - 0
     - bits 4:0 ``SHIFT``, the residual's divergence shift; bits 31:5 are
       ignored and read as 0
   * - 0x00C
     - ``DROPPED``
     - R
     - 0
     - records dropped in ghost planes during the last deposit pass
   * - 0x010
     - ``STALLS``
     - R
     - 0
     - cycles of the last deposit pass in which any tile held a product
       because its shadow slot was still full
   * - 0x014
     - ``LANES``
     - R
     - D
     - bits 3:0, deposit lanes of each tile (``DEPOSIT_LANES``)

``BUSY`` is set by the write of an accepted command, in the same cycle, and
clears when the core has finished that pass. It is also set while the core
runs a pass that it accepted before an APB reset. ``CORE_RESET`` is set while
the core is in reset, as seen through a synchronizer. ``LAST_CMD`` is the
code of the last accepted command. ``DROPPED`` and ``STALLS`` are copied from
the core when a deposit pass finishes and hold until the next deposit pass
finishes. Both count up to 2^32 - 1 and stop there. A deposit pass stopped by a core
reset does not change them, and a deposit pass that ends within two pclk
cycles before a core reset may or may not change them. ``STALLS`` reads 0
after a deposit in which every cell of each tile, apart from its first and
last, holds four particles or more.

Error responses
---------------

A transfer with ``apb_pslverr`` high has no effect. The error is given for:

* an address that is not a register, or whose bits 1:0 are not zero,
* a write to ``STATUS``, ``DROPPED``, ``STALLS`` or ``LANES``,
* a write to ``CMD`` with a code of 0 or while ``BUSY`` or ``CORE_RESET``
  is set, so a start command while a pass runs or while the core is in
  reset is rejected and never queued,
* a write to ``CONFIG`` while ``BUSY`` is set.

Reads that give an error return zero. A read of ``STATUS`` directly after an
accepted ``CMD`` write returns ``BUSY`` set.

Resets
======

``rst_n`` and ``presetn`` are asserted asynchronously and released
synchronously in their own domains: the logic behind each port leaves reset
at the second clock edge after the port rises, or at the third when the port
rises close to an edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - reason
   * - ``rst_n``
     - 40 ns and 16 core cycles
     - four pclk cycles, so that the APB side sees the core reset and
       cancels an outstanding command; 16 core cycles clear the reset
       distribution and every pipeline
   * - ``presetn``
     - 40 ns and 16 core cycles
     - four pclk cycles clear the APB logic, and the core must see the
       command request fall

Core reset alone
    Every pass stops, ``part_ready`` and ``rd_valid`` fall, the tiles,
    feeder, merges and readout return to idle, and the memories keep
    undefined contents. The APB registers keep their values, ``CORE_RESET``
    is set and ``BUSY`` clears. A command that the core had not yet accepted
    is cancelled. After the reset the core accepts a command only once it
    has seen the command request low, so a request left over from before
    the reset never starts a pass. The field bus is not reset.

APB reset alone
    The APB registers return to their reset values and a command not yet
    accepted by the core is cancelled. A pass that the core has accepted
    runs to completion with the configuration that it copied, and ``BUSY``
    reads as set until it finishes. A command written within two pclk cycles
    before the reset may be accepted or cancelled; it is never run twice.

Both resets
    Both sides return to idle. An init pass must follow.

Tile ports
==========

Each ``pmd_tile`` owns the brick of its own number (``u_tile0`` to
``u_tile7``). Its ports lie on one long edge. All ports are in the core
clock domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the top's reset distribution
   * - ``rec_valid``
     - in
     - 2
     - bit k: ``rec_data`` k holds a record this cycle
   * - ``rec_data0``, ``rec_data1``
     - in
     - 102
     - tile records, bits 104:3 of the particle record; slot 0 is older
   * - ``rec_credit``
     - out
     - 1
     - one queue entry has been freed
   * - ``deposit_end``
     - in
     - 1
     - pulse after the last record of the pass has been sent
   * - ``tile_idle``
     - out
     - 1
     - queue, pipeline, window, shadow and flush buffer all empty, and no
       end of pass pending
   * - ``stall``
     - out
     - 1
     - a product is held because its shadow slot is still full
   * - ``flush_valid``
     - out
     - 1
     - flush beat valid
   * - ``flush_ready``
     - in
     - 1
     - the merge takes the beat
   * - ``flush_node``
     - out
     - 8
     - node address ``{z, y, x}`` of the beat
   * - ``flush_data``
     - out
     - 128
     - grid word to add at that node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

The feeder sends a single record in slot 0. Slot 1 alone (``rec_valid`` of
2'b10) is also legal and carries one record. The
tile checks no cell index, so records in ghost planes must not reach it.
``tile_idle`` is registered: it falls in the cycle after a record or
``deposit_end`` arrives. ``stall`` stays low while the flush at the end of a
pass waits for a shadow slot, because no product is held then.

The queue holds eight records. The feeder starts with eight credits for
each tile, spends one for each record that it sends and regains one for
each ``rec_credit`` pulse. A tile flushes a cell when the next record's cell
differs, and after ``deposit_end`` once its queue and pipeline are empty.
Each flush is eight beats, corners 0 to 7, each the sum of the cell's
deposits at that corner's node. The beats of one flush leave in corner
order, and flushes leave in the order of their window changes.
