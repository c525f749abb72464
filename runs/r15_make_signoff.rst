Run r15: make signoff from a clean checkout, both levels signed off
===================================================================

``make signoff`` ran in a fresh clone of commit 7e5b0dd with an empty ``build/`` folder, at 8 threads for the flow and
10 for the top's ``signoff``: the tile from synthesis to GDS and its views, the tile's ``signoff --record`` beside the
top's build, the top from synthesis to GDS with its Vt stage, the top's ``signoff --record``, then the project's own
checks. It ran in 242.6 minutes and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS smp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS smp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: exit 0 (0 only when both levels pass and every own check passes)
   make signoff exit 0

``runs/signoff.csv`` holds the figures that both ``--record`` runs wrote. The locked limits were compared at both
levels (``lock`` passed).

Repeatability
-------------

The tile's ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb`` are byte-identical to
those of run r12 (commit 33a91f6), and the top's ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb`` and
``4_cts.odb`` to those of run r14 (r12's tree continued at 78860ea). The top's ``5_1_grt.odb`` differs in its bytes
from r14's, with the same repair lines to the tenth of a picosecond; the Vt stage's lines and every sign-off figure
equal those of trial r14b. The layout picture of the top drawn from this run's GDS is identical to that of r14b.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Tile, synthesis to views
     - 01:34 (48 minutes)
     - detailed route 25 minutes; views one corner a session
   * - Tile ``signoff``
     - 01:51
     - SIGNOFF PASS, beside the top's build at 4 threads
   * - Top, synthesis to placement
     - 01:48
     - global placement 8 minutes
   * - Top clock tree
     - 02:01 (13 minutes)
     - 348 delay cells; 1,327 mend buffers after the repair (hold +15.0 ps on the tree's estimate)
   * - Top global route
     - 02:35 (35 minutes)
     - 0 overflow; before repair setup -414.3 ps, hold -13.9 ps, 359 slew violations; 644 hold buffers, no mend;
       after three rounds setup -3.2 ps, hold +15.0 ps, 0 slew violations
   * - Top detailed route
     - 03:37 (62 minutes)
     - 0 violations, 513,610 vias, 22.6 GB peak
   * - Top fill, Vt stage, final report, GDS
     - 03:57 (20 minutes)
     - Vt recovery 13,189 cells; port skew 2 clock cells at +80.3 ps then +40.2 ps, worst +37.8 ps after; Vt fix 79
       data cells and one clock leaf buffer (a scan hop at -1.9 ps of hold), setup +10.7 ps, hold +0.5 ps;
       SLVT 0.9%, LVT 9.8%, RVT 89.3% of 51,837 cells
   * - Top ``signoff``
     - 04:38 (41 minutes, 2,461 s of it DRC)
     - SIGNOFF PASS
   * - Own checks
     - 04:53 (15 minutes)
     - all pass

Figures of the top's sign-off
-----------------------------

.. code-block:: text

   figures: synth_cells=30954 die_area_um2=2.223e+05 core_area_um2=2.2229e+05 cell_area_um2=6777.8
            wire_length_um=1.0953e+06 power_mw=178.55 period_ns=1.111 setup_slack_ns=0.012026
            hold_slack_ns=0.000543 timed_endpoints=35104 exceptions=3 excepted_endpoints=128 group_overhead_cycles=1
   port_skew/func/SS/clk: 0.037767 ns (at most 0.05555), u_wgt_in/act_load$_SDFF_PN0_/CLK at 0.9096, mean 0.8718
   port_skew/func/FF/clk: 0.031395 ns (at most 0.05555)
   slew/func/TT (clock): 26.368 ps (at most 60), 0 of 6869 pins over
   slew/func/SS: 0 pins over; worst u_wgt_in/_1981_/A 0.3129 ns (at most 0.32)
   drop/VDD: 0.62743 % (at most 1.6); drop/VSS: 1.0286 % (at most 1.6)
   drc: 0 markers judged on 448 of the die's 2240 windows; 899033 markers in 20 rules that stock blocks break too

The tile's figures: setup +16.0 ps at SS, hold +10.0 ps at FF, 7.1752 mW, 30,333 cells from synthesis.

Power and IR drop rest on the SRAM's typical-only view and are estimates, as the tool notes.

Own checks
----------

.. code-block:: text

   reset simulation: PASS smp_top, PASS smp_tile (control outputs known and at their reset levels); 3 selftests pass
   flat timing:      PASS func slow  setup +6.3 ps, hold +23.8 ps
                     PASS func fast  setup +208.9 ps, hold +0.5 ps
                     PASS shift slow setup +4364.0 ps, hold +23.8 ps
                     PASS shift fast setup +4602.3 ps, hold +4.7 ps
                     149,497 endpoints; 5 selftests pass
   scan shift:       smp_tile 8 chains, 3,994 of 3,994 flops; smp_top with the tiles' final netlists 8 chains,
                     70,645 of 70,645 flops; selftest on a cut chain fails as it should
   check_placed:     smp_tile 28 passed, smp_top 54 passed
   Vt mix:           smp_tile SLVT 0.60%, RVT 83.61%, 0.0113 mW at TT
                     smp_top  SLVT 0.90%, RVT 89.30%, 1.3082 mW at TT

What is still thin
------------------

- Hold at FF is +0.5 ps in sign-off and in flat timing, on the scan hop ``u_req_parse/act_write_data[44]`` to
  ``u_sampler/tag_q[6]``, which the Vt stage mends by one clock leaf buffer's Vt. The routed database has no hold buffer
  ECO.
- Data slew at SS is 312.9 ps against 320 ps (``u_wgt_in/_1981_/A``).
- DRC ran on the 448 windows that the tool drew, not the whole die.

Hand-off views
--------------

``make handoff`` was first started in this tree after the sign-off without ``TILE_VIEW_STAGE=final``, and began to
write the placed tile's views into ``build/smp_top/tileviews``; it was stopped there and that folder (which no final
stage reads) was removed. Commit 35b4a52 then made the target name the routed tile's views and write the tile's views
again; the second start did so, and since the top's synthesis reads those views, make began the top again from
synthesis. It was stopped in global placement. The rewritten files (tile views and LEF, the top's results from
synthesis to ``3_2_place_iop``) were byte-identical to runs r12's and r14's, so their dates were set back behind the
later stages'. The target now writes the tile's views only where they are missing. The third start wrote the top's
views one corner a session and copied the views of both levels into ``build/handoff/``; on the way it streamed both
levels' GDS again from their unchanged DEFs (the tile's ``finish`` in the second start, the top's merge in the third).
Sign-off had read the GDS written by the build, before any of this.
