Run r09: the top rebuilt for the open items of run r08
=====================================================

The top rebuilt from synthesis at 8 threads, with fixes for what the final database of run r08 (r08c) still missed:
the ``rtl`` check, the flat timing into the tiles, clock slew at TT, hold at three inputs and slew on two long nets.
The tile's layout is that of run r06. Its timing views were written again (see below), and its full ``signoff`` run on
them gives SIGNOFF PASS.

Causes found on r08c
--------------------

``rtl`` (1,070 of 5,801 registers, 30 macro inputs). Every unpacked array that an ``always_ff`` writes is a Yosys
memory. The check maps each memory to one register per word, so ``stage[3][5]`` is word 3, bit 5. ORFS synthesis first
merges the write ports of a memory into wide ones and then builds one register per wide row, so the same name stands
for another bit, and everything that such a register feeds went unpaired with it. Two more causes showed once the names
matched: ``smp_rng`` read a key word with a 2-bit select whose code 3 lies outside the three words, and synthesis
merged one select bit into the other; and the sampler's state machine was re-encoded one-hot. A floorplan netlist of
the old RTL reproduced the routed failure (1,075 of 5,805 registers, the same 30 tile inputs)::

   FAIL rtl: 1075 of 5805 registers' next states differ from the RTL
   PASS rtl: 7 of 7 items passed            (the fix below, same floorplan stage)

Flat timing (-35.8 ps at ``u_tile_7/cfg_data_q[25]``). Stage by stage against the top's timing with the tile's view,
which read the same path at +19.5 ps:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flat less view (ps)
   * - Tile pin to the register: the view's check was written at 19 ps of input slew, the top drives 288 ps
     - -50.5
   * - Tile pin to the register: no 5% late derate in the view
     - -9.7
   * - ``BUFx4`` driver counted into the view's check
     - +5.3
   * - Tile clock: pin slew (57.6 ps) against the view's sharp edge, less the missing early derate
     - +2.6
   * - Top paths and clock
     - -3.0
   * - Total
     - -55.3

Clock slew at TT (49 pins over 60 ps). All 49 sat on five leaf nets below small clock gates, with registers up to
100 um apart (the worst, ``clknet_2_3_0_clkgate_copy_7_net``, spans 37 x 94 um and read 102.5 ps at SS).

Hold at FF (-0.75 ps at ``req_data[62]``). The path's two buffers were 16 ps faster on the extracted wires than on the
global route's estimate; the flow read the path 23 ps worse routed than at global route.

Slew (344 ps at ``place23534/A``). A 156 um net from a ``BUFx16f`` beside the west edge to one ``BUFx2``, estimated at
275 ps on the global routes.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Register arrays mapped word by word before synthesis (``memory_collect``, ``memory_map``)
     - ``flow/common/synth_memories.tcl``, commit b6f8c58
   * - Second key select derived from the first, no read outside the key words; the sampler's state kept as written
     - ``rtl/smp_rng.sv``, ``rtl/smp_sampler.sv``, commit b6f8c58
   * - Tile views written at input slews of 10 to 320 ps and merged into slew-indexed checks
     - ``flow/common/write_views.tcl``, ``flow/common/merge_views.py``, commit b6f8c58
   * - 12 ps more setup uncertainty at the tile clock pins, in the layout flow only
     - ``constraints/smp_top/func.sdc`` (``SDC_TILE_SETUP_MARGIN``), commit b6f8c58
   * - Leaf nets over 40 um or 16 registers split, with copies of the leaf buffer
     - ``flow/smp_top/post_cts.tcl``, commits b6f8c58 and 718c8c8
   * - Repair after global routing with 25% slew margin and 25 ps more input hold margin
     - ``flow/common/grt_repair.tcl``, commit b6f8c58
   * - No setup check on the scan paths into the tiles in functional mode
     - ``constraints/smp_top/func.sdc``, commit 34e944e
   * - Tiles' ``scan_in`` pins held at 0 for ``equiv`` and ``rtl``
     - ``signoff/smp_top.toml``, commit 4c31871

The last of these made ``equiv`` pass on r08c (7 of 7 items, 26 s).

Placement, clock tree and global route
--------------------------------------

