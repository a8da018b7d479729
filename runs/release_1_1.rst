=====================
Release run of 1.1
=====================

Commit ``b4be48e`` was cloned into an empty folder, with the specification's locked limits beside
it, and built from its committed files alone. The steps ran one after another with eight threads,
each to its end, and each exited 0 but the first hand-off call:

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - minutes
   * - ``make signoff``
     - both levels from RTL to GDS; the tile's whole sign-off, then the top's on the same tile GDS,
       both with ``--record``; flat timing, clock figures, IR split, the top's scan shift
     - 43
   * - ``make release``
     - both levels under the release bars
     - 37
   * - ``make power-windows``
     - each level's power over the whole run and in the quiet window
     - 18
   * - ``make gate-duty``
     - the windows' times against the testbench and each gate's duty
     - under 1
   * - ``make handoff``, with ``HANDOFF_RUN="release 1.1"``
     - the hand-off views of both levels, each read back; stopped at the field bus table, whose
       rule passes the label unquoted, so that its script read ``1.1`` as an extra argument
       (exit 2)
     - 1
   * - ``make picture-tile picture-top``
     - the layout pictures
     - under 1
   * - ``make handoff``, with ``HANDOFF_RUN=release-1.1``, again, in the same folder
     - the field bus, port and clock tables of the integration notes, and the manifest
     - under 1

Afterwards, on the same folder: ``make checks channels-top`` (SLVT share, scan shift of the tile,
four-state reset, channels), and ``make tile-ports`` from a later commit, whose script only reads
the layouts.

Both levels gave the layouts, figures and sign-off verdicts of G2 (*Clock gating of release 1.1:
G1 and G2*): the recorded figures in ``runs/signoff.csv`` came out equal to those of the G2 runs,
value for value. The figures are in *Orizaba-PMD release 1.1* and the README. The verdict lines of
the four sign-off runs are in ``runs/excerpts`` (``pmd_tile_signoff_1_1.txt``,
``pmd_top_signoff_1_1.txt``, ``pmd_tile_release_1_1.txt``, ``pmd_top_release_1_1.txt``).

Flush and record ports
======================

``make tile-ports`` on the release run's layouts: the worst path into each port group of each
tile, the top with the tiles' timing views.

.. list-table::
   :header-rows: 1

   * - tile
     - flush_ready setup SS
     - rec_valid setup SS
     - rec_data setup SS
     - flush_ready hold FF
     - rec_valid hold FF
     - rec_data hold FF
   * - ``u_tile0``
     - +96.5
     - +206.0
     - +431.5
     - +94.1
     - +85.3
     - +55.7
   * - ``u_tile1``
     - +84.1
     - +170.1
     - +466.7
     - +89.5
     - +84.5
     - +56.2
   * - ``u_tile2``
     - +95.9
     - +221.0
     - +461.2
     - +92.5
     - +76.6
     - +54.8
   * - ``u_tile3``
     - +85.3
     - +194.0
     - +458.5
     - +110.6
     - +86.0
     - +56.3
   * - ``u_tile4``
     - +77.1
     - +142.2
     - +434.9
     - +135.0
     - +104.2
     - +55.4
   * - ``u_tile5``
     - +89.8
     - +126.0
     - +451.8
     - +132.3
     - +110.5
     - +50.4
   * - ``u_tile6``
     - +84.1
     - +184.6
     - +443.2
     - +108.3
     - +80.8
     - +54.6
   * - ``u_tile7``
     - +64.8
     - +189.0
     - +431.3
     - +117.8
     - +82.7
     - +52.2

