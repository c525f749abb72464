Run r22: make signoff of the repaired design in a fresh clone, taken up at the top's detailed route
====================================================================================================

Run r22 is ``make signoff`` in a fresh clone with an empty ``build/`` folder, at 14 flow threads. It built the layout
of the three repairs of commit 2db043f (the tile's late ``list_clear``, the top's views over the input slew and the
tile's scan pins facing the top's chain order) with the hold ECO route of commit dfba793 and the Vt fix margin of
22 ps of commit 1b0dd01. It ran in two parts:

- At 01:04 the clone was made at commit dfba793 and ``make signoff`` started, beside run r21. At 01:51, during the
  tile's detailed route, the clone was moved to commit e79b906 (the tile-views rule alone; the make then running had
  read the rule before). The make built the tile with its views and the top up to its global route. The top's
  detailed route was killed by the kernel's OOM killer while the run was held beside r21's sign-off, and the rest was
  stopped by hand at 05:13 (r21's record).
- The clone was then moved to commit 64a95c0, and at 06:58 ``make signoff`` ran again in it, with the machine to
  itself. It found the tile's stages and views up to date and the top's up to ``5_1_grt.odb``, and went on from the
  top's detailed route.

Of what the flow reads, the commits from dfba793 to 64a95c0 change only the tile-views rule, which decides whether
views are written and not what they hold, and the Vt stage's setup margin, which no stage built before 06:58 had read.
The stages built in the first part are byte-identical to run r20's where compared: the tile's ``6_final.odb`` and the
top's ``4_cts.odb``. So r22 is the build that one ``make signoff`` of commit 64a95c0 from a clean checkout gives,
made in two sittings because the whole run (about 6.5 hours) is longer than one sitting allows.

Tile
----

The make merged the tile's GDS again on the second start (ORFS's ``finish`` target does so at each call) and kept its
databases and views. The tile's sign-off ran beside the top's detailed route:

.. code-block:: text

   SIGNOFF PASS smp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... synth_cells=30804 die_area_um2=7151.8 ... power_mw=7.3441 period_ns=1.111 setup_slack_ns=0.015848 hold_slack_ns=0.009039

These are run r20's figures, from the same databases.

