=========================
Orizaba-PMD release 1.2
=========================

Release 1.2 gives, in bits 106:99 of each residual word, the owned node where the brick's largest
|r| lies, so that the node that breaks continuity can be found without reading back the grid. It
is the block's first functional change after release, made as an ECO on the routed top of
release 1.1. It is commit ``1dc7daa``; a tag, where one is set, is only a pointer to that commit.
The release run was made on that commit from a clean checkout on 23 December 2026, with the
specification's locked limits beside it: ``make signoff`` (1.1's tile and top built from the
committed files to GDS, the ECO applied to the routed top, the whole sign-off of ``pmd_tile``,
``pmd_top`` and ``pmd_top_eco``, then flat timing, the clock figures, the IR split and the scan
shift of both tops, and the four-state reset run of the patched RTL), then ``make release`` (all
three under the release bars), the hand-off of both levels of 1.1, the ECO's bench on the patched
copy and on 1.1's RTL, the power windows of the tile and 1.1's top, the gate duty and the
pictures. The hand-off of the ECO's top stopped (exit 2) on a fault of its rules and is open.
*Release run of 1.2* in ``runs/`` lists each step. Every figure below comes from that run, except
where a row names another. Release 1.1 is commit ``b4be48e``. The commits after ``1dc7daa``
change documents, add report scripts that only read the layouts, and stop the ECO's hand-off
targets.

What changed
============

- **The residual word's node.** Bits 101:99 give x, 104:102 y and 106:105 z of the owned node
  with the brick's largest |r|; ties go to the first node in stream order, and a brick whose
  residuals are all zero gives (0, 0, 0). The field clears with the sums and the maximum at the
  start of a readout, and a core reset leaves it as it leaves them (*Orizaba-PMD interface*,
  Readout). Release 1.1 gives zeros there. Nothing else changes at the ports: the grid words, the
  stream's length and order, ``rd_last``, the handshakes, APB, the particle link and the field
  bus.
- **Made as an ECO.** The RTL, model, bench and cases of 1.1 are frozen, and ``make`` still builds
  and signs off 1.1's tile and top from them unchanged. The change is a set of patches in
  ``eco/`` applied to a copy, synthesized by the same script, and placed into 1.1's routed top by
  scripted stages in ``flow/pmd_top_eco/``: 112 new registers, their cones and 301 buffers, with
  every cell of 1.1 in its place (*ECO of release 1.2*). ``pmd_top_eco`` is the ECO's sign-off
  configuration, under the same locked limits as ``pmd_top``, with a frozen check against 1.1's
  routed top and its own bounds on cells and nets.
- **Scan.** The 112 new flops are scan flops, three or four in each core chain, which now hold
  1,252 or 1,253 flops; a load takes 1,253 shift cycles, and 16 chains change their output
  parity (*Orizaba-PMD integration notes*, Scan).
- **The tile is untouched.** Its GDS, views and sign-off are those of 1.1.
- **Bench.** The bench reads its cases from ``+cases``, and a twelfth run, ``residual_node``,
  checks the whole residual word in the new directed cases.
- **Hand-off label.** ``make handoff`` passes its run label quoted, so any label without a quote
  works, and refuses one with a quote at once.

How it was checked
==================

.. list-table::
   :header-rows: 1

   * - check
     - ``pmd_top`` 1.1 (rebuilt)
     - ``pmd_top_eco`` 1.2
   * - whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup, ``func``, SS / TT / FF (ps)
     - +29.1 / +180.3 / +235.6, TNS 0
     - +29.1 / +178.3 / +234.7, TNS 0
   * - hold, ``func``, SS / TT / FF (ps)
     - +29.0 / +17.2 / +8.8
     - +24.1 / +13.3 / +5.6
   * - ``shift``, setup at SS / hold at FF (ps)
     - +144.9 / +8.8
     - +133.0 / +5.6
   * - clock gating check, worst enable setup at SS / hold at FF
     - +28.5 / +117.1 ps
     - +20.2 / +121.9 ps
   * - clock insertion of the own registers, SS / TT / FF
     - 463.7 / 333.3 / 258.4 ps
     - 466.1 / 334.9 / 259.7 ps
   * - flat timing with eight tiles
     - +17.3 ps setup, +9.4 ps hold; loop +55.0 / +45.3
     - +17.3 ps setup, +6.0 ps hold; loop +55.0 / +45.3
   * - static IR drop, VDD / VSS, each tile charged 10.0 mW
     - 2.42% / 2.43%; 2.59% / 2.64% with the tile's
     - 2.42% / 2.43%; 2.59% / 2.64% with the tile's
   * - power in the deposit window, all / own logic
     - 214.5 / 27.7 mW
     - 214.7 / 27.8 mW
   * - frozen check and goals
     - \-
     - 7 of 7 kept; cells added 570, removed 42, moved 0, nets rerouted 1,052
   * - scan shift
     - 1,249 or 1,250 flops, all 33 chains
     - 1,252 or 1,253 flops, all 33 chains
   * - bench, on the RTL and the netlists
     - eleven runs
     - twelve runs, with ``residual_node``; on 1.1's RTL every run that reads a node fails
   * - coverage, lines and branches; mutants
     - 99.3%, 99.0%; 27 of 30, 16 of 20
     - 99.4%, 99.0%; 27 of 30, 16 of 20

The tile's sign-off gave SIGNOFF PASS (27 checks) and PASS under the release bars (28), with the
figures of 1.1. The verdict lines are in ``runs/excerpts`` (``*_1_2.txt``).

Open
====

- The hand-off views of the ECO's top were not built and read back, and the integration tables are
  still 1.1's.
- The ECO top's power over the whole run and in the quiet window was not measured.
- The worst gating check (+28.5 to +20.2 ps) and the worst hold (+8.8 to +5.6 ps) moved, both met.
- 1.1's global-route overflow (402 tracks in the flow's first route) stays, with its diagnosis in
  *Global-route overflow of release 1.1*; the ECO adds one track to a fresh route (281 to 282).
- The SRAM clock pins up to 24 ps after the latest register at SS, the top's skew of about 42 ps,
  the ungated tile pipeline, the typical-only SRAM views and the assumed bump pitch, as in 1.1.
