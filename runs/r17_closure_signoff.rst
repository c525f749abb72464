Run r17: the closure changes from a clean checkout, signed off with --release
=============================================================================

``make signoff`` ran in a fresh clone of commit 9fb98db with an empty ``build/`` folder, at 8 threads for the flow:
the tile from synthesis to GDS and its views, and the top from synthesis to GDS with its SRAM clock tuning, hold ECO
and Vt stage. Both of its ``signoff`` calls stopped at once with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since signoff 1.6d refuses ``--record`` beside ``--release``. Commit 8194dfb changes only the sign-off step of the
Makefile: each level now records its figures in a ``signoff --record`` run of the checks that give them (``bench``,
``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``, ``goals``), and a
``signoff --release`` run then judges every check. The build recipes are the same at both commits. Both levels of
this tree were then signed off with the commands of 8194dfb, by hand, the tile beside the top's build and the top
after it, and the own checks ran by ``make -k signoff-own`` in the same tree (the same targets at both commits). So
this run is not one ``make signoff`` of one commit: the build is 9fb98db's clean run, and the sign-off calls and own
checks ran on that tree at 8194dfb.

Results
-------

.. code-block:: text

   SIGNOFF PASS smp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS smp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both with ``--release`` (release bars: nothing open, and the tile's extra bench does not count for mutants), and both
after a ``--record`` run that wrote that level's rows of ``runs/signoff.csv``. The tile's ``record`` check then passed
18 of 18 items. The top's ``levels`` check read the tile's ``--release`` report of this tree. The own checks passed
(``make -k signoff-own``, 15.9 minutes, exit 0).

The make of 9fb98db ran 266.7 minutes to the top's GDS. Since its tile sign-off had stopped with the error, it printed
``signoff: the top build failed`` and left out the own checks; the own checks were then run with ``make -k
signoff-own`` in the same tree. The Makefile now tells the two failures apart and goes on to the top's sign-off and the
own checks after a failed tile sign-off.

Repeatability
-------------

The tile's ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb`` are byte-identical to
run r15's. The top's ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` are byte-identical to
trial r16's, and its global route, detailed route, SRAM clock tuning and ECO logged the same lines as r16's.
The top's ``5_2_route.odb``, ``6_final.odb`` and ``6_final.v`` are byte-identical to r16's; its ``5_1_grt.odb``
differs in its bytes with the same repair lines, and its SPEF and GDS, written from the same database, differ in
their bytes from r16's (not compared further). Sign-off's figures therefore equal those of the sign-off run on r16's final
top, but for the two checks that failed there (``levels`` and ``record``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Tile, synthesis to views
     - 12:17 (52 minutes)
     - detailed route 28 minutes; views one corner a session
   * - Tile ``signoff --record`` (9 checks) and ``signoff --release``
     - 13:04 (27 minutes at 4 threads, beside the top's build)
     - SIGNOFF PASS, 28 checks
   * - Top, synthesis to placement
     - 12:32
     - global placement 9 minutes
   * - Top clock tree
     - 12:46 (13 minutes)
     - scan-hop buffers, pair leaves for the SRAMs, balance, hold repair and mend
   * - Top global route
     - 13:22 (36 minutes)
     - 0 overflow; after repair setup -18.2 ps, hold +15.0 ps, 0 slew violations
   * - Top detailed route
     - 14:35 (73 minutes)
     - 0 violations, 23.4 GB peak
   * - Top fill stage: extraction, SRAM clock tuning, hold ECO
     - 15:33 (58 minutes, 28.2 GB peak)
     - 189 buffers ahead of 148 endpoints; its detailed route 1,672, 593, 577, 2, 0 violations
   * - Top Vt stage, final report, GDS
     - 15:51 (18 minutes)
     - Vt recovery 12,870 cells; port skew 2 clock cells at +59.8 ps, worst +35.0 ps after; Vt fix 72 data cells,
       no clock cell; setup +11.4 ps, hold +7.1 ps
   * - Top ``signoff --record`` (9 checks)
     - 16:04 (12.5 minutes at 12 threads)
     - 17 figures written
   * - Top ``signoff --release``
     - 16:39 (34.5 minutes at 12 threads; ``drc`` ended last, at 2,060 s)
     - SIGNOFF PASS, 30 checks; ``levels`` read the tile's release report, ``record`` 19 of 19
   * - Own checks (``make -k signoff-own``)
     - 16:12 (15.9 minutes, beside the top's sign-off)
     - all pass

Before and after, against run r15
---------------------------------

Sign-off's figures unless the row names another source. Power and IR drop rest on the SRAM's typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (7e5b0dd)
     - r17 (9fb98db, signed off with 8194dfb's calls)
   * - Tile setup at SS, hold at FF
     - +16.0 ps, +10.0 ps
     - +16.0 ps, +10.0 ps (same database)
   * - Top setup at SS, hold at FF
     - +12.0 ps, +0.5 ps (a scan hop, mended by a clock leaf buffer's Vt)
     - +11.4 ps, +7.07 ps (an SRAM write-data pin; no clock cell moved for hold)
   * - Flat timing (own check), func setup at SS, hold at FF
     - +6.3 ps, +0.5 ps
     - +10.6 ps, +7.1 ps
   * - Flat timing, shift setup at SS, hold at FF
     - +4,364.0 ps, +4.7 ps, ``scan_en`` held by case analysis
     - +2,360.4 ps, +7.1 ps, ``scan_en`` timed (221,093 endpoints against 149,497)
   * - Scan-enable slack, setup at SS and hold at FF
     - not timed by sign-off
     - tile +2,252.3 ps, +28.8 ps (run r16 on the same database); top +2,421.9 ps to ``u_tile_14/scan_en``, +37.8 ps at
       ``u_wgt_in/g_west[6].column_data[34]`` SE (OpenSTA on sign-off's parasitics and shift SDC); flat +2,360.4 ps,
       +36.5 ps
   * - SRAM clock against the register mean, routed
     - -13.5 to +19.1 ps at SS, -2.6 to +14.5 ps at FF, one SRAM each
     - pair means -14.7 to +37.2 ps at SS and -16.3 to +6.2 ps at FF before the Vt tuning, -2.5 to +12.0 ps and -12.4
       to -1.7 ps after it; after the ECO the SRAMs' mean arrival is 918.3 ps at SS and 582.3 ps at FF, the gated and
       ungated registers' 911.6 to 917.3 ps and 588.4 to 588.6 ps (flow's clock report)
   * - IR drop at the bumps, ``VDD`` and ``VSS``
     - 0.627%, 1.029%
     - 0.532%, 1.156%
   * - M9 straps; widest M8 and M9 supply shape (``check_placed.py``)
     - three of 3.6 um a bump column; 3.600 um
     - four of 2 um a bump column; 2.000 um on both layers (112 shapes each)
   * - Scan-hop buffers; hold buffers after the tree
     - none; 569 repair, 1,327 mend
     - 4,057 of 6,698 bare hops; 148 repair, 1,135 mend
   * - Hold buffers at global route; on the routed top
     - 644; none (one clock leaf buffer's Vt in the Vt stage)
     - 1,828; 189 by the ECO
   * - Top cells; power at TT
     - 51,837; 178.55 mW
     - 53,013; 178.69 mW
   * - Worst data slew at SS; port skew at SS; clock slew at TT
     - 312.9 ps; 37.8 ps; 26.4 ps
     - 298.7 ps; 35.0 ps; 29.3 ps
   * - Vt mix of the top after recovery, leakage at TT (own check)
     - SLVT 0.90%, RVT 89.30%, 1.3082 mW
     - SLVT 0.91%, RVT 88.77%, 1.3089 mW
   * - Runtime
     - 242.6 minutes for the whole ``make signoff``
     - 266.7 minutes to the top's GDS (the fill stage's ECO 58 minutes of it), then 12.5 minutes of the top's record
       run and 34.5 minutes of its release run, with the own checks beside it

The top's hold
--------------

Sign-off's hold paths at FF under 12 ps are the three that trial r16 showed, none with an ECO buffer on it:
``u_bitmap/u_sram_r1_b1`` ``wd_in[24]`` (+7.07 ps) and ``wd_in[29]`` (+7.8 ps), launched by the gated registers
``u_bitmap/g_row[1].row_word[24]`` and ``[29]``, and the scan hop ``u_wgt_in/g_east[0].column_data[63]`` to
``u_wgt_in/g_west[4].column_data[6]`` (+11.5 ps). Before the ECO each had 12 ps or more, since the ECO lists every
endpoint under its margin and gives a buffer chain to each whose setup allows it, and none of the three was given one;
after the ECO's placement and detailed route, which may move any net, they had less. ``wd_in[24]`` keeps 167.6 ps of
setup at SS (OpenSTA on the parasitics of r16's sign-off run, from the same database), so a buffer chain would fit
there. The flow's ECO runs one round; a second round on the endpoints left
under the margin would cost another detailed route of the whole die. No clock cell was moved for hold: the Vt stage
moved two clock cells for port skew and 72 data cells for setup.

Hand-off
--------

``make handoff`` ran on this tree after the sign-off (16.3 minutes, exit 0). It wrote the views of both levels one
corner a session (the top's mean clock arrival 912.3, 707.3 and 588.2 ps at SS, TT and FF; the tile's 238.8, 176.8
and 141.4 ps), streamed both GDS again from their DEFs, and wrote the plain SDC of each level, mode and corner. Read in
a fresh OpenSTA session with the hand-off netlist, Liberty and SPEF alone, each gave sign-off's worst setup and hold to
0.000 ps (8 of 8; its self-test caught 4 of 4 bad inputs), with the scan-enable slack of each level:

.. code-block:: text

   smp_tile  shift  slow   setup   2252.320  scan_en to g_row[0].g_column[0].u_dot/pair_q[13]$_DFF_P_/SE
   smp_tile  shift  fast   hold      28.814  scan_en to g_list[1].u_list/entry[349]$_DFFE_PP_/SE
   smp_top   shift  slow   setup   2421.885  scan_en to u_tile_14/scan_en
   smp_top   shift  fast   hold      37.844  scan_en to u_wgt_in/g_west[6].column_data[34]$_DFF_P_/SE

The Vt-mix reports of both levels are excerpted in ``runs/r17_vt_mix.rst``: TT leakage of the tile 0.0791 to
0.0113 mW, of the top's own cells 0.0794 to 0.0199 mW, of the whole design 2.634 to 1.490 mW (estimate).

What was not run
----------------

``runs/smp_top_layout.png`` is
drawn again from this run's final top by ``scripts/layout_png.py``; the tile's picture of r15 stands, since the tile's
database is the same.