Top's route and hold ECO
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Detailed route
     - 15,378 violations after the first pass, 0 after the 28th; 81 minutes beside the tile's sign-off (r20: 49
       minutes alone)
   * - Round 1 after the SRAM clock tuning
     - setup -38.5 ps, hold -4.3 ps; 85 endpoints under 12 ps; 102 buffers
   * - Round 1 detailed route, from every net's guides (55,815 nets' wires removed besides the round's own)
     - 15,674 violations after the first pass, 0 after the 23rd
   * - Round 2
     - setup -34.8 ps, hold +10.3 ps; 3 endpoints under 12 ps; 3 buffers
   * - Round 2 detailed route, from every net's guides
     - 0 violations
   * - After the ECO
     - setup -23.1 ps, hold +7.3 ps (flow's extraction); the filled database ``6_1_fill.odb`` is byte-identical to
       r21's

Every figure of the detailed route and of both rounds equals r21's, whose fill stage started from r20's routed top.
The SRAM clock tuning made the same moves and ended with the same pair means, among them ``clkleaf_sram_1`` at
-12.2 ps and ``clkleaf_sram_4`` at -13.2 ps at FF, outside the tuning's 10 ps window.

Vt stage
--------

With the fix margin of 22 ps, the Vt stage gave trial t21's result again on the same filled database:

.. code-block:: text

   Vt recovery before: SLVT 13.0%, LVT 17.7%, RVT 69.3% of 53133 cells, setup WNS -23.1 ps, hold WNS 7.3 ps
   Vt fix round 1: 588 cells faster, 0 slower, 0 clock cells faster, 0 taken back, setup WNS 22.0 ps, hold WNS 11.9 ps, 0 slew violations
   Vt recovery after: SLVT 1.1%, LVT 10.1%, RVT 88.9% of 53133 cells, setup WNS 22.0 ps, hold WNS 11.9 ps

The top's GDS was written at 11:24.

Sign-off
--------

``make signoff`` ended at 12:35 with exit 0: SIGNOFF PASS with ``--release`` at both levels and every own check
passed.

.. code-block:: text

   SIGNOFF PASS smp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=30954 die_area_um2=2.223e+05 ... cell_area_um2=6861.7 wire_length_um=1.0956e+06 power_mw=181.39 period_ns=1.111 setup_slack_ns=0.016535 hold_slack_ns=0.011911 timed_endpoints=41910 exceptions=2 excepted_endpoints=128
   PASS func slow   setup    +10.1 ps TNS       0.0 (0 failing), hold    +27.5 ps TNS       0.0 (0 failing), 497 s, 149480 endpoints
   PASS func fast   setup   +221.4 ps TNS       0.0 (0 failing), hold     +9.0 ps TNS       0.0 (0 failing), 534 s, 149480 endpoints
   PASS shift slow  setup  +2121.8 ps TNS       0.0 (0 failing), hold    +27.5 ps TNS       0.0 (0 failing), 407 s, 221074 endpoints
   PASS shift fast  setup  +3465.1 ps TNS       0.0 (0 failing), hold     +9.0 ps TNS       0.0 (0 failing), 419 s, 221074 endpoints
   signoff: own checks exit 0
   signoff: exit 0 (0 only when both levels pass and every own check passes)

.. list-table:: ``smp_top``, sign-off with ``--release``
   :header-rows: 1

   * - Figure
     - r21 (fix margin 10 ps)
     - r22 (fix margin 22 ps)
   * - Setup at SS, func
     - +4.47 ps
     - +16.54 ps
   * - Hold at FF, func
     - +11.91 ps
     - +11.91 ps
   * - Power at TT (estimate: the SRAM has a typical view only)
     - 181.38 mW
     - 181.39 mW
   * - IR drop, worst rail (estimate)
     - 0.609%
     - 0.609%
   * - Flat timing, func SS setup and FF hold
     - -1.9 ps (fail), +9.0 ps
     - +10.1 ps, +9.0 ps
   * - Top Vt mix after recovery (own check)
     - SLVT 0.87%, RVT 89.61%
     - SLVT 1.07%, RVT 88.88%, 1.3099 mW at TT
   * - DRC
     - 448 of 2,240 windows, 3,443 s
     - 448 of 2,240 windows, 3,201 s

The own checks (reset simulation, mutant proofs, flat timing, scan shift through 8 chains of the tile and of the top,
``check_placed.py``, Vt mix) all passed. ``runs/signoff.csv`` holds this run's recorded figures. Further figures of the
sign-off reports, read after the run; each equals r21's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smp_tile``
     - ``smp_top``
   * - Clock slew at TT
     - 38.743 ps, 0 of 3,994 pins over
     - 28.303 ps, 0 of 6,869 pins over
   * - Port registers from the mean arrival, func
     - 16.4 ps at SS, 14.5 ps at TT, 13.4 ps at FF
     - 28.9 ps at SS, 26.1 ps at TT, 25.0 ps at FF
   * - Worst data slew, worst capacitance
     -
     - 306.1 ps at SS (``u_bitmap/_4225_/A2``), 14.09 fF at FF
   * - IR drop
     - ``VDD`` 0.230%, ``VSS`` 0.249%
     - ``VDD`` 0.503%, ``VSS`` 0.609%

The flat timing's worst setup path (+10.1 ps) is sign-off's worst path (+16.54 ps), from ``wgt_data[968]`` to
``u_wgt_in/g_west[7].column_data[72]``. Both reports were read side by side: the data path after the input delay and
the capture clock are equal to 0.1 ps, and the input delay's reference pin differs. Sign-off's is
``u_req_parse/g_row[1].scale_value[18]`` at 976.7 ps (late, SS); the flat run's is ``u_tile_7/u_post/bank_sum[166]``
at 983.1 ps, since with the tiles as cells their registers count in the mean arrival that the SDC's procedure takes.
That is the whole gap of 6.4 ps. r21's gap, on ``wgt_data[825]``, was also 6.4 ps; its reports were not read for this.

Hand-off
--------

``make handoff`` ran on this tree at commit 921f4d3, which changes only the hand-off rules and documents against
64a95c0. The first call, at 14:22, wrote the top's views (one corner a session) and stopped with the end of the
sitting in the plain-SDC check. The second call, at 15:01, kept those views, which are newer than the final top, and
ended at 15:15 with exit 0 (14 minutes).

- ``scripts/check_view_slew.py``: the top's views vary with the input slew in 2,202 of 2,202 setup tables at each
  corner, the tile's in 314 of 314 (``req_data[0]`` rising setup at SS: -653.77 ps at 10 ps, -600.62 ps at 320 ps).
- Plain SDC against sign-off: 8 passed, 0 failed, every difference 0.000 ps; ``scan_en`` in shift mode: tile setup
  +2,170.8 ps at SS and hold +21.3 ps at FF, top +2,193.4 ps and +37.9 ps.
- Both GDS files of the hand-off have the SHA-256 that sign-off's report lists for ``6_final.gds``; the top's
  ``6_final.odb`` and the tile's views too.
- The tile's fast view gives ``cand_valid`` 238.1 ps of clock-to-output at the smallest load against 436.8 ps in the
  slow view, so the corners were not mixed.
- Vt-mix reports: ``runs/r22_vt_mix.rst``. Top after recovery: SLVT 1.1%, RVT 88.9% of 53,133 cells, top's own
  leakage 0.0209 mW at TT (0.0790 mW before), whole design 1.492 mW (estimate).