Placement: setup +67.2 ps at SS with the new views (r08: +77.0 ps with the old ones). The clock tree split 22 leaf nets
with 45 copies of their buffers::

   post_cts: 45 leaf buffers added for far registers
   Clock balance after: 176 groups at slow, mean arrivals 832.1 to 853.8 ps
   Clock balance after: 176 groups at fast, mean arrivals 516.0 to 553.1 ps
   Clock balance: 242 delay cells

Setup repair ended at -5.3 ps and hold repair met every endpoint (+0.4 ps) with 8,161 buffers (r08: -1.7 ps, +8.2 ps,
7,989). The fast corner's groups spread wider than in r08 (37 ps against 17.7 ps).

Global route: no overflow (13.0% of the resources). The repair on the final global routes::

   Global route repair before: setup WNS -7.2 ps, hold WNS 14.2 ps, 30 slew violations
   Global route repair round 1: setup WNS -15.5 ps, hold WNS 15.0 ps, 5 slew violations
   Global route repair round 2: setup WNS -15.5 ps, hold WNS 15.0 ps, 0 slew violations

Round 1 buffered 244 nets for the 25% slew margin and added 854 hold buffers with the input margin. The only setup
failure left was a scan path from a lockup latch into ``u_tile_4/scan_in[3]`` (-15.1 ps), which functional mode leaves
out since commit 34e944e; without it the worst setup is +5.9 ps.

A repair on the routed database, tried again
--------------------------------------------

The repair on the routed database (run r08) had read its wires by extracting them in the same session, and the router
then grew to 761,778 violations. Tried on r08c with the final SPEF read instead (``read_spef`` at both corners),
fillers removed, ``repair_design -slew_margin 10`` and ``repair_timing -hold -hold_margin 5``, 197 nets taken out and
routed again at 4 threads, the router behaved as in a normal route. The repair left 2 of the 4 slew violations (the
script printed its slacks in the wrong unit, so its hold figure is not given here)::

   Completing 10% with 188 violations.            (iteration 0)
   [INFO DRT-0199]   Number of violations = 2111.  (end of iteration 0, about 40 minutes)

It still worked through the whole die, so each iteration took as long as in a full route. The run was stopped in its
second iteration to free the machine for this run's route, so whether it ends clean is not known, and it is not part
of the flow. A trial on the tile (five buffers on long nets, after ``remove_fillers``) gave 430 violations after its
first iteration and was stopped as well.

Detailed route and final stage
------------------------------

The detailed route took 26 iterations and 71 minutes at 8 threads (peak 23.0 GB) and ended without a violation::

   [INFO DRT-0199]   Number of violations = 16319.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (last iteration)

Total wire length 1,104,679 um (r08: 1,074,304 um), 515,834 vias. The final stage::

   Vt recovery before: SLVT 13.7%, LVT 18.3%, RVT 68.0% of 50614 cells, setup WNS -2.4 ps, hold WNS 3.8 ps
   Vt fix round 1: 2 cells faster, 0 slower, 0 taken back, setup WNS -2.4 ps, hold WNS 3.6 ps, 0 slew violations
   Vt recovery after: SLVT 1.3%, LVT 9.4%, RVT 89.3% of 50614 cells, setup WNS -2.4 ps, hold WNS 3.6 ps

Before any Vt move the routed top thus missed setup by 2.4 ps in the flow's view (r08: 16.6 ps), with hold met and no
slew over. That path is a scan path from a lockup latch into ``u_tile_4/scan_in[1]``, timed with the 12 ps tile
margin, which the flow's SDC of this run still checked; the functional mode of sign-off leaves it out. Design area
135,403 um2 (61%).

A slip in the build: the run's own script asked ORFS for the final stage's files by name, and make then rebuilt the
stages from synthesis, since the SDC had changed since that synthesis. It was stopped in placement, with the routed
databases untouched, and the final stage was run with ORFS's ``do-`` targets. The new synthesis was the same file as
the first (same checksum as the floorplan trial of the ``rtl`` fix), so ``files.synth`` matches the layout.

Full sign-off run
-----------------

``signoff run signoff/smp_top.toml --record -j 9`` on the final database took 50 minutes (DRC the longest at 46)::

   SIGNOFF FAIL smp_top (not signed off): 25 passed; failed: rtl, slack, electrical; open: clocks