Slack in ps, the worst path into each port group (``rec_data`` is the worse of ``rec_data0`` and
``rec_data1``). ``flush_ready`` comes from the readout's state at the top and is a data select in
the tile, not a gate enable; in release 1.0 its worst setup at the top was +24.8 ps, at
``u_tile2`` (R6's sign-off).

Clock tree with gates
=====================

``make clock-figures`` in the release run (mean arrival and spread of the clock pins, midway
between the early and late edges; ``tiles flat`` are the tiles' registers inside the top; the
per-tile rows are left out here). Every gate is one level deep, between the tree and its flops.

::

    level        corner registers  mean (ps)  earliest    latest      skew
    tile         SS        3947      227.1     219.6     233.6      14.0
    tile gated   SS        3136      227.3     220.8     233.6      12.8
    tile free    SS         811      226.1     219.6     232.0      12.4
    tile gates   SS          74      145.9      98.4     153.4      55.0
    tile         SS   gating setup, worst slack 273.8 ps at u_flush.u_second_gate.u_icg/ENA
    tile         SS   gating hold, worst slack 189.4 ps at u_window.g_lane[2].u_lane.g_group[0].u_window_gate.u_icg/ENA
    top own      SS        8448      463.7     448.6     492.4      43.8
    top own gated SS        4396      462.9     448.6     474.0      25.3
    top own free SS        4052      464.5     450.5     492.4      41.9
    top own gates SS          47      341.4     248.8     372.0     123.2
    top own      SS   gating setup, worst slack 28.5 ps at u_readout.g_brick_sum[0].u_max_gate.u_icg/ENA
    top own      SS   gating hold, worst slack 245.0 ps at u_readout.g_brick_sum[7].u_max_gate.u_icg/ENA
    top SRAMs    SS          16      493.8     478.3     516.6      38.3
    tiles flat   SS       31576      454.5     445.3     462.3      17.0
    tile         TT        3947      161.1     154.9     165.6      10.7
    tile gated   TT        3136      161.3     154.9     165.6      10.7
    tile free    TT         811      160.5     155.3     164.3       9.0
    tile gates   TT          74      105.6      70.5     110.8      40.3
    tile         TT   gating setup, worst slack 477.1 ps at u_flush.u_second_gate.u_icg/ENA
    tile         TT   gating hold, worst slack 126.7 ps at u_window.g_lane[2].u_lane.g_group[3].u_window_gate.u_icg/ENA
    top own      TT        8448      333.3     318.4     354.7      36.3
    top own gated TT        4396      331.4     318.4     340.2      21.9
    top own free TT        4052      335.2     325.7     354.7      29.0
    top own gates TT          47      247.0     178.5     267.6      89.1
    top own      TT   gating setup, worst slack 304.9 ps at u_readout.g_brick_sum[4].u_max_gate.u_icg/ENA
    top own      TT   gating hold, worst slack 164.4 ps at u_readout.g_brick_sum[7].u_max_gate.u_icg/ENA
    top SRAMs    TT          16      355.0     344.0     369.7      25.7
    tiles flat   TT       31576      328.1     321.1     333.1      11.9
    tile         FF        3947      124.5     117.6     127.9      10.3
    tile gated   FF        3136      124.8     117.6     127.9      10.3
    tile free    FF         811      123.7     119.4     126.9       7.6
    tile gates   FF          74       83.4      54.9      87.7      32.8
    tile         FF   gating setup, worst slack 591.4 ps at u_flush.u_second_gate.u_icg/ENA
    tile         FF   gating hold, worst slack 91.6 ps at u_window.g_lane[2].u_lane.g_group[0].u_window_gate.u_icg/ENA
    top own      FF        8448      258.4     239.8     275.4      35.6
    top own gated FF        4396      256.3     239.8     265.1      25.3
    top own free FF        4052      260.8     250.8     275.4      24.6
    top own gates FF          47      192.9     138.1     208.7      70.6
    top own      FF   gating setup, worst slack 447.3 ps at u_readout.g_brick_sum[0].u_max_gate.u_icg/ENA
    top own      FF   gating hold, worst slack 117.1 ps at u_readout.g_brick_sum[7].u_max_gate.u_icg/ENA
    top SRAMs    FF          16      275.0     264.7     285.4      20.7
    tiles flat   FF       31576      256.4     248.2     261.0      12.7


Pictures
========

.. image:: images/pmd_top_g2.png
   :width: 330

.. image:: images/pmd_tile_g2.png
   :width: 110

The routed top and tile of the release run of 1.1. Its layouts are those of G2, and its pictures
came out equal to G2's: the top's small picture byte for byte, the tile's pixel for pixel once
scaled to the same width; so the pictures of G2 stand here, and the README's are the release
run's.
