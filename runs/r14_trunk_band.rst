Run r14: the top routed with its trunk in the row band
=====================================================

Run r14 continued the build tree of run r12 (tile routed with its views, top placed, all from a clean checkout at
33a91f6) from the top's clock tree on, in r12's clone pulled to commit 78860ea. No file that the stages up to
placement read changed between 33a91f6 and 78860ea, so the result is that of a clean ``make signoff`` at 78860ea,
but it was not one run. Trial r14b then ran the Vt stage of commit c532356 again on r14's filled database, in a copy of
that tree, and the top's sign-off on its result. Both ran the flow at 8 threads.

Cause found on r12's tree
-------------------------

A probe loaded r12's tree (``4_cts.odb``), timed it on the tree's own estimate (``set_wire_rc -clock -layer M5``),
then global-routed it and timed it on the global routes' estimate:

.. list-table::
   :header-rows: 1

   * - Arrival at SS (ps)
     - Tree's estimate
     - Global routes
   * - ``clktree_root``
     - 249.2
     - 286.5
   * - ``clktree_span_0`` / ``clktree_span_1``
     - 311.3 / 310.7
     - 457.4 / 403.3
   * - Column nodes 0 to 3 / 4 to 7
     - 525 to 529 / 524 to 527
     - 667 to 685 / 624 to 629
   * - Mean of 6,741 top registers
     - 874.5
     - 1,027.5

The root's net, from the pair channel at the spine's middle to the repeaters in the channels 103 um to each side, had
312 um of global route (198 um on M6 over the SRAMs, 43 um on M3 down the channels) for 205 um between its pins. The
stage from the root to each repeater took 171 and 117 ps against 62 ps by the tree's estimate. The other stages
differed by less than 10 ps. The spine's halves thus arrived 54 ps apart once routed, and the SRAM write-data pins
and the hold repair at global route took the difference.

Changes
-------

- ``flow/smp_top/pre_cts.tcl`` (78860ea): the fourth trunk buffer, the root and the two repeaters stand in the row band
  above the SRAMs, the repeaters 1.5 column pitches from the root; the first three trunk buffers, the halves and the
  column nodes stay where they were.
- ``flow/common/grt_repair.tcl`` (78860ea): the SDC is read again on the global routes' estimate before the repair and
  after each round; hold goes to the flow's repair first and the mend takes what is left in at most two rounds.
- ``flow/common/vt_recover.tcl`` (c532356): the top's Vt stage reads the SDC again once the routed parasitics are in
  (``VT_READ_SDC``), and a hold miss that no data cell can take gets one Vt faster on a clock cell of the capture
  register that serves at most 40 registers and lies on no clock path of the launching one (``VT_HOLD_CLOCK_GROUP``).

Clock tree and global route (r14)
---------------------------------

``4_1_cts`` took 12 minutes: 180 groups within 21.5 ps at SS (915.9 to 937.4 ps) and 28.7 ps at FF, 348 delay cells,
setup -21.6 ps and hold +6.8 ps before the post-tree repair, 1,327 mend buffers after it. The same probe on this tree:

.. code-block:: text

   probe m5  clktree_span_0 SS 352.1   clktree_span_1 SS 351.5   register mean SS 925.4 FF 590.2
   probe grt clktree_span_0 SS 354.8   clktree_span_1 SS 345.2   register mean SS 947.4 FF 602.6

Every column node lay within 15 ps of its estimate. The SRAM clock pins still came 15 to 35 ps after the register mean
at FF on the global routes (``u_act_store`` SRAMs the latest), against 0 to 12 ps on the tree's estimate: their leaf
buffers hang on the nets of nearby leaf buffers over up to 120 um of wire.

Global route, 38 minutes, 0 overflow:

.. code-block:: text

   Global route repair before: setup WNS -414.3 ps, hold WNS -13.9 ps, 359 slew violations
   Took 376 seconds: repair_design -verbose -max_wire_length 150 -slew_margin 25
   [INFO RSZ-0032] Inserted 644 hold buffers.
   Took 1189 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -hold -verbose
   mend_hold: 0 buffers
   Global route repair round 1: setup WNS -70.9 ps, hold WNS 12.5 ps, 14 slew violations
   Global route repair round 2: setup WNS -3.2 ps, hold WNS 15.0 ps, 1 slew violations
   Global route repair round 3: setup WNS -3.2 ps, hold WNS 15.0 ps, 0 slew violations