``rtl``, ``slack`` and ``electrical`` failed only on their pending rows, which nothing failed under any more::

   fail pending/hold/*: nothing fails under the pending row smp_top:slack:hold/*: remove the row
   slack setup/func/SS pass 0.004481 ns (at least 0), tok_ready to u_tok_out/tok_valid$_SDFF_PN0_/D
   slack hold/func/FF pass 0.00358 ns (at least 0), u_sampler/in_flight[2][0]$_SDFF_PN0_/QN to u_req_parse/greedy[0]$_SDFF_PN0_/SI
   note: not a full proof: 3 of 24332 compare points rest on 20000 random cycles (u_sampler.u_multiplier.digits[21], ...)

With those rows removed, ``signoff run --only timing,rtl`` passes slack (36 of 36), electrical (13 of 13), rtl (7 of 7)
and the rest of the timing group, with clocks open. The one open item::

   clocks slew/func/TT fail 168.65 ps (at most 60), u_bitmap/g_row[1].row_word[98]$_DFF_P_/CLK; 176 of 6869 pins over
   clocks port_skew/func/FF/clk pass 0.047891 ns (at most 0.05555); 0 of 1263 port registers over

The worst nets have compact register clusters whose leaf buffer the tree builder left far away, for example
``clknet_3_4_0_u_bitmap/g_row[1].word_clk`` with its buffer at x = 343 um and its ten registers at 296 to 299 um. The
split of far leaf nets looks at the registers only, so it left these alone. Commit caf0318 moves every such leaf
buffer and its dummy loads to its registers: a CTS run on this run's placement then has 32 register clock pins over
55 ps at SS by the placement estimate, against 168 for this run's tree. It has not been routed.

Also passed: drc (0 violations on 448 of 2,240 windows, drawn by the tool), lvs, routing, ir (VDD 0.519%, VSS
0.758%), power (178.3 mW at TT, an estimate: the SRAM has a typical view only), equiv (6 of 6), structure, crossings,
gatesim, bench, coverage, mutants (28 of 30, 17 of 20), macros, grid, placement (60.9%), levels and goals. The figures
are in ``runs/signoff.csv``. The tile's full run on its new views: SIGNOFF PASS, 27 checks.

Top mutants left these survivors, which have no better test yet::

   survivor 105 (control): rtl/smp_clock_gate.sv:14: '~rst_n' inverted (u_tile_13.u_post.u_mul.g_gate[1].u_gate.open)
   survivor 108 (control): rtl/smp_serial_mul.sv:127: u_sampler.u_multiplier.final_step stuck at 1
   survivor 109 (control): rtl/smp_cand_list.sv:150: u_tile_3.g_list[0].u_list.stays[5] stuck at 0

Own scripts
-----------

``make scan-final`` (8 chains of the tile, and 8 chains of the top through the tiles' final netlists, 70,645 flops),
``make check-final`` (28 of 28 on the tile, 54 of 54 on the top), ``make vt-final`` (top 1.28% SLVT, 89.32% RVT,
1.3088 mW leakage at TT) and the reset simulation pass. Flat timing::

   FAIL func slow   setup    -16.0 ps TNS    -221.5 (32 failing), hold     +6.2 ps TNS       0.0 (0 failing)
   PASS func fast   setup   +213.2 ps TNS       0.0 (0 failing), hold     +3.6 ps TNS       0.0 (0 failing)
   PASS shift slow  setup  +4353.9 ps TNS       0.0 (0 failing), hold    +34.9 ps TNS       0.0 (0 failing)
   PASS shift fast  setup  +4588.2 ps TNS       0.0 (0 failing), hold     +7.6 ps TNS       0.0 (0 failing)

The configuration broadcast no longer fails (r08: -35.8 ps on 86 endpoints). The failing paths now run from inputs
(``tok_ready``, ``wgt_data``), whose budgets count from the mean clock arrival. The flat session takes that mean over
the tiles' registers too: its reference register sits in ``u_tile_10`` at 893.2 ps at SS, where the top's own mean is
821.0 ps. The input paths also carry the extra hold buffers of the 25 ps input margin (``tok_ready`` has six). Not yet
fixed: a tile clock pin edge as sharp as the view assumes would bring the tiles' registers to the arrival that the top
is balanced to, and the input margin could be given to the inputs that lost hold in r08 alone.

``make signoff`` was not run from a clean checkout for this run: one started at the first commit of this work was
stopped in the tile's route once the fixes above made it stale. The top's final stage and hand-off views were written
with ORFS's targets by hand, for the reason given above.
