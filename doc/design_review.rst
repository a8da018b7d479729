===========================
Orizaba-PMD design review
===========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
budgets across boundaries and corners, clocks, power and the design's own
hazards. Only faults that could be shown with a failing case were kept. The
plan was then fixed. Rows 1 to 11 come from that review. Rows 12 to 15 are
further cases held against the plan, and rows 16 to 20 were found while the
specification was written. Rows 21 to 26 come from the review of clock
gating for release 1.1, which changed the clocking architecture and was
reviewed against the requirements and the specification in the same way.
Rows 27 to 30 are the cases held against the plan of release 1.2's ECO
before it was made. Rows 31 to 35 come from a review of that change against
the specification and the ECO plan (*ECO of release 1.2*), made apart from
its design, by working the readout's cases and the ECO layout's timing
through them. Rows 36 to 39 come from the review of the plan of the 1.2 GHz
grade before it was filed, which held the grade's loads, budgets, windows and
configurations against the specification's limits. Rows 40 to 44 come from a
review of the grade's timing budget and Vt plan made apart from them, which
worked concrete paths, powers and cells of the grade's working layouts
through them. Rows 45 to 47 were found while the results of the grade's
working runs and of the release run of 1.3 were read. Rows 48 to 52 are the
findings of a review of release 1.3 read from its records at commit
``0c83002`` with no flow run, rows 53 to 59 come from the review of the plan
of revision B before it was filed, rows 60 and 61 were found in revision
B's working runs, and rows 62 to 65 while its clock trees and the release
run of 1.4 were read.