In run r12, before the trunk moved, the same step began at hold -62.7 ps and its mend had not ended a round after
70 minutes. The setup figure before repair counts the 359 long nets before their buffers. The worst setup endpoint of
the rounds, ``clkgate_copy_5/ENA`` (the enable of the copy of the ``g_east[2]`` column gate for its five far
registers), ended at -1.1 ps in the last repair.

Detailed route: 0 violations, 63 minutes. Fill, the Vt stage (9 minutes) and the final report (8 minutes) followed; the top took 2 hours 13 minutes from the tree to GDS.

Sign-off of r14
---------------

``signoff run signoff/smp_top.toml --record -j 10``, 41 minutes:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 178 s
           fail pending/slew/*: nothing fails under the pending row smp_top:electrical:slew/*: remove the row
   FAIL  slack        33 of 36 items passed, 180 s
           fail setup/func/SS: -0.004743 ns (at least 0), wgt_data[474] to u_wgt_in/g_west[7].column_data[26]$_DFF_P_/D; 11 of 17413 endpoints miss, by 0.02431 ns in all
           fail hold/func/FF: -0.001904 ns (at least 0), u_req_parse/act_write_data[44]$_DFF_P_/QN to u_sampler/tag_q[6]$_DFF_P_/SI; 1 of 17541 endpoints miss, by 0.001904 ns in all
           fail hold/shift/FF: -0.001904 ns (at least 0), u_req_parse/act_write_data[44]$_DFF_P_/QN to u_sampler/tag_q[6]$_DFF_P_/SI; 1 of 17541 endpoints miss, by 0.001904 ns in all
   FAIL  clocks       10 of 11 items passed, 689 s
           fail pending/slew/*: nothing fails under the pending row smp_top:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed, 2468 s
   SIGNOFF FAIL smp_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, size, placement, structure, design, coverage, equiv, crossings, grid, bench,
parasitics, corners, macros, gatesim, power, exceptions, constrained, sdc, LVS (metal traced to the pins), IR, mutants,
rtl, routing, DRC (on 448 of 2,240 windows, drawn by the tool), levels and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r14
   * - Clock slew at TT, worst of 6,869 pins (ps, limit 60)
     - 76.9 (9 over)
     - 26.4 (0 over)
   * - Data slew, worst pin at SS (ps, limit 320)
     - 385.4 (1 over)
     - 312.9 (0 over)
   * - Port skew, worst of 1,262 port registers (ps, limit 55.5)
     - 79.7
     - 37.8
   * - Setup at SS / hold at FF (ps)
     - +5.3 / +7.6
     - -4.7 / -1.9
   * - IR drop VDD / VSS (%, limit 1.6)
     - 0.521 / 0.683
     - 0.627 / 1.029
   * - Power on the workload at TT (mW)
     -
     - 178.5

The clock-slew and data-slew fixes of commit a348e19 hold after routing, and both pending rows fell away. The Vt stage
had read setup +15.2 ps and hold -1.9 ps. Its setup differed from sign-off's because it timed the input budgets of the
filled database's SDC, which the global route's last reading had fixed, while sign-off counts them from the routed mean
arrival; a probe that read the SDC again on the final parasitics gave -5.6 ps. The eleven setup misses are input paths
from ``wgt_data`` into ``u_wgt_in/g_west[7]`` and one from ``rst_n``, each through placement buffers left at RVT by the
recovery. The hold miss is a scan hop with no cell between the two registers, whose launching flop is RVT already, so
the stage had no cell to slow.

Own checks of r14: the reset simulation, scan shift (tile 8 chains, top 8 chains over 70,645 flops), ``check_placed.py``
(28 of 28 and 54 of 54) and the Vt mix (top 0.89% SLVT, 89.47% RVT, 1.3080 mW at TT) pass. Flat timing fails:

.. code-block:: text

   FAIL func slow   setup    -10.0 ps TNS    -125.3 (31 failing), hold    +23.8 ps TNS       0.0 (0 failing)
   FAIL func fast   setup   +212.0 ps TNS       0.0 (0 failing), hold     -1.9 ps TNS      -1.9 (1 failing)
   PASS shift slow  setup  +4344.2 ps TNS       0.0 (0 failing), hold    +23.8 ps TNS       0.0 (0 failing)
   PASS shift fast  setup  +4593.2 ps TNS       0.0 (0 failing), hold     +4.7 ps TNS       0.0 (0 failing)

The flat setup misses are the same input paths; their budgets count there from a reference register at 934.2 ps,
5.3 ps after sign-off's reference at 928.9 ps.

Trial r14b: the Vt stage of c532356 on r14's filled database
------------------------------------------------------------

r14's build tree was copied to a tree of its own, with the clone at c532356 and then fc6ceb1 (which empties
``signoff/pending``), its ``vt_moves.tcl`` removed, and ``make top-final`` run: the Vt stage, the final report and the
GDS. The stage read the SDC again on its extracted parasitics:

.. code-block:: text

   Vt recovery before: SLVT 13.4%, LVT 18.1%, RVT 68.5% of 51837 cells, setup WNS -28.1 ps, hold WNS -1.9 ps
   Vt fix: clock cell clkbuf_leaf_1_u_sampler\/parameter_clk faster, to BUFx12_ASAP7_75t_SL, for u_sampler/tag_q[6]$_DFF_P_/SI at -1.9 ps of hold
   Vt fix round 1: 79 cells faster, 0 slower, 1 clock cells faster, 0 taken back, setup WNS 10.7 ps, hold WNS 0.5 ps, 0 slew violations
   Vt recovery after: SLVT 0.9%, LVT 9.8%, RVT 89.3% of 51837 cells, setup WNS 10.7 ps, hold WNS 0.5 ps

``signoff run signoff/smp_top.toml --record -j 10``, 44 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 118 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  clocks       10 of 10 items passed, 633 s
   PASS  drc          3 of 3 items passed, 2593 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail smp_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... power_mw=63.746 period_ns=1.111 setup_slack_ns=0.012026 hold_slack_ns=0.000543 timed_endpoints=35104 ...
   SIGNOFF FAIL smp_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The copied tree lacked the tile's own sign-off record (``build/signoff/smp_tile``), which r12 had written in its own
tree. ``levels`` therefore found no tile run, and ``power`` counted each tile only by its Liberty (63.7 mW against
r14's 178.5 mW with the tiles' own power), so the power figure of this run is not the design's. The record was copied in
while the run went on, and a second run, ``--only power,ir,levels`` with its own output folder, followed it:

.. code-block:: text

   PASS  power        3 of 3 items passed, 134 s
           note: each smp_tile counts with the 7.175 mW of its own run
   PASS  ir           2 of 2 items passed, 697 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=178.55
   SIGNOFF PARTIAL smp_top (not signed off): 3 passed; not run: lock, design, bench, ...

IR drop there: VDD 0.627%, VSS 1.029%, as in r14. Together the two runs passed every check of the top on one database,
but in two runs and in a tree that no single ``make signoff`` built, so this is no sign-off.

Setup is +12.0 ps at SS (first endpoint ``tok_ready`` to ``u_tok_out/tok_valid``) and hold +0.5 ps at FF (the scan hop
above), in both modes. Clock slew, port skew, data slew, IR drop, DRC, LVS, equivalence and the rest are as in r14.
The figures were recorded into the clone's ``runs/signoff.csv`` but not committed, since the project's copy holds the
figures of a ``make signoff`` (run r10).

``make handoff`` ran in the same tree while the sign-off ran. Its ``finish`` target streamed the GDS again from the
same DEF, to a file of the same size (144,132,402 bytes), and copied it over ``6_final.gds`` at 23:04:23, while the DRC
was cutting its windows (the first written at 23:04:18). Whether a check read the file during that copy was not
traced; the LVS, DRC and routing results of r14, on r14's own GDS, are the same.

Own checks of r14b (``make -k signoff-own``, exit 0): reset simulation, scan shift (tile 8 chains; top 8 chains over
70,645 flops), ``check_placed.py`` (28 of 28, 54 of 54), Vt mix (top 0.90% SLVT, 89.30% RVT, 1.3082 mW at TT) and flat
timing pass:

.. code-block:: text

   PASS func slow   setup     +6.3 ps TNS       0.0 (0 failing), hold    +23.8 ps TNS       0.0 (0 failing)
   PASS func fast   setup   +208.9 ps TNS       0.0 (0 failing), hold     +0.5 ps TNS       0.0 (0 failing)
   PASS shift slow  setup  +4364.0 ps TNS       0.0 (0 failing), hold    +23.8 ps TNS       0.0 (0 failing)
   PASS shift fast  setup  +4602.3 ps TNS       0.0 (0 failing), hold     +4.7 ps TNS       0.0 (0 failing)

Not run
-------

A ``make signoff`` from a clean checkout at c532356 or later, which alone would sign the design off; the hold buffer
ECO on the routed database, which the thin +0.5 ps would call for if a later run reads less.
