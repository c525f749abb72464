Run r20: make signoff of commit 2db043f, a new layout with the list_clear repair, slew-indexed top views and facing scan pins
============================================================================================================================

``make signoff`` ran in a fresh clone of commit 2db043f with an empty ``build/`` folder, at 14 threads for the flow
(``FLOW_CORES``). The commit repairs three faults of release 1.0, each of which needs a new layout of both levels:

- The tile's ``list_clear`` in the cycle after a group's ``beat_last`` left that group's results in the cleared lists.
  ``smp_tile_ctrl`` now clears ``stage_last``, the dot pipeline's record of closed groups, on ``list_clear``, so the
  bank never reaches the post unit. The tile case ``tile_clear_late`` fails on the previous RTL (row 0 showed group 3's
  result 0x3F400000, index 14, after the clear) and passes now.
- The top's SDC set a ``BUFx4`` driving cell on every input, also where the timing views are written, and OpenSTA
  takes an input's slew from its driving cell, so every setup and hold table of the top's views held one value at
  every input slew. The driving cell is now left out under ``SDC_TIMING_VIEW``, as in the tile's SDC, and
  ``make handoff`` fails where a setup table does not change with the slew.
- The tile's ``scan_in`` pins lay at the west end of its edge and ``scan_out`` at the east end, while the top threads
  its chains column by column from the east. The pins are turned round and each tile band is threaded east to west,
  so each hop into the next column meets facing pins.

The make started at 20:58 and ended at 00:30 with exit 2, after 212 minutes: the detailed route of the top's hold
ECO stopped in its third pass on a pin without an access point. ``make signoff`` of commit 2db043f therefore has no
verdict for the top, and ``make handoff`` has not run on this layout.

.. code-block:: text

   SIGNOFF PASS smp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: smp_tile exit 0
   signoff: the top build failed
   make signoff exit 2

From the fill stage's log:

.. code-block:: text

   Hold ECO round 1 after the clock tune: setup WNS -38.5 ps, hold WNS -4.3 ps, 85 endpoints under 12 ps of hold
   Hold ECO: 102 buffers ahead of 85 endpoints
   [INFO DRT-0199]   Number of violations = 875.
   [INFO DRT-0199]   Number of violations = 536.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_sampler/g_bank\[1\].u_noise_bank/stage\[5\]\[0\]$_DFF_P_/SE does not have access point
   Error: fillcell.tcl, 16 DRT-1231