Coverage names the bench test or the run that shows each fix. Every bench
test named here passes in the sign-off bench check at both levels. Rows
covered by a sign-off check of the layout or by the scan shift simulation
stay open until that check has run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With quantity-major lanes the last corner group of a cell moves at
       t + 3 and eight beats at one every second cycle leave until t + 18,
       so the window change at t + 16 finds corners 6 and 7 still in the
       shadow. Every cell stalls and the block reaches 1,680 to 1,880
       particles per 1,000 cycles instead of 2,000.
     - serious
     - Corner-major lanes, merge reading and writing in alternate cycles with
       the add between the SRAM's read and write data, two-beat flush buffer.
       The bank's 100% occupancy at four particles a cell is stated.
     - ``workload`` (goal ``deposit_rate`` at least 1.0, ``STALLS`` zero)
   * - 2
     - The throughput window of 4,096 cycles is longer than a whole deposit
       at four particles a cell (4,704 records, 2,352 cycles), so the figure
       stays near 1,750 however good the hardware.
     - serious
     - A window of 2,048 cycles inside one deposit, from 64 cycles after its
       first record.
     - ``workload`` (``FIGURE`` lines read by the goal)
   * - 3
     - A weight of 1.0 (0x8000) read by a signed 16 x 16 multiplier is -1.0,
       so a particle at offsets (0, 0, 0) deposits -q at corner 0 in all four
       fields.
     - serious
     - Unsigned weights, zero-extended to 17 bits, times signed 16 bits.
     - ``directed``
   * - 4
     - The readout cleared only the 147 owned words. The ghost words kept
       the step's totals and the next ghost sum added them again.
     - serious
     - The readout clears all 256 words of every brick bank.
     - ``two_steps``
   * - 5
     - Sorting by cell alone does not interleave bricks. A brick-sorted
       stream keeps one tile busy (about 250 per 1,000 cycles), and a pair
       can carry two records for one tile.
     - serious
     - The interface obliges the sender to local cell-major, brick-minor
       order. A tile queue takes two records a cycle.
     - ``workload``, ``brick_sorted`` (model's result at a lower rate, with
       pairs for one brick)
   * - 6
     - The core read the configuration as static. An APB reset in
       mid-readout changes the residual shift between nodes.
     - serious
     - The core copies the configuration when it accepts a command, and the
       crossing is qualified by the request.
     - ``apb_reset`` (reset in mid-readout after the copy)
   * - 7
     - An IR split of 1% tile and 2% top leaves the top too little. The bank
       band draws 56 mW in about 250 x 84 um (2.7 W/mm²), and a kit case at
       1.6 W/mm² with bumps 50 um apart read 1.3 to 2.7%.
     - serious
     - 0.5% tile and 2.5% top, fed at pad-sized areas at the bump pitch,
       with a mesh denser than the stock grid.
     - sign-off IR at tile and top, first full pass
   * - 8
     - The residual wrapped at 32 bits before the shift. Jx of -0x60000000
       and +0x60000000 at adjacent nodes gives -2^30 instead of +3·2^30, and
       a residual of -2^31 has no signed magnitude.
     - minor
     - 35-bit divergence, 33-bit charge difference, saturation to 32 bits,
       unsigned magnitude for the maximum.
     - ``directed``
   * - 9
     - The field bus valid was under the core reset, but the bus has no
       ready, so words arriving during a core reset were lost.
     - minor
     - No reset in the field bus, valid included.
     - ``core_reset``, with the bench's field bus monitor running through
       the reset
   * - 10
     - Top flops stitched ahead of the tile chains mixed APB and core flops,
       a hold path between unrelated trees in shift.
     - minor
     - Chains never mix clock domains, and the APB flops have a chain of
       their own.
     - scan shift simulation, sign-off timing in ``shift``
   * - 11
     - The kit's SRAM models OR a write into the stored word, so init, clear
       and read-modify-write are wrong in simulation.
     - minor
     - Overwriting models of the project's own under the macros' names.
     - ``passes``, ``two_steps``, ``apb`` (init after a step)
   * - 12
     - Two deposits before a readout counted boundary nodes twice. Ghost fill
       after the first deposit left a copy of brick b ^ 1's node (0, y, z) in
       ghost (7, y, z) of brick b, and the second ghost sum added it into
       (0, y, z) again, because only readout or init cleared ghosts.
     - serious
     - The ghost sum clears each ghost word once it has read it, and the
       ghost fill moves to the start of the readout.
     - ``passes`` (three deposits and one readout, then two deposits and
       one readout, each against one joined pass)
   * - 13
     - A reset of one domain could replay a command or start one never
       asked for. A level request left high across a core reset looks new
       after it, and a toggle request leaves the sides unequal after an odd
       count when only one side is reset.
     - serious
     - Each reset is synchronized into the other domain. An outstanding
       request is cancelled, an accepted pass never by an APB reset. The
       core accepts a command only after it has seen the request low. The
       minimum reset lengths cover the exchange.
     - ``reset_sweep`` (each reset and both at minimum length, in each cycle
       of a command transfer), ``reset_random``, ``core_reset``
   * - 14
     - A ``STATUS`` read directly after a start command could still show
       idle, because ``BUSY`` came back from the core through a
       synchronizer.
     - minor
     - ``BUSY`` is set in the APB domain with the accepted write and cleared
       only on completion or core reset. A start while busy gets
       ``PSLVERR``.
     - ``apb`` (starts while a deposit and a readout run), ``core_reset``
       (starts while the core is in reset), and the ``STATUS`` read directly
       after every ``CMD`` write in the bench
   * - 15
     - The top's IR analysis had no load for the eight tiles, so the top
       mesh under the tiles would go unchecked.
     - serious
     - Each tile's power on the sustained workload is drawn at its M5 supply
       pins in the top's analysis, budgeted at 10 mW until measured. The
       top's report must list eight nonzero tile loads.
     - sign-off IR at the top (run R3): the drop analysis carried 10 mW on
       each of the eight tiles, and VDD read 2.42% and VSS 2.43% against
       2.5%; the own IR split check reads those loads. The tile's own
       workload run then measured 9.8 mW a tile.
   * - 16
     - Synchronizers cleared by their own domain's reset lose the other
       side's state. A deposit is written at pclk edge P0, ``presetn`` falls
       just after, and the core takes the request before the APB reset
       clears it at P2. A reset acknowledge synchronizer then reads low for
       two pclk cycles after release, so ``STATUS`` shows idle while the
       deposit runs, and a start written then is matched to the old
       acknowledge and never runs. In the core, a request synchronizer reset
       to zero counts as seen low, so a request still high is taken again.
     - serious
     - Data synchronizers in both directions carry no reset. The APB reset
       lasts longer than their two stages.
     - ``apb_reset`` (access in the first cycle after the reset),
       ``reset_sweep``
   * - 17
     - With a synchronous reset through a synchronizer and two registers,
       ``part_ready`` stays high for up to three core edges after ``rst_n``
       falls, and a pair offered then is taken by a feeder in reset. Likewise
       for ``apb_pready``. A port gated by the synchronizer alone reopens one
       edge before the logic leaves reset.
     - minor
     - Handshake outputs are gated by the synchronizer's output and by the
       last register of the distribution. The reset paths to them have a
       max-delay constraint.
     - ``core_reset`` (pair offered through reset and release),
       ``apb_reset`` (access held through the reset)
   * - 18
     - The last pair holds one record, for brick 5 at cell (6, 6, 2). Once it
       has been sent the feeder is idle, while the record is still in the
       link register and tile 5 and merge 5 still report idle. The ghost sum
       starts, clears the ghosts of bank 5, and the late flush then adds
       ghost corners that never reach bricks 4, 7 and 1, on a bank port
       that the ghost sum is using.
     - serious
     - The ghost sum starts only after every ``tile_idle`` and
       ``merge_idle`` has been high for 16 cycles in a row. The flush link
       has no register between the tile and the merge.
     - ``passes`` (last pairs with one record for brick 5 at cell (6, 6, 2),
       in slot 0 and in slot 1, and with none)
   * - 19
     - A deposit finishes with ``DROPPED`` at 5. The next deposit is stopped
       by a core reset after 3 drops. The acknowledge falls, the APB side
       copies the core's counts, and ``DROPPED`` reads 3 or 0 though no
       deposit has finished since.
     - minor
     - The counts are copied on the acknowledge's fall only if the core reset
       is not seen in the same cycle. The reset's indication rises at once and
       the acknowledge falls three core edges later, so the order holds
       through the synchronizers.
     - ``core_reset`` (``DROPPED`` and ``STALLS`` read after a deposit cut
       by a core reset after a dropped record)
   * - 20
     - The queue depth of eight was fixed before the credit loop was timed.
       Under the sender's order a tile's four credits of one frame must be
       back before the frame after next, so full rate holds only for a round
       trip of up to about 19 cycles. No failing case in the design as
       specified, whose loop takes a few cycles.
     - weakness
     - None needed. The limit is stated in the specification so that the
       loop does not grow unnoticed.
     - ``workload``
   * - 21
     - The gated groups of the top save 1.87 + 0.18 + 0.62 + 0.32 + 0.62 + 1.19
       = 4.80 mW of register power by the specification's own table, which
       leaves the top's own logic at 28.9 - 4.80 = 24.1 mW over the whole run,
       above the 24 mW that release 1.1 aims at. The rest must come from the
       clock buffers that the gates stop, which the specification leaves out,
       less the 45 new gates of the top (about 1.5 uW each, as the field bus
       gates draw in the 1.0 report). The aim itself is stated nowhere. The
       read data gathers are put at about 0.3 mW, but they draw 0.71 mW in the
       1.0 whole-run report, and the readout's ``read_taken`` flop, high in
       exactly the cycles in which the gathers load, is high in 1,183 of 5,182
       cycles of the workload run, so an enable from it would save about 0.55
       mW.
     - minor
     - The aim is stated in the specification (*Power windows*, *Budgets*), the
       table says that the clock tree's share is left out of it, and the
       gathers' figure is corrected to 0.55 mW. The gathers stay ungated unless
       the measured top misses the aim.
     - whole-run power of the top on the gated layout, ``make power-windows``
   * - 22
     - The reason given for leaving the weight, product and lane pipeline
       ungated is inverted. An enable of ``!hold`` and the token valid cannot
       let a stalled stage advance, because it is low whenever ``hold`` is
       high. The valid alone would. In the cycle after a stall the lane product
       would take the next step's product, and the window would add it under
       the stalled step's ``take``. The RTL is correct, with every stage still
       loading on ``!hold``. By the specification's own rule the group
       qualifies. Its 651 flops draw 0.99 mW a tile in the 1.0 whole-run
       report, and the token valid is high in 2,359 of 5,182 cycles, so about
       0.54 mW a tile (4.3 mW for eight) is left, more than either flush group
       that was gated. Nothing is left in the deposit window, so the tile load
       of the drop analysis is unaffected.
     - minor
     - The reason is reworded: the token valid alone would let a stalled stage
       advance, and with ``!hold`` it would be exact. The pipeline stays
       ungated in release 1.1, and the 0.54 mW a tile that it leaves is stated.
     - ``core_reset`` (417 stalls against the model) and the other ten bench
       runs on the ungated pipeline
   * - 23
     - No gate enable reaches a port handshake. The window gates use the lane's
       registered ``take`` and ``restart``, the queue gates the write pointer
       (``rec_valid`` stays in the data select), the flush gates ``take_beat``,
       ``second_valid`` and ``flush_valid`` (``flush_ready`` stays in the
       ``pop`` select), the feeder's gates ``count`` and ``issue_load``, the
       readout's gates the clear, the pipeline valids and bricks, ``own_taken``
       and ``queue_write``, and the ghost gates ``source_capture`` and
       ``field_load``. In the first gated tile's slow view the setup required
       at ``flush_ready`` fell from 281.8 to 256.6 ps and at ``rec_valid`` from
       312.6 to 277.6 ps.
     - none
     - None needed. Every gate enable is built from registers, and each
       handshake stays in its data select.
     - sign-off timing of both levels (gating checks at every corner), the
       project's flat timing at the flush and record ports
   * - 24
     - The tile's outline is derived from its cell area, so it shrinks once the
       copy's hold selects go. The first gated tile has 3,618.3 um² at the
       floorplan and comes out 57.024 x 114.48 um (57.888 x 116.64 um in 1.0).
       The top is derived from the tiles and comes out 263.088 x 339.12 um
       (266.544 x 343.44 um in 1.0). Every port moves. ``fb_in_data[0]`` moves
       from y = 339.408 to 332.112 um, ``fb_out_data[0]`` from x = 266.416 to
       262.960 um, and ``part_data0[0]`` and ``rd_data[0]`` 1.73 um west.
       Engines placed side by side connect their field buses straight, so a 1.1
       engine would not abut a 1.0 layout. The specification and the
       integration notes still give the 1.0 outline, and no check compares it.
       The utilization floor itself holds. On its own outline the tile reads
       57.6% at the floorplan, 59.2% placed and 61.0% routed.
     - serious
     - The outline of release 1.0 is kept (``TILE_DIE`` in the tile's
       settings), so the top's die and every port stay where 1.0 has them. The
       floorplan check fails on any other outline, as it does on the first
       gated layout's.
     - project floorplan check, which fails on the first gated layout (57.024 x
       114.48 um) and passes on the kept outline
   * - 25
     - The tile load in the top's drop analysis is a figure typed into the
       top's sign-off configuration (9.5 mW, from the first gated tile's 9.30
       mW in the deposit window), and nothing compares it with the tile's
       sign-off power. Release 1.0 passed its top drop (2.42% and 2.43% against
       2.5%) while charging 10 mW a tile to a tile that drew 13.16 mW in the
       deposit window. A rebuilt 1.1 tile above 9.5 mW would pass the same way.
       *Orizaba-PMD specification* (Budgets) still reads 10 mW a tile until
       measured, against the rule of its section Power grid and IR drop.
     - serious
     - The specification's Budgets row gives the rule, and the project's IR
       split script now fails when a tile's charged load is not its sign-off
       power in the deposit window rounded up to 0.5 mW (seen to fail on a
       13.16 mW tile against a 10 mW charge). The 1.0 drop figures stay listed
       as taken on 10 mW.
     - ``make ir-split`` on both sign-off reports
   * - 26
     - *Orizaba-PMD specification* (Power windows) says that release 1.0
       clocked every register in every cycle, and its section Field bus gives
       one clock gate per row and stage. Both releases have two gates, on the
       east stage only (``u_east_north_gate``, ``u_east_south_gate``), and the
       west stage loads in every cycle.
     - minor
     - Both sections now name the east stage's two gates as the only gates of
       release 1.0.
     - ``make gate-duty`` (lists the two field bus gates)
   * - 27
     - The bench runs from the project's root and reads ``tests/cases/`` by a
       relative path, so a patched bench compares every residual word of the
       new RTL against 1.1's cases, whose bits 106:99 are zero. Seen on the
       ECO: with the workload run named without its case folder, the power and
       drop checks of ``pmd_top_eco`` stopped at readout word 1,176 (expected
       node 0, got 0x170).
     - serious
     - The patched bench reads its cases from ``+cases``, and fails at once
       without it; every run of the ECO's design and its power run name the
       patched copy's cases.
     - ``make eco-bench`` (twelve runs pass), ``make eco-bench-base`` (every
       run that reads a residual word with a node fails on 1.1's RTL, on
       those words only); sign-off bench and power of ``pmd_top_eco``
   * - 28
     - The bench may have twelve runs at most and 1.1 has eleven, so a run for
       each new case would exceed the limit, and an extra bench counts only
       for coverage and mutants, not at a release or on the netlists.
     - serious
     - The new directed cases run in sequence in one twelfth run,
       ``+test=residual_node``.
     - sign-off bench and gatesim of ``pmd_top_eco`` (twelve runs on the RTL
       and the netlists)
   * - 29
     - The 112 new flops must follow the scan rules: each a scan flop, the 32
       core chains within one flop of each other, domains unmixed. Added as
       plain flops or to one chain, they would break the shift or the balance.
     - serious
     - Each new flop is an SDFH on its peer's scan enable leaf. Each chain
       takes three or four, ahead of its flop nearest to them, which gives 30
       chains of 1,253 and two of 1,252.
     - ``make scan-shift-eco`` (all 33 chains of the ECO layout)
   * - 30
     - The router also rips up neighbouring nets and clock leaves to reach the
       changed pins, so a bound on rerouted nets taken from the changed nets
       alone fails on a clean ECO.
     - minor
     - The bound states the allowance for neighbours, taken from the trial
       routes (773 changed nets, 279 neighbours), and was fixed before the
       release run.
     - goal ``nets_rerouted`` of ``pmd_top_eco``
   * - 31
     - New flops on existing clock leaves delay the registers already there.
       Two ``g_node`` flops on the leaf of ``g_magnitude[3]`` move its clock
       by about 8 ps at SS, and the eight node registers on each maximum's
       gated tree move the maximum's launch by about 7 ps, so the worst gating
       check of the top falls from +28.5 to +20.2 ps (brick 4) and the worst
       hold at FF from +8.8 to +5.6 ps (``queue_word[350]`` into
       ``brick_max[31]``). Both are met, but nothing in the plan checked them.
     - minor
     - Measured and recorded before and after (*ECO of release 1.2*). Kept in
       1.2 because both are met; the next ECO should keep new flops off the
       leaves that launch the gates' enables and time every endpoint on a
       leaf that gained a sink.
     - ``make max-gates-eco``; sign-off slack and clocks of ``pmd_top_eco``
   * - 32
     - Integration is not told that the chains change: 30 of 1,253 flops and
       two of 1,252, the output parity of 16 chains flips, and a load takes
       1,253 cycles. A test program built on 1.1's notes fails chain
       integrity on those chains.
     - serious
     - The integration notes give the ECO's chain lengths and parities from
       its scan shift run, its clock insertion and the new field. The clock
       and port tables from the ECO's hand-off are open, because the ECO's
       hand-off rules failed in the release run.
     - ``make scan-shift-eco``
   * - 33
     - The specification still gave 256 flops for the maxima's gates, 1,249
       or 1,250 flops a chain, and no node in the readout, and left the node
       pipeline out of the ungated groups.
     - minor
     - The specification is at 1.2 in those sections.
     - document change
   * - 34
     - The plan expected up to 150 buffers, and the first bound on added cells
       (430) failed at 570 in the second trial.
     - minor
     - The run record gives the measured breakdown (301 buffers: 42 and 44 in
       placement, 204 on chain links and far loads, 11 for hold) and the
       bounds were set from both trials before the release run.
     - goals ``cells_added``, ``cells_removed``, ``cells_moved`` of
       ``pmd_top_eco``
   * - 35
     - Sign-off's DRC checks a sample of the die's 10 um windows (189 of 945
       here), which need not cover the ECO's new cells in the readout's
       channel and along the chain links.
     - minor
     - The windows of the ECO's sign-off DRC run were read back: its 189
       windows hold all 570 new cells, so no further draw was needed. The
       router's own check of the ECO routes is clean too.
     - sign-off drc of ``pmd_top_eco``, read by ``scripts/drc_windows.py``
   * - 36
     - The top's static drop with the grade's loads: tiles charged 11.0 mW
       each, banks 5.7 and 2.3 mW and the top's own logic 13% up give about
       2.66% to 2.72% when 1.1's 2.42% and 2.43% are scaled, over the base's
       share of 2.5% for the top, with the tile's 0.21% on top of it.
     - serious
     - The grade's split is 0.3% for the tile and 2.7% for the top, the
       tile's power bar is 11.0 mW in the deposit window so that its charge
       stays 11.0 mW, and the top's grid is re-planned by a drop analysis with
       the grade's loads at the floorplan stage, before placement is judged.
     - the grade's locked limits; the drop analysis at the floorplan and
       ``make ir-split-1200`` on the grade's sign-off reports
   * - 37
     - The readout's budget, 470 ps at 941 ps, is mostly the wire across the
       die to the reader. Scaled with the period it would be 416 ps at 833
       ps, 54 ps that the wires outside cannot give back.
     - serious
     - Every port budget is held in picoseconds at the grade: particle link
       376 ps, readout 470 ps, field bus 424 ps, APB 4 ns.
     - the grade's locked limits and ``constraints/pmd_top_1200.func.sdc``;
       the port checks of the grade's sign-off
   * - 38
     - The power windows were written into the power-window and gate-duty
       scripts as times of the workload at 941 ps. At 833 ps the same
       cycles fall at other times, and a window held at 941 ps times would
       measure other cycles without an error.
     - serious
     - The scripts read each window from the level's configuration and the
       bench's figure lines of a run at the level's clock, and fail when
       they differ.
     - ``make gate-duty`` and ``make power-windows``, seen to fail on a
       configuration at 833 ps that holds the 941 ps window
   * - 39
     - The top's charge of the tile in the drop analysis stood in the
       include that both of the base's top configurations share, so a grade
       configuration built on it would charge its tile 10.0 mW.
     - minor
     - Each top-level configuration states its own charge (10.0 mW in
       ``pmd_top`` and ``pmd_top_eco``, the grade tile's own deposit power
       rounded up to 0.5 mW in ``pmd_top_1200``).
     - the configurations; the IR split check of the grade, which compares
       the charge with the tile's sign-off power
   * - 40
     - The grade's tile draws 11.69 mW in the deposit window by its sign-off
       (power at TT, 473.357 to 2,179.341 ns at 833 ps), above its bar of
       11.0 mW. The plan charges 11.0 mW because release 1.1's 9.51 mW
       scaled by 941/833 gives 10.75 mW, but that leaves out the sizing on
       which its own closure rests. Against release 1.1's tile measured in
       its own window (9.52 mW), the clock (1.31 to 1.47 mW) and the
       registers (2.87 to 3.22 mW) grow by the clock ratio of 1.13. The
       repair buffers grow from 1,634 to 2,961 cells and from 1.19 to
       2.00 mW (x 1.68), the other logic from 4.11 to 4.92 mW (x 1.20), and
       hold buffers from 469 to 1,079 cells (0.08 mW). LVT cells rise from
       40% to 46% of the tile. That is 0.94 mW above the scaled figure.
       Rounded up to 0.5 mW the tile's charge in the top's drop analysis
       becomes 12.0 mW, not the 11.0 mW that the top's configuration gives,
       so the grade's IR split check fails. The drop itself stays inside
       2.7%: the grade's floorplan analysis reads 2.00% and 2.29% with 11.0
       mW a tile, and 8 mW more on 240 mW gives at most about 2.37%. The
       whole-run bars hold (tile 6.61 mW against 7.9 mW, top's own logic
       25.63 mW against 27.1 mW).
     - serious
     - The bar stays. The RTL cannot change, so the tile must recover at
       least 0.7 mW in layout: LVT back to RVT and smaller repair buffers
       on paths with slack, taken from the routed tile's own slack, and no
       hold padding where the top's paths are long (row 41). The tile is
       then signed off again and the top charges that figure rounded up to
       0.5 mW.
     - open: the tile stays at 11.69 mW after three attempts (power
       recovery after the tree, a setup margin, density and padding) and
       is on the grade's list of missed targets; the top charges 12.0 mW,
       which ``make ir-split-1200`` holds exactly against the tile's
       sign-off
   * - 41
     - The tile's constraints leave 250 ps outside every port on the
       assumption that each port faces a channel register, but
       ``flush_ready`` is combinational in the merge (``deposit_mode``,
       ``write_pending`` and the merge reset), and ``deposit_mode`` comes
       from the sequencer and readout across the die. In flat timing at SS
       of the grade's top after its ECO, ``u_grid_sequencer.sequencer_active``
       is clocked at 502 ps and the merge's ready logic reaches
       ``u_tile2/flush_ready`` at 819 ps, so the top's part takes 317 ps.
       The tile's part, from the pin to ``u_flush.flush_data[97]`` with
       its setup, takes 423 ps. The path closes at +17.3 ps flat (+12.9 ps
       in the top's sign-off through the tile view), while the tile's own
       sign-off reads +107.6 ps at the same register. About 90 ps that the
       tile shows as spare do not exist, and a tile rebuilt to recover power
       can spend them and still pass its own sign-off. At FF the top's
       earliest arrival at the pin gives +131 ps of hold, but the tile's
       minimum input delay of 0 ps made it pad the pin: ``hold4844``
       (BUFx4, 34 to 40 ps at SS) sits on this setup path although the flat
       hold slack through it is +137.9 ps.
     - serious
     - ``flush_ready`` gets input delays of its own in the tile's
       constraints, taken from the flat run of the top with a margin (about
       350 ps late and 60 ps early against the tile's mean clock arrival),
       with the reason written beside them. The other ports, which do face
       the feeder's and the merges' registers, keep 250 ps. The tile then
       reports the margin that the top sees and needs no hold buffer on
       ``flush_ready``.
     - open: the tile's sign-off slack at the ``flush_ready`` endpoints
       within a few picoseconds of the grade's flat timing into each tile
   * - 42
     - The grade's own checks read the top before its ECO. Flat timing,
       clock figures, tile ports and the scan shift take the top's routed
       results of the flow, while the top's sign-off configuration names the
       ECO's layout. The flat run therefore fails at SS by 12.0 ps on 58
       endpoints, at ``u_readout.d_charge[0]`` to ``u_readout.e_wide[34]``,
       and the clock figures give the maxima's gating check -0.8 ps at
       ``g_brick_sum[7]``. On the ECO's layout, timed flat in the same way,
       the worst path is +5.8 ps at ``u_feeder.entry[3]``, the residual
       pipeline +57.9 ps and the maxima's gating checks +35.4 to +53.0 ps.
       The residual pipeline is in none of the plan's 24 classes of the
       top. Its routed miss was carried by the row of all paths, whose
       drift from release 1.1 (-2.2 ps) belongs to another path.
     - minor
     - The grade's checks read the layout that its sign-off reads (the
       ECO's, by default). The readout's residual pipeline is to become a
       class of its own in the path classes and in the flat report.
     - ``make checks-1200`` on the ECO's layout (*Closure of the 1.2 GHz
       grade*); the residual pipeline's own class is open
   * - 43
     - The merge's bank write path starts and ends at one macro clock pin
       and rests on the SRAM's typical view. At SS the macro launches at
       239.8 ps (218 ps typical and the 10% derate) and its setup of 50 ps is not
       derated, since the derate acts on delays only. The path closes at
       +7.6 ps in flat timing of the ECO's layout (``u_brick3``, ``wd_in[94]``)
       and at +10.2 ps in the top's sign-off (``wd_in[125]``), and 11 of
       the top's 30 worst setup endpoints are bank write data. The kit's own
       flops are 1.47 times slower at SS than at TT (clock to output of
       DFFHQNx1 and SDFHx1, 5 to 10 ps slew, 0.7 to 2.9 fF). The path holds
       only while the macro is at most 1.135 times slower than typical. At
       the kit's ratio it would launch at 320 ps and miss by about 73 ps,
       before its setup time grows.
     - minor
     - None in the grade, which can neither change the RTL nor obtain
       another view. The grade's documents mark every figure of the bank
       classes as an estimate on the typical view and give its margin as the
       macro's slowdown it tolerates (1.135). The integration notes ask for
       the memory's slow view before tape-out.
     - open: timing of the bank paths with a slow view of both macros
   * - 44
     - The Vt plan says that flops and clock gates keep the flavour given by
       synthesis and that clock buffers stay RVT, but no step holds either
       rule. The routed top has an SLVT flop
       (``g_merge_reset[7].u_reset_sync.second``, DFFASRHQNx1 in SLVT),
       which synthesis mapped as RVT and placement repair swapped, and the ECO moved the clock leaves
       ``clk_sram_leaf_3``, ``clk_sram_leaf_7`` and ``clk_sram_leaf_15`` of
       the banks to SLVT, while ``clk_sram_leaf_0`` stays RVT. The cell mix
       check counts the SLVT share only (4.4% of the top after the ECO), so
       it passes. An SLVT leaf tracks the corners differently from the RVT
       tree around it, so the bank clock's skew at FF is no longer the one
       that the plan assumed. Hold at FF still holds on these cases (+20.6
       ps into ``u_brick3`` and +60.1 ps from the SLVT flop, flat on the ECO's
       layout).
     - minor
     - The cell mix check lists SLVT flops, clock gates and clock buffers
       by name, and the Vt plan in the specification names the ones it
       allows: the SRAM leaves that the timing ECO swaps, and the reset
       synchronizer flop that placement repair swapped, whose hold holds.
     - ``make cell-mix-1200`` (*Closure of the 1.2 GHz grade*), and the
       specification's Vt plan
   * - 45
     - Flat timing of the grade's top counts every port budget from the
       register nearest the mean arrival of all registers, the tiles' too,
       while sign-off, the timing views and the integration notes count it
       from the top's own registers. The grade's tree clocks the tiles'
       registers 11.7 ps (R6) to 19.4 ps (R8) ahead of the top's own at SS,
       so the outputs read up to 24 ps worse flat than in sign-off, and the
       inputs' hold correspondingly worse: R6's field bus outputs read
       -19.5 ps flat while sign-off passed.
     - serious
     - The grade's timing ECO keeps 30 ps at SS on every path to an output,
       so that the outputs meet in either reading (R7 +2.7 ps flat, R8
       +4.4 ps). The inputs' hold is met in both readings but thinly in R8
       (+0.8 ps flat, ``fb_in_data[175]``), and stays open.
     - ``make flat-timing-1200`` on R6, R7 and R8 (*Closure of the 1.2 GHz
       grade*)
   * - 46
     - The flow's repair of R8 put six reset synchronizers' second stages
       (five merges' and the readout's) in SLVT, where the Vt plan names
       one.
     - minor
     - Open. The cell mix check lists them by name; their hold at FF is
       met in sign-off.
     - ``make cell-mix-1200`` on R8
   * - 47
     - The grade's records set the top's skew from the project's clock
       figures (27.0 ps at SS, the spread of the top's own registers)
       against 1.1's 42.1 ps, which is sign-off's skew figure, a different
       measure: the project's figure for 1.1 is 43.8 ps and sign-off's for
       the grade 25.3 ps. The drop of the skew holds in either measure, but
       the figures set side by side were not of one kind.
     - minor
     - Fixed in the records of release 1.3: each skew names its measure
       and is set against 1.1's of the same kind.
     - ``make clock-figures`` and ``make clock-figures-1200`` and both
       sign-off reports in the release run of 1.3
   * - 48
     - Neither level of the grade has spare cells, so a functional fix
       found after tape-out would need new base layers at both levels.
     - major
     - Fixed in revision B: 8 spare groups in the tile and 90 at the top,
       placed by the floorplan stage from a plan, tied, fixed and
       do-not-touch (*Orizaba-PMD specification*, Revision B of the 1.2 GHz
       grade). The 1.0625 GHz levels keep none, and the README lists that.
     - ``make spare-check-tile-1200`` (CI), the spare checks of ``make
       signoff``, ``make spare-check-selftest``
   * - 49
     - The tile's deposit-window power (11.69 mW against 11.0) was
       attempted with settings only, and the cause named for it, the
       selects' fan-out, was not read from the paths: after the tree the
       selects meet (+1.6 ps) and the weight, lane and charge-velocity
       multiplies miss (-77.1 ps), which the repair closed with buffers
       and rebuilt cones.
     - major
     - Attempts at the multiplies' paths (*Revision B of the 1.2 GHz
       grade*): SLVT at placement and for the failing paths after the
       tree, in place of buffers. The tile draws 11.44 mW with its spares,
       still over 11.0, and the target stays pending.
     - sign-off's power check, ``make targets``
   * - 50
     - The grade's missed targets stood only in the specification, while
       ``signoff/pending`` was empty and the README called the grade
       signed off.
     - major
     - Fixed: ``scripts/targets.py`` holds the specification's own targets
       of every level against rows of ``signoff/pending`` under keys
       without a colon, and the README says which levels pass the command
       with own targets open.
     - ``make targets`` in ``make signoff``, ``make targets-selftest`` (CI)
   * - 51
     - The north port channels' share of R8's overflow (29 tracks) had a
       named cause that no attempt addressed.
     - minor
     - Fixed at its cause. The second-link registers above their pins
       were only part of it: the feeder's issue stage, placed high in the
       north middle channel, sent its bits to all eight tiles through the
       pin zone. Fenced at the channel's foot it clears both channels (0
       tracks in every fenced run). The rest of the overflow, M6 over the
       inner bricks, stays pending.
     - first global route of revision B's top, ``make targets``
   * - 52
     - Release 1.0's excerpts quoted a lock line with a folder outside the
       repository, and commit messages had grown to one-line paragraphs.
     - minor
     - Fixed: the line is left out and the release notes of 1.0 state the
       fact; commit messages have a short subject and a body.
     - ``runs/excerpts``, the commit log from ``1355d54`` on
   * - 53
     - The flow's timing check after placement stops on a register clock
       pin with no clock, which every spare flop has.
     - major
     - The check excuses exactly the spares' tied clock pins, prints how
       many, and still fails on any other flop with a tied clock.
     - ``make spare-clock-selftest`` (CI)
   * - 54
     - The scan swap and both stitch scripts take flops by cell name, so
       spare flops would join the chains and break every chain's length
       and the tie of their clocks.
     - major
     - Each skips the ``spare_`` prefix, and the scan shift check fails on
       a spare on a chain.
     - ``make scan-shift-1200``
   * - 55
     - The tile's band leaves about 13 um2 at 61% with T2's placement, not
       enough for a useful set of spares.
     - major
     - Revision B places the tile with SLVT available, which repairs with
       fewer buffers: 60.5% placed with 8.9 um2 of spares.
     - ``make place-tile-1200`` figures, sign-off's placement check
   * - 56
     - The tile's power attempts show only after the clock stage's repair,
       not at placement.
     - minor
     - Each attempt was routed and judged by sign-off's power check with
       the clock stage's repair counts beside it; a placed layout has no
       routed nets for the power check.
     - *Revision B of the 1.2 GHz grade*, run record
   * - 57
     - An early-clocked select group would raise the tile's skew.
     - minor
     - Not used: the selects meet after the tree, and the failing chain
       has no slack to borrow. The tile's skew is held to 1.3's by ``make
       targets``.
     - ``make clock-figures-1200``, ``make targets``
   * - 58
     - The spare check was planned for the tile only; the library has no
       multiplexer and no scan flop with a reset; the field bus register
       strips lie inside the congested north channels.
     - minor
     - The check runs on both levels; a select is an AO22, or an AOI22
       with an inverter, and spare flops are the SDFHx1 of the chains; the
       strips hold two groups and the north port channels none.
     - spare checks of both levels
   * - 59
     - The six SLVT reset synchronizers of review row 46 were to be named
       by the Vt plan or kept out of SLVT.
     - minor
     - The six are out of SLVT in revision B: the grade's layout flow bars
       SLVT flops and latches from the repair's choice of cells, and in a
       timing session of R8 all six met setup and hold in LVT. The bar does
       not bind the placement repair's Vt swaps, which put 11 other flops
       of revision B's top in SLVT (the readout's handshake and queue
       registers and the pass control's ``deposit_pass``). The Vt plan of
       revision B names them.
     - ``make cell-mix-1200``
   * - 60
     - The grade top's clock and route stages read the base's 941 ps
       constraints, because the base's settings, read first there, set the
       constraint file's default. R8's tree and the repairs after it
       timed at 941 ps, which left the routed top 41.5 ps short before its
       timing ECO.
     - major
     - Fixed: the grade sets its constraints outright. Revision B's top
       met timing at SS before its ECO.
     - the clock stage's log (``FLW-0007`` names 833 ps), sign-off
   * - 61
     - With spares the tile's sign-off skew rose to 19 to 21 ps against
       T2's 15.9 ps.
     - minor
     - Open, held by ``make targets`` against 1.3's skew. The cause was
       read after the release run of 1.4 had started: 64 registers of lanes
       3 and 7 one tree level deeper than the rest (*Revision B of the 1.2
       GHz grade*, Skew); two fixes met 15.6 ps on copies of T3 and wait
       for the next layout.
     - ``make clock-figures-1200``
   * - 62
     - The clock figures follow only BUF and INV cells behind a clock gate,
       so registers behind a CKINVDC clock inverter count as free: 11 in
       T2. The spreads do not change, only the gated and free counts.
     - minor
     - Open; the release run of 1.4 used the script as it stands.
     - ``make clock-figures-1200``
   * - 63
     - The tile's SLVT swap after the tree keeps each cell's size, so five
       cells that synthesis had mapped to the xp sizes, which the layout's
       repairs may not use, became SLVT cells of those sizes in T3.
     - minor
     - Open; the cells meet every check of sign-off.
     - T3's clock stage log
   * - 64
     - The tile's spare plan names its groups by T2's lanes; in T3 lanes 3
       and 7, not 2 and 6, lie in the west strip, so a group's region label
       can name a lane that lies beside it.
     - minor
     - Open; the groups' places and reach are held by the spare check, not
       their labels.
     - ``make spare-check-tile-1200-final``
   * - 65
     - The release run's first plan held three runs with a top in memory
       at once: a third top started beside two tops and two tile runs left
       2.6 GB free, and the disk, shared with old builds, filled during the
       run and stopped every step then running.
     - major
     - The run was resumed in the same checkout with each failed step run
       again once (*Release run of 1.4*); the plan for the next release
       counts the tile runs and keeps disk room.
     - the release run of 1.4
