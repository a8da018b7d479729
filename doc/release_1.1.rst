=========================
Orizaba-PMD release 1.1
=========================

Release 1.1 recovers power at the same clock, function, pins and outline as release 1.0 by
gating the clocks of the register groups that hold. It is commit ``b4be48e``; a tag, where one is
set, is only a pointer to that commit. The release run was made on that commit from a clean
checkout on 23 December 2026, with the specification's locked limits beside it: ``make signoff``
(both levels built from the committed files to GDS, the whole sign-off of the tile and then of the
top on the same tile GDS, flat timing, the clock figures, the IR split and the top's scan shift),
then ``make release`` (both levels under the release bars), ``make power-windows``,
``make gate-duty``, ``make handoff`` and the layout pictures. Every step exited 0 but the first
call of ``make handoff``, which was given a run label of two words (``HANDOFF_RUN="release 1.1"``)
that its rules pass on unquoted, so that the field bus table's script stopped on the second word
after every view had been written and read back; called again in the same folder with
``HANDOFF_RUN=release-1.1``, it ended with exit 0. The project's own checks of CI
(``make checks channels-top``) were then run in the same folder, and passed. Every figure
below comes from that run, except where a row names another run. The layouts, GDS and recorded
figures came out equal to those of the working runs G2 (*Clock gating of release 1.1: G1 and G2*)
and of a rehearsal of the same run on the commit before, ``449dc2a``. Release 1.0 is commit
``46d85ad``. The commits after ``b4be48e`` change documents and add the report script of
``make tile-ports``; they change no RTL, constraint, setting or script that the release run ran.

What changed
============

- **Clock gates in the RTL.** 74 gates in the tile (the window accumulators and the shadow copy,
  one gate per lane and step; the eight queue entries; the flush output register and its second
  beat) and 45 at the top (the feeder's tile links, one per tile; its issue records; the
  readout's brick sums, brick maxima and word queue; the merges' ghost words), each a
  ``pmd_clock_gate`` with ``scan_en`` as its test enable, besides the field bus's two of 1.0.
  Each enable is the group's existing load condition built from registers; no port handshake
  reaches an enable. The groups, their duty on the workload and the reasons for the groups left
  ungated are in *Orizaba-PMD specification* (*Power and clock gating*).
- **Power windows in the sign-off.** Both levels' sign-off power is now taken in the workload's
  deposit window (2,048 cycles of steady deposit, 510.235 to 2,437.403 ns of the run);
  ``make power-windows`` gives the whole run and the quiet window (reset released, no particle),
  and ``make gate-duty`` checks the configured times and each enable's duty against the
  testbench.
- **Tile load in the top's drop analysis.** Each tile is charged its deposit-window sign-off
  power rounded up to 0.5 mW (9.51 mW, so 10 mW); the IR split check fails on any other charge.
- **Outline kept.** The tile keeps 1.0's outline (57.888 x 116.64 um), so the top's die, its pins
  and the field bus pin order are those of 1.0; the floorplan check fails on any other tile
  outline.
- **Views and hand-off.** The tile's fast timing view reads the same dated cell libraries as the
  layout and the sign-off (its arcs came out equal to those written before, value for value), and
  the hand-off's clock table reads the clock figures' new rows of gated and free registers.

Why
===

The power report of release 1.0 showed a tile that clocks all 3,947 flops in every cycle: 9.80 mW
over the whole workload run (registers 5.19 mW, clock network 2.17 mW), and 13.16 mW in the
deposit window, above the 10 mW that the top's drop analysis charged each tile. The top's own
logic drew 28.9 mW over the whole run. *Power of release 1.0 by window* in ``runs/`` gives these
runs.

How it was checked
==================

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_tile`` 1.1
     - ``pmd_top`` 1.1
     - 1.0, tile / top
   * - whole sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - PASS / PASS
   * - release bars (``signoff run --release``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - PASS / PASS
   * - setup, ``func``, SS / TT / FF (ps)
     - +24.4 / +281.3 / +361.9, TNS 0
     - +29.1 / +180.3 / +235.6, TNS 0
     - +22.9 / +16.8 at SS
   * - hold, ``func``, SS / TT / FF (ps)
     - +21.1 / +16.0 / +9.3
     - +29.0 / +17.2 / +8.8
     - +9.4 / +10.3 at FF
   * - ``shift``, setup at SS / hold at FF (ps)
     - +9,083.4 / +9.3
     - +144.9 (the recovery of ``rst_n``) / +8.8
     - met / +122 and +10.3
   * - clock gating check, worst enable setup at SS / hold at FF (``make clock-figures``)
     - +273.8 / +91.6 ps
     - +28.5 / +117.1 ps (the brick maximum gate)
     - \-
   * - clock insertion, mean at SS / TT / FF (``make clock-figures``)
     - 227.1 / 161.1 / 124.5 ps
     - 463.7 / 333.3 / 258.4 ps (own registers)
     - 192.4 / 436.8 ps at SS
   * - clock skew at SS (sign-off)
     - 12.9 ps
     - 42.1 ps
     - 7.6 / 33.8 ps
   * - flat timing of the top with eight tiles
     -
     - +17.3 ps setup at SS, +9.4 ps hold at FF; accumulator loop +55.0 ps setup and +45.3 ps
       hold in each tile
     - +13.5, +9.2; loop +38.5 and +43.6
   * - static IR drop, VDD / VSS
     - 0.17% / 0.21%
     - 2.42% / 2.43%, each tile charged 10.0 mW; with the tile's, 2.59% / 2.64% of 3%
     - 0.20% / 2.42% and 2.43% with 10 mW charged against 13.16 mW drawn
   * - die, utilization (sign-off)
     - 6,752 um2, 59.5%
     - 91,542 um2, 83.8% with blocks
     - 6,752 um2, 60.4% / 91,542 um2, 83.8%
   * - cells, synthesized / placed
     - 23,301 / 25,541
     - 36,357 / 54,682
     - 23,516 / 25,623 and 39,494 / 55,340
   * - global-route overflow
     - none
     - **402 tracks** (open)
     - none / 257 tracks
   * - router and deck violations
     - 0
     - 0
     - 0 / 0
   * - scan shift of every chain
     - its 4 chains, shifted inside the top's
     - 33 chains, 1,250 bits each, without error (``make scan-shift-top``)
     - the same
   * - coverage, lines and branches
     - 100%, 100%
     - 99.3%, 99.0%
     - the same
   * - mutants caught, all and control
     - 29 of 30, 17 of 20 (16 of 20 under the release bars, which leave out the tile bench)
     - 27 of 30, 16 of 20
     - 29 of 30, 18 of 20 / 27 of 30, 17 of 20
   * - hand-off views, each read back
     - LEF, Liberty x 3, netlist, SPEF x 3, SDC x 2, GDS
     - the same
     - the same

Power at TT, in mW, by window and group. Registers are the sequential group, clock the tree
and the gates; the top's figures leave out its macros. The top's leakage column is the sign-off's
leakage group, which is almost all the SRAMs' (2.06 mW in 1.1, by the instance power table) and
lies inside the macros' figure, not in the top's total; the top's own cells leak 0.01 mW. The deposit window is sign-off's, the
whole run and the quiet window are ``make power-windows`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - level and window
     - target
     - 1.0
     - 1.1
     - clock 1.0 / 1.1
     - registers 1.0 / 1.1
     - combinational 1.0 / 1.1
     - leakage 1.0 / 1.1
   * - tile, deposit
     - at most 10
     - 13.16
     - 9.51
     - 2.17 / 1.31
     - 5.63 / 2.87
     - 5.36 / 5.33
     - 0.01 / 0.01
   * - tile, whole run
     - at most 7.0
     - 9.80
     - 5.55
     - 2.17 / 1.12
     - 5.19 / 2.00
     - 2.44 / 2.43
     - 0.01 / 0.01
   * - tile, quiet
     -
     - 7.27
     - 2.29
     - 2.17 / 0.96
     - 5.08 / 1.32
     - 0.02 / 0.02
     - 0.02 / 0.02
   * - top without macros, deposit
     -
     - 33.80
     - 27.69
     - 5.61 / 4.35
     - 12.03 / 7.94
     - 16.16 / 15.41
     - 2.08 / 2.08
   * - top without macros, whole run
     - at most 24
     - 28.89
     - 22.98
     - 5.61 / 4.32
     - 11.72 / 7.46
     - 11.56 / 11.20
     - 2.08 / 2.07
   * - top without macros, quiet
     -
     - 19.20
     - 12.34
     - 5.63 / 3.98
     - 11.09 / 5.77
     - 2.48 / 2.58
     - 2.08 / 2.08

The block draws 214.5 mW in the deposit window by sign-off: 186.8 mW of macros as charged and
27.7 mW of the top's own logic. The make-up of the macros' figure is in *Orizaba-PMD integration
notes* (*Supplies and power*).

Slack at the tiles' flush and record ports, worst of the eight tiles. The 1.1 figures at the top
are ``make tile-ports`` (each tile by its timing view, as the top's sign-off times it), run on the
release run's layouts after it; the flat ones are the release run's flat timing. The 1.0 figure
at the top is that of R6's sign-off at ``u_tile2/flush_ready``.

.. list-table::
   :header-rows: 1

   * - path
     - 1.0
     - 1.1
   * - ``flush_ready`` into the tile, setup at SS, top with views
     - +24.8 ps
     - +64.8 ps (``u_tile7``)
   * - the same, flat
     - +27.4 ps
     - +64.7 ps (``u_tile7``)
   * - ``rec_data`` into the tile, hold at FF, top with views
     - not measured
     - +50.4 ps (``u_tile5``)
   * - the same, flat (``u_tile0``)
     - +56.2 ps
     - +55.8 ps

Every timing figure through a tile or an SRAM rests on its timing view, and every one through an
SRAM on the typical-only views derated by 10%, so these are estimates; so are power and drop.

What stays open
===============

- Global routing of the top overflows by 402 tracks (257 in 1.0), over M2 to M7 (M6 199, M4 61,
  M3 51). Detailed routing ends with no violation and the deck is clean. The cause was not
  looked into for 1.1.
- The SRAM clock pins are clocked 478 to 517 ps at SS, the latest 24 ps after the latest of the
  top's registers (492 ps; 11.4 ps in 1.0), where the specification asks for them inside the
  registers' spread.
- The top's clock skew at SS grew from 33.8 to 42.1 ps, within its bar.
- The weight, product and lane pipeline of the tile stays ungated (about 0.54 mW a tile over the
  whole run), as the specification gives.
- Eleven mutants of the draw survive within the bars (tile 26, 96, 100, 104; top 3, 4, 6, 97,
  104, 105, 106); each is worked through in *Clock gating of release 1.1: G1 and G2*. Two
  (tile 104, top 97) hold a gate enable at 1, which only adds clock pulses to flops that then
  hold their value, and no port shows it; the others change nothing that the specification fixes.
- The SRAMs have typical views only, and the bump pitch is an assumption until the package is
  known.
