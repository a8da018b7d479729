=========================
Orizaba-PMD release 1.4
=========================

Release 1.4 replaces the 1.2 GHz grade's layouts with revision B: tile T3 and top R9 in place of
release 1.3's T2 and R8, with spare cells at both levels for metal-only fixes after tape-out. The
function is release 1.2's, and the levels' names, limits, outlines, ports, pin positions and
field bus pin order are 1.3's, so ``pmd_tile_1200`` and ``pmd_top_1200`` still drop into the
cluster floorplan in place of ``pmd_top_eco``. The 1.0625 GHz product (``pmd_tile``, ``pmd_top``
and ``pmd_top_eco``) is built and signed off unchanged, and its layouts are byte-identical to
release 1.3's. Release 1.4 is commit ``590d5c3``; a tag, where one is set, is only a pointer to
that commit. Its release run was made on that commit from a clean checkout on 25 December 2026,
with the specification's locked limits beside it: ``make signoff``, ``make release``, ``make
handoff`` (all views of the five levels, each read back), ``make power-windows`` and ``make
gate-duty`` at both clocks. The disk filled during the run and stopped the steps then running;
each of them was run again once in the same checkout (*Release run of 1.4* in ``runs/`` lists
every step and try). Every figure below comes from that run.

What changed
============

- **Spare cells at both grade levels.** Eight groups of nine cells in the tile (72 cells,
  8.9 um2) and 90 groups of thirteen at the top (1,170 cells, 158.8 um2, 2.1% of the top's own
  cell area), placed by the floorplan stage after the power grid from committed plans, fixed and
  marked do-not-touch, inputs and flop clocks tied low, outputs open, named ``spare_``
  (*Orizaba-PMD specification*, Revision B of the 1.2 GHz grade). Every script that picks cells by
  their library name skips them; a spare check holds their count, places, ties, chains and reach
  on both levels. The integration notes give the table and the spare maps.
- **The grade top's constraints at every stage.** R8's clock and route stages had read the base's
  941 ps constraints. R9's tree and repairs time at 833 ps, and its timing ECO on the routed top
  changed one cell and one SRAM clock leaf (R8: 1,044 cells).
- **The tile's multiplies closed by SLVT in place of buffers.** The tile places with SLVT allowed
  and moves the cells of the failing paths to SLVT after the tree, then repairs hold. Its deposit
  window draws 11.44 mW against T2's 11.69, still over the 11.0 mW bar.
- **The feeder's issue stage fenced below the tiles' link pins,** which clears the north port
  channels in the first global route; one M6 strap in four over the bricks.
- **No SLVT reset synchronizer.** SLVT flops and latches are barred from the grade's repairs; the
  placement's Vt swaps still put 11 other flops of R9 in SLVT, which the Vt plan of revision B
  names.
- **Own targets in** ``signoff/pending``. Every open target that a project script holds stands there
  under a key without a colon, and ``make targets``, the last step of ``make signoff``, fails on a
  miss without a row and on a row whose target is met.
- **The spares' power in each window,** summed from the power check's per-instance table
  (``make power-windows-1200``).