The pin is a scan enable of a flop that the ECO did not name. The ECO locks every placed cell before it legalizes its
102 buffers, so the flop was not moved, and the router had routed the first two passes with it. Why the third pass found
no access point was not examined; the buffers placed next to that flop and the router's own pin access there are the
first things to read, with the saved ``5_2_route.odb`` as the fill stage's input.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Tile, synthesis to views
     - 21:50 (52 minutes)
     - 0 detailed-route violations; setup +15.8 ps at SS, hold +9.0 ps at FF (sign-off)
   * - Tile ``signoff --record``, then ``--release`` (4 threads, beside the top's build)
     - 22:19
     - SIGNOFF PASS, 28 checks; ``record`` 18 of 18
   * - Top, synthesis to clock tree
     - 22:21 (31 minutes)
     - 279 delay cells, groups at 922.2 to 941.1 ps at SS and 583.1 to 604.7 ps at FF; 1,246 mend buffers; setup
       -0.6 ps, hold +5.6 ps
   * - Top global route with its repair
     - 23:03 (42 minutes)
     - 0 overflow; setup +0.8 ps, hold +15.1 ps, 0 slew violations after three rounds
   * - Top detailed route
     - 23:52 (49 minutes)
     - 0 violations, 1,095,431 um of wire
   * - Top fill stage: extraction, SRAM clock tuning, hold ECO round 1
     - 00:30 (38 minutes), failed
     - 85 endpoints under 12 ps after the tuning (setup -38.5 ps, hold -4.3 ps before the Vt stage), 102 buffers; the
       ECO's detailed route at 875 and 536 violations after two passes, then DRT-1231

Against run r19 at 8 threads, the tile took 52 minutes against 49 (its detailed route ran 24 passes for one M5 spacing
violation in r20b and ended at 0 in r20), and the top's detailed route 49 minutes against 72. The hold ECO's list is
longer than r19's (148 endpoints and 189 buffers there, before the tuning 159), and its setup before the Vt stage is
lower (r19: -26.4 ps at round 2's list), which the Vt stage has to mend.

Tile sign-off
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (release RTL)
     - r20
   * - Setup at SS, hold at FF
     - +16.0 ps, +10.0 ps
     - +15.8 ps, +9.0 ps
   * - ``scan_en`` setup at SS and hold at FF, shift mode
     - +2,252.3 ps, +28.8 ps
     - +2,170.8 ps, +21.3 ps
   * - Power at TT; IR drop ``VDD``, ``VSS``
     - 7.1752 mW; 0.198%
     - 7.3441 mW; 0.230%, 0.249%
   * - Cell area; wire length
     - 4,409.43 um2; 122,255 um
     - 4,479.37 um2; 131,696 um
   * - Mutants at ``--release`` (design bench alone)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Vt mix after recovery (own check), TT leakage
     - SLVT 0.60%, RVT 83.61%, 0.0113 mW
     - SLVT 0.62%, RVT 84.19%, 0.0114 mW
   * - Scan shift (own check); ``check_placed.py``
     - 8 chains, 3,994 flops; 28 of 28
     - 8 chains, 3,994 flops; 28 of 28

The own checks of the tile ran by hand on r20's final tile, outside the make: ``scripts/scan_sim.py`` (9 passed),
``scripts/check_placed.py`` (28 passed), ``scripts/vt_mix.tcl`` (2 passed), and ``make reset-sim`` on the RTL (2
passed). The ``scan_en`` figures are an OpenSTA run with sign-off's parasitics and shift SDC; they match sign-off's
worst shift-mode figures.

Scan hops
---------

On the routed top (``5_2_route.odb``) each hop from an upper tile's ``scan_out`` to the next column's lower tile's
``scan_in``, through the lockup latch and the hop buffers, is 151 to 156 um of routed wire, most of it the crossing of
the spine. With the previous pin order the same hop also ran about 142 um further along the spine (about 158 um
between the pins by the outline, against about 16 um now), 56 hops in all. The hops from a lower tile to the upper
tile of its column (about 195 um) keep their length, since both rows have the same pin order. This comparison rests on
the outline; the previous layout's database was not at hand to measure.

Top views
---------

Views written from r20's placed top (``3_place.odb``, ideal clocks, placement parasitics) with each SDC, read by
``scripts/check_view_slew.py``:

.. list-table::
   :header-rows: 1

   * - Setup at 10 and 320 ps of input slew, SS
     - SDC of release 1.0
     - SDC of commit 2db043f
   * - ``req_data[0]``
     - 211.43 ps, 211.43 ps
     - 168.07 ps, 207.79 ps
   * - ``wgt_data[0]``
     - 61.94 ps, 61.94 ps
     - 59.71 ps, 90.49 ps
   * - ``tok_ready``
     - 168.27 ps, 168.27 ps
     - 165.90 ps, 198.05 ps
   * - Setup tables that change with the slew
     - 0 of 2,202 (the check fails, 1,101 pins)
     - 2,202 of 2,202

These are demonstration values from a placed database, not port budgets. r20's routed tile views pass the check in
all three corners (314 of 314 tables). The SRAM's own Liberty gives every setup check 50 ps at any slew, which the
check would flag if it read that file; it reads only the two levels' views.

What was not run
----------------

The top's Vt stage, final report and GDS, the top's ``signoff --record`` and ``--release``, the flat timing, the top's
scan shift, ``check_placed.py`` and Vt mix, and ``make handoff``. ``runs/signoff.csv`` holds this run's tile figures
and run r19's top figures.

Two starts that stopped
-----------------------

Run r20a (commit 0950c05) stopped after 3 minutes in the tile's global placement:

.. code-block:: text

   source flow/common/scan_stitch.tcl
   Error: global_place_skip_io.tcl, 17 can't read "band_sort": no such variable

ORFS sources the stitch script inside a proc, so the variable that the script set at its top level was not global.
``band_order`` now reads ``SCAN_BAND_START`` itself (commit 0c0226b).

Run r20b (commit 0c0226b) built the tile, and its ``signoff --record`` failed ``goals``:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 7276.5 (at most 7152)

The repair had moved the synthesized area of ``smp_dot``, whose RTL is unchanged, from 1,690 to 1,762 cells a copy
(eight copies, +73.6 um2). Synthesis of the release RTL (commit f050fb7) at 1 and at 14 threads gave 1,690 both times, so the thread
count is not the cause, and a reordering of two assignments in ``smp_tile_ctrl`` alone left ``smp_dot`` at 1,690. ABC's
result follows the order of the design's names, which the new expression shifts. The floorplan derived the tile's
height from the synthesized area in whole row pairs and went from 92.88 to 94.50 um. The outline is frozen at RTL
freeze, so the floorplan now takes ``FLOORPLAN_DIE_HEIGHT`` (92.88 um) where it is set. The repair written as a
ternary in the existing register block gives ``smp_dot`` 1,751 cells, 4,271.9 um2 of synthesized cells at 62.96% of
the frozen core; the separate block of 0950c05 gave 4,277.9 um2, 63.05%, outside the target of 62 +/- 1%. Run r20b
was stopped in the top's placement, and run r20 started from commit 2db043f.

.. list-table::
   :header-rows: 1

   * - Tile
     - r19 (release RTL)
     - r20b
     - r20
   * - ``smp_dot`` cells a copy after synthesis
     - 1,690
     - 1,762
     - 1,751
   * - Synthesized cells of the tile (sign-off ``synth_cells``)
     - 30,333
     - 30,883
     - 30,804
   * - Outline
     - 77.000 x 92.880 um
     - 77.000 x 94.500 um
     - 77.000 x 92.880 um
   * - Synthesized area at the floorplan, share of the core
     - 4,205.9 um2, 61.99% (outline from the area)
     - 4,277.9 um2, 61.95% (outline from the area)
     - 4,271.9 um2, 62.96% (frozen outline)
