Run r19: make signoff of commit 609fac3 from a clean checkout, with two hold ECO rounds on the routed top
=========================================================================================================

``make signoff`` ran in a fresh clone of commit 609fac3 with an empty ``build/`` folder, at 8 threads for the flow.
Commit 609fac3 has the RTL, constraints, limits and tile flow of release 1.0 (commit 0ebc3a6, run r18). Two changes of
commit a79b9e8 are new in the build: the top's fill stage runs a second hold ECO round (``HOLD_ECO_ROUNDS = 2``), and
``make signoff`` runs the own checks beside the top's ``signoff`` runs rather than after them. The make ran in 382.9
minutes and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS smp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: smp_tile exit 0
   SIGNOFF PASS smp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks exit 0
   signoff: exit 0 (0 only when both levels pass and every own check passes)
   make signoff exit 0

The two verdict lines are those of the ``--release`` runs, each after the level's ``--record`` run. ``runs/signoff.csv``
holds the figures that both ``--record`` runs wrote; against r18's, the top's hold, setup, power, cell area and wire
length changed (below), the tile's figures did not.

Repeatability against run r18
-----------------------------

The tile's ``6_final.odb`` and the top's ``3_3_place_gp.odb``, ``3_5_place_dp.odb``, ``4_1_cts.odb`` and
``5_2_route.odb`` are byte-identical to run r18's. The top's global-route log equals r18's but for run times. The fill
stage's first ECO round logged the same lines as r18's: 159 endpoints under 12 ps before and 148 after the SRAM clock
tuning, 189 buffers, its detailed route at 1,752, 593, 577, 2 and 0 violations after each pass. The second round is
the only new step. The machine ran about 15% slower than in r18 on the same thread counts (detailed route 72 minutes
against 61).