How it was checked
==================

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_tile_1200`` (T3)
     - ``pmd_top_1200`` (R9)
   * - whole sign-off, ``make signoff``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - release bars, ``make release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup, ``func``, SS / TT / FF
     - +18.0 / +203.6 / +269.8 ps, TNS 0
     - +12.1 / +122.4 / +169.6 ps, TNS 0
   * - hold, ``func``, SS / TT / FF
     - +30.5 / +17.3 / +9.8 ps
     - +28.1 / +18.9 / +8.5 ps
   * - setup, ``shift``, SS / TT / FF; hold at FF
     - +9,185.0 / +9,370.6 / +9,436.8 ps; +9.8 ps
     - +123.2 / +317.9 / +427.4 ps; +8.5 ps
   * - clock gating check, setup at SS, hold at FF
     - +223.9 ps, +93.6 ps
     - +33.8 ps, +115.8 ps
   * - flat timing of the top with its tiles, setup at SS, hold at FF
     -
     - +10.9 ps, +9.3 ps
   * - accumulator loop, flat, each of the eight tiles, setup at SS / hold at FF
     -
     - +26.0 / +44.6 ps in each
   * - cells; RVT / LVT / SLVT
     - 28,136; 64.0% / 28.4% / 7.6%
     - 58,046; 79.6% / 13.6% / 6.9% (limit 32% SLVT); 11 SLVT flops, 1 SLVT SRAM clock leaf
   * - spare cells: groups, cells, area, share of the level's cell area, greatest reach
     - 8, 72, 8.9 um2, 0.2%, 51.1 um
     - 90, 1,170, 158.8 um2, 2.1%, 123.3 um
   * - spare check
     - PASS: in place within 0.72 um, fixed, tied, off the chains
     - PASS: in place within 0.92 um, fixed, tied, off the chains
   * - utilization
     - 62.8% (sign-off), 60.5% placed with spares (58% ± 3)
     - 84.1% with the blocks
   * - power, deposit window (target)
     - 11.44 mW (11.0, missed); spares 0.009 uW
     - 245.4 mW, 32.4 mW own logic, each tile charged 11.5 mW; spares 0.158 uW
   * - power, whole run (target)
     - 6.56 mW (7.9)
     - 26.46 mW own logic (27.1)
   * - power, quiet window
     - 2.67 mW
     - 13.77 mW own logic
   * - spares' power in the whole run and the quiet window
     - 0.009 uW and 0.009 uW (72 cells), 0.0001% and 0.0003% of the window
     - 0.158 uW and 0.158 uW (1,170 cells), 0.0002% of the top's own table in each
   * - static drop VDD / VSS (limit); split
     - 0.24% / 0.25% (0.3%)
     - 2.03% / 2.32% (2.7%); with the tile 2.28% / 2.57% (3%); IR SPLIT PASS
   * - first global route, tracks over
     - 0
     - 210 (R8 90, 1.1 402; missed)
   * - clock skew at SS, own clock figures (at most 1.3's); sign-off's figure
     - 19.1 ps (15.6, missed); 19.3 ps
     - 34.0 ps (27.0, missed); 32.3 ps; SRAM clock pins at 468.6 to 486.3 ps, inside the
       registers' 457.4 to 491.4 ps
   * - timing ECO on the routed top
     -
     - one cell and one SRAM clock leaf to SLVT
   * - scan shift
     -
     - 33 chains, 1,253 bits each, without error; no spare on a chain
   * - four-state reset run
     -
     - RESET X PASS
   * - hand-off views, each read back
     - LEF, Liberty SS/TT/FF, netlist, SPEF SS/TT/FF, SDC ``func``/``shift``, GDS
     - the same set, the GDS merged with the tile's
   * - against 1.1's views
     - 361 pins with 381 shapes, 16 ports of 359 bits, all equal; 720 / 713 / 713 of 720 arcs listed
       at SS / TT / FF, as another layout at another clock
     - 1,028 pins with 1,860 shapes, 514 field bus pins in the same order, 31 ports of 1,026 bits,
       all equal; 3,356 / 3,356 / 3,354 of 3,356 arcs listed

Setup and hold are sign-off's worst slacks; no path has negative slack, so the total negative slack
is 0 in every mode and corner. The gating check, skew and SRAM clock pins are the project's own
clock figures (``make clock-figures-1200``) unless a cell names sign-off. The base's levels gave the
figures of release 1.3 again: SIGNOFF PASS at 27, 29 and 30 checks, and PASS at 28, 30 and 31 under the release bars, with their GDS byte-identical to 1.3's (``pmd_tile``
753bd524, ``pmd_top`` 9ee9c8de, ``pmd_top_eco`` 38959369, the first digits of their sha256). The
grade's GDS are those of revision B's working runs (T3 6d85eb19, R9 6801976a). The verdict lines are
in ``runs/excerpts`` (``*_signoff_1_4.txt``, ``*_release_1_4.txt``), and the read-back results and
comparisons in ``runs/excerpts/handoff_1_4.txt``.

Own targets and what the sign-off command prints for them
=========================================================

``make targets`` ended the run with TARGETS OPEN: 3 met, 7 open, 0 failed; the open rows are the grade tile's deposit-window power (11.44 mW), the grade top's first global route (210 tracks), the skew of both grade levels (19.1 and 34.0 ps), and of the base the first global route of 1.1's top (402 tracks) and the SRAM clock pins of 1.1's top and the ECO's. The sign-off command takes the rows
of ``signoff/pending`` under keys without a colon as the project's own and does not judge them: it
printed nothing for them, in ``make signoff`` or under the release bars, and its verdicts above
do not show them. So the grade's levels pass the command, also under the release bars, with own
targets open, and are not signed off in full; of the five levels only ``pmd_tile`` is.

Open
====

- The tile draws 11.44 mW in the deposit window against 11.0 mW, after the attempts recorded in
  *Revision B of the 1.2 GHz grade*; the top charges each tile 11.5 mW and meets its drop.
- The top's first global route overflows by 210 tracks (R8 90, 1.1 402), on M6 over the inner
  bricks; the north port channels are clear, and detailed routing ends with no violation.
- Skew at SS is 19.1 ps in the tile and 34.0 ps at the top, against 1.3's 15.6 and 27.0. The
  cause was read after this run had started: 64 of the tile's registers sit one tree level deeper
  than the rest, and routing widens the top's gated groups; two fixes met 15.6 ps on copies of T3
  and wait for the next layout.
- The particle link's hold padding stays as in 1.3, with no script counting it.
- Eleven flops of R9 are SLVT by the placement's Vt swaps (named in the Vt plan of revision B),
  and five SLVT cells of T3 are of the xp sizes that the layout's repairs may not use
  (*Orizaba-PMD design review*, rows 59 and 63).
- The 1.0625 GHz levels carry no spare cells; their open items stay as in release 1.3: 1.1's
  overflow, its SRAM clock pins and skew, the ungated tile pipeline, the typical-only SRAM views
  and the assumed bump pitch.