The second hold ECO round
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (one round)
     - r19 (two rounds)
   * - Round 2's list at FF (flow's extraction)
     - (no round 2)
     - 3 endpoints under 12 ps, hold +7.1 ps; setup -26.4 ps, before the Vt stage
   * - Buffers
     - 189, ahead of 148 endpoints
     - 192: round 1 as r18, then one BUFx2 ahead of each of the 3 endpoints
   * - Round 2's detailed route
     - (no round 2)
     - 28, 1, 0 violations after each pass; 45 minutes at 8 threads, 28.3 GB peak
   * - After the ECO (flow's extraction)
     - hold +7.1 ps, 3 endpoints under 12 ps
     - hold +12.2 ps, 0 endpoints under 12 ps
   * - Fill stage: extraction, SRAM clock tuning, ECO rounds, fillers
     - 47 minutes
     - 102 minutes
   * - After the Vt stage (flow)
     - setup +11.4 ps, hold +7.1 ps, 53,013 cells
     - setup +11.4 ps, hold +12.2 ps, 53,016 cells
   * - Vt stage's timing fixes
     - 72 data cells faster, no clock cell
     - 72 data cells faster, no clock cell

Trial t18 ran the same second round on r17's database read from a file with its fillers removed. Its router started
from 287 violations against 28 here; its flow figures after the Vt stage were setup +11.5 ps and hold +12.0 ps, and
sign-off's ``slack`` check gave +11.465 ps and +12.028 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Tile, synthesis to views
     - 23:53 (49 minutes from the start at 23:04)
     - ``6_final.odb`` byte-identical to r18's
   * - Tile ``signoff --record`` and ``signoff --release``
     - 00:23 (4 threads, beside the top's build)
     - SIGNOFF PASS, 28 checks; ``record`` 18 of 18
   * - Top, synthesis to clock tree
     - 00:23
     - ``4_1_cts.odb`` byte-identical to r18's
   * - Top global route
     - 01:01 (38 minutes)
     - 0 overflow; log as r18's
   * - Top detailed route
     - 02:14 (72 minutes)
     - 0 violations; ``5_2_route.odb`` byte-identical to r18's
   * - Top fill stage: extraction, SRAM clock tuning, two hold ECO rounds
     - 03:56 (102 minutes)
     - 192 buffers; hold +12.2 ps (flow)
   * - Top Vt stage, final report, GDS
     - 04:23 (27 minutes)
     - setup +11.4 ps, hold +12.2 ps (flow)
   * - Top ``signoff --record`` (9 checks)
     - 04:40 (17 minutes at 10 threads)
     - 9 passed, 17 figures written
   * - Top ``signoff --release``, the own checks beside it
     - 05:27 (47 minutes at 10 threads; ``drc`` 2,846 s, against 2,296 s in r18 without the own checks beside it)
     - SIGNOFF PASS, 30 checks; ``levels`` read the tile's release report, ``record`` 19 of 19. Own checks: all pass
       (reset simulation, formal mutant proofs, flat timing, scan shift, ``check_placed.py``, Vt mix)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r19
   * - Top setup at SS (sign-off)
     - +11.386 ps, ``u_bitmap/clear_running[0]`` to ``u_bitmap/u_sram_r0_b0`` ``wd_in[121]``
     - +11.384 ps, the same path
   * - Top hold at FF, func and shift (sign-off)
     - +7.069 ps, ``u_bitmap/g_row[1].row_word[24]`` to ``u_bitmap/u_sram_r1_b1`` ``wd_in[24]``
     - +12.158 ps, ``u_req_parse/g_row[0].seed_value[6]`` to ``u_req_parse/seed[6]``
   * - Top hold at SS and TT (sign-off)
     - +34.99 ps, +21.13 ps
     - +34.99 ps, +21.13 ps
   * - Scan enable at SS, shift mode (sign-off)
     - +2,421.9 ps to ``u_tile_14/scan_en``
     - +2,421.9 ps to ``u_tile_14/scan_en``
   * - Top power at TT (estimate: the SRAM has a typical view only)
     - 178.694 mW
     - 178.695 mW
   * - Top cell area without tiles and SRAMs; wire length
     - 6,862.59 um2; 1,100,940 um
     - 6,862.81 um2; 1,101,130 um
   * - Top IR drop at the bumps, ``VDD`` and ``VSS`` (estimate)
     - 0.532%, 1.156%
     - 0.532%, 1.156% (same text in the report)
   * - Top clock slew at TT; port skew at SS, TT, FF; worst data slew at SS
     - 29.3 ps; 35.0, 33.1, 33.1 ps; 298.7 ps
     - 29.3 ps; 35.0, 33.1, 33.1 ps; 298.7 ps
   * - Top DRC (448 of 2,240 windows), LVS, equivalence, routing
     - pass
     - pass; 55,888 signal nets (r18: 55,885)
   * - Flat timing (own check), func setup at SS and hold at FF
     - +10.6 ps, +7.1 ps (149,497 endpoints)
     - +10.6 ps, +10.0 ps (149,497 endpoints)
   * - Flat timing (own check), shift setup at SS and hold at FF; ``scan_en`` setup at SS and hold at FF
     - +2,360.4 ps, +7.1 ps; +2,360.4 ps, +36.5 ps
     - +2,360.4 ps, +10.0 ps; +2,360.4 ps, +36.5 ps
   * - Vt mix after recovery (own check), TT leakage
     - tile SLVT 0.60%, RVT 83.61%; top SLVT 0.91%, RVT 88.77% of 53,013 cells, 1.3089 mW
     - tile SLVT 0.60%, RVT 83.61%; top SLVT 0.91%, RVT 88.78% of 53,016 cells, 1.3089 mW
   * - Scan shift (own check)
     - tile 8 chains, 3,994 flops; top with the tiles' netlists 8 chains, 70,645 flops
     - the same
   * - ``check_placed.py`` (own check); widest M8 and M9 supply shape
     - 28 of 28 (tile), 56 of 56 (top); 2.000 um
     - 28 of 28, 56 of 56; 2.000 um

What was not run
----------------

``make handoff`` was not run on this tree. It was started once beside the top's ``signoff --release`` and stopped
after 9 seconds, since ORFS's ``finish`` target, which ``top-views`` depends on, began to merge the top's GDS again
while sign-off read it. It was stopped before any result was written: ``6_1_merged.gds`` and ``6_final.gds`` keep the
time stamps of the build (04:23), and only the log ``6_1_merge.log`` was overwritten. So ``make handoff`` merges the
top's GDS again; whether that is why the hand-off GDS of runs r17 and r18 differ in their bytes was not checked. The layout pictures are r17's and
r15's; r19's final top differs from r17's by the three buffers of the second round and the wires that its detailed
route moved.
