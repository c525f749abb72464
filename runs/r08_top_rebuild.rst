Run r08: the top rebuilt after the weight stream change
=====================================================

The top rebuilt from synthesis, with the weight stream's column gates opening on ``wgt_ready`` (the change after the
freeze that run r07 called for), the routed tile's views (``TILE_VIEW_STAGE=final``) and the fixes that run r07 left
open, at 8 threads.

Clock tree
----------

The first tree of this run, with the r07 scripts and the new RTL, had one group 240 ps after the earliest, before any
balance::

   Clock balance before: 181 groups at slow, mean arrivals 675.6 to 917.0 ps
   Clock balance: u_wgt_in/g_west[5].u_gate/u_icg is -0.0 ps from the latest

The placer had spread that gate's 128 registers from the ports (x = 4 um) to 343 um east, by their loads, and the
tree below one gate spanned them all. The balance brought every other group to it, so the top's insertion delay grew
by 74 ps, and setup repair stood at -95 ps when that run was stopped. Trials with and without the builder's ``-obstruction_aware`` and with
the r07 clustering gave the same 917 ps, since they don't touch that gate.

``pre_cts.tcl`` now splits the registers behind each gate, in x order, into groups that span at most 100 um, and gives
every group but the largest a copy of the gate at its centre::

   pre_cts: u_wgt_in/g_west\[5\].u_gate/u_icg split into groups of 83, 42, 3 registers
   pre_cts: u_wgt_in/g_east\[2\].u_gate/u_icg split into groups of 107, 18, 2, 1 registers

With that, the latest group before the balance was 843.0 ps. The balance then left one group of 40 registers
(``u_sampler/u_ln``) 200 ps late and setup at -59.2 ps: their leaf buffer also drove another leaf buffer, so two
nested delays added up.
``balance_clock.tcl`` now first gives registers that share a net with buffers, gates or blocks a leaf buffer of their
own (``CTS_BALANCE_SPLIT_LEAVES``, the top only; three such nets)::

   Clock balance after: 188 groups at slow, mean arrivals 835.5 to 853.9 ps
   Clock balance after: 188 groups at fast, mean arrivals 524.7 to 542.4 ps
   Clock balance: 283 delay cells

The other changes of the tree: repeaters on the trunk's span into the root and on the root's spans to the halves, in
the pair channels (no span over about 110 um); leaf clusters of at most 16 registers within 25 um; each SRAM's delay
ahead of its own leaf buffer; the builder's clone gates renamed (none was cloned in this run).

Mean clock arrival by kind after repair (``flow/smp_top/clock_report.tcl``, placement estimates, the tile's insertion
delay added to the tile pins), in ps:

.. list-table::
   :header-rows: 1

   * - Kind
     - r07, SS
     - r07, FF
     - r08, SS
     - r08, FF
   * - Tiles' registers
     - 818.1 to 827.1
     - 525.7 to 535.4
     - 840.2 to 844.9
     - 534.4 to 537.0
   * - Ungated registers
     - 819.3 to 843.2
     - 519.1 to 536.2
     - 838.8 to 861.3
     - 523.8 to 538.1
   * - Gated registers
     - 806.6 to 848.9
     - 520.8 to 560.6
     - 832.5 to 864.4
     - 523.6 to 557.3
   * - SRAM pins
     - 820.1 to 844.6
     - 522.4 to 561.6
     - 837.9 to 851.2
     - 533.0 to 544.5

Setup repair ended at -1.7 ps and hold repair met every endpoint (+8.2 ps) with 7,989 buffers (r07: 9,351)::

   final |  3 |  35 |  11 |  0 |  1 | +0.0% |  0.128 |  0.0 |  0.0 |  0 | u_tile_3/scan_in[2]
   final |  0 | 7989 |   0 | +0.5% | 15.001 | 0.000 | u_wgt_in/g_west[5].column_data[25]$_DFF_P_/D

The weight stream's gate enables, which missed by 95.6 ps in r07, are no longer among the failing endpoints.
``check_placed.py`` passes 54 of 54 items on the CTS database, and each ``scan_out`` port now has a buffer.

Global route
------------

No overflow (12.7% of the resources, M2 the fullest at 24.4%). The flow's own repair found 25 slew violations, 57 setup
and 641 hold endpoints (389 hold buffers). The new repair on the final global routes (``grt_repair.tcl``) then found
what the flow had left and ended after one round::

   Global route repair before: setup WNS 0.1 ps, hold WNS 14.3 ps, 7 slew violations
   Global route repair round 1: setup WNS 0.1 ps, hold WNS 15.0 ps, 0 slew violations

The same step on the global routes of run r07 took two rounds (14, then 2, then 0 slew violations).

A repair on the routed database, tried on the routes of run r07, is not part of the flow: after the repair (setup
+6.2 ps, hold +5.1 ps on extracted wires, 440 cells new or changed), the detailed router's first iteration grew to
761,778 violations at 20% of the die, and the run was stopped.

Detailed route and final stage
------------------------------

``make top-route`` took 21 iterations and 76 minutes at 8 threads (peak 23.0 GB) and ended without a violation::

   [INFO DRT-0199]   Number of violations = 14440.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (last iteration)

Total wire length 1,074,304 um (r07: 1,098,358 um), 480,491 vias.

``make top-final``, first with the Vt recovery of run r07 plus its new slew limit (database r08a)::

   Vt recovery before: SLVT 12.3%, LVT 18.0%, RVT 69.7% of 48810 cells, setup WNS -16.6 ps, hold WNS -7.8 ps
   Vt recovery after: SLVT 1.0%, LVT 8.6%, RVT 90.4% of 48810 cells, setup WNS -15.7 ps, hold WNS -7.8 ps

The routed top before any Vt move thus missed setup by 16.6 ps (r07: 52.9 ps). The final report of r08a gave setup
-15.67 ps on 2 endpoints (SRAM write data), 9 hold endpoints at FF and 6 pins over the 320 ps slew limit (worst
350.7 ps). Since the three Vt of a cell share one layout, ``vt_recover.tcl`` then got a last step (``VT_FIX``, the top
only): each cell on a failing setup path and each driver of a pin over the slew limit goes one Vt faster, each cell on
a failing hold path one Vt slower where its setup slack keeps the margin. No wire changes. The rerun of the final
stage (database r08b)::

   Vt fix round 1: 20 cells faster, 0 slower, 0 taken back, setup WNS 0.8 ps, hold WNS -7.8 ps, 4 slew violations
   Vt fix round 2: 2 cells faster, 0 slower, 0 taken back, setup WNS 0.8 ps, hold WNS -7.8 ps, 4 slew violations
   Vt recovery after: SLVT 1.0%, LVT 8.6%, RVT 90.4% of 48810 cells, setup WNS 0.8 ps, hold WNS -7.8 ps

The final report of r08b: setup +0.79 ps, TNS 0, 4 slew violations, design area 135,221 um2 (61%). The hold step
found no cell to slow: the cells on the failing hold paths (inputs to the request skid register) are RVT already. The
hold figures of the final report load both corners in one session and read 7.8 ps worse than sign-off's, which loads
one corner at a time.

Full sign-off run (database r08a)
---------------------------------

``signoff run signoff/smp_top.toml --record -j 8`` on r08a took 62 minutes and gave SIGNOFF FAIL with 23 checks
passed::

   SIGNOFF FAIL smp_top (not signed off): 23 passed; failed: equiv, rtl, structure, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Passed, among others: drc (0 violations; the deck ran on 448 of the die's 2,240 windows, drawn by the tool's seed, and
893,916 markers lie in 19 rules that stock blocks break too, which the tool doesn't judge), lvs (the GDS's metal and
vias traced to the cells' pins; ASAP7 has no LVS deck), routing, grid, placement (60.8%), macros, ir (VDD 0.587%,
VSS 0.577% against 1.6%), power (177.9 mW at TT, of which 160.4 mW are the tiles' own runs; an estimate, since the
SRAM has a typical view only), bench, gatesim, coverage, mutants, crossings, sdc, constrained, exceptions, corners,
parasitics, levels and goals. Its figures are in ``runs/signoff.csv``.

The failures and what became of them:

- structure: the 128 scan lockup latches weren't listed under ``[[allow]]``. Listed since commit 683b47d; the check
  passes 7 of 7 items on r08b.
- equiv, macros: 128 of 3,950 macro inputs differ from the synthesized netlist, the tiles' ``scan_in`` pins, which
  the flow stitches after placement while the RTL ties them low. ``[[inserted]]`` takes ports only (a trial with
  ``u_tile_*/scan_in*`` stopped the check: "matches no port of the final netlist"). Open: the chains through the
  tiles would have to be declared in the RTL.
- rtl: the same tile pins and 30 more macro inputs not yet traced, and 1,070 of 5,801 registers whose next states differ from the RTL,
  with 988 RTL registers without a partner (``u_sampler.entries`` and others). equiv proves every register of the
  final netlist equal to the synthesized one, and gatesim passes the bench on both netlists, so the difference lies
  between the RTL as the check reads it and Yosys's synthesis. Not investigated in this run.
- slack: setup -15.7 ps (4 endpoints, SRAM write data), hold -0.75 ps at FF (3 endpoints, ``req_data`` to the request
  skid register). See the Vt fix above and the figures of r08c below.
- electrical: 6 pins over the 320 ps slew limit at SS (worst 350.7 ps), on nets that the detailed route made longer
  than the global route estimated.
- clocks: 49 of 6,922 clock pins over 60 ps of slew at TT (r07: 227), the worst 96.6 ps at
  ``u_wgt_in/g_west[5].column_data[81]``, behind a gate that the flow split; the cause is not yet traced. Port registers
  lie within 33.4 ps of the mean arrival (limit 55.5 ps); insertion delay 832 ps at SS.

Final database r08c and sign-off of its timing
----------------------------------------------

``signoff run --only`` on r08b (the Vt fix with no margin) read setup -5.8 ps at SS on 2 endpoints, from
``wgt_data`` to the west weight registers, where the flow had read +0.8 ps: sign-off counts the port budgets from the
routed clock's mean arrival. The Vt fix therefore takes setup paths within ``VT_FIX_SETUP_MARGIN`` = 10 ps as failing
(commit aa34f7a). The third final stage (r08c)::

   Vt fix round 1: 110 cells faster, 0 slower, 0 taken back, setup WNS 11.7 ps, hold WNS -7.8 ps, 4 slew violations
   Vt recovery after: SLVT 1.0%, LVT 8.7%, RVT 90.3% of 48810 cells, setup WNS 11.7 ps, hold WNS -7.8 ps

``signoff run signoff/smp_top.toml --only timing,equiv,structure,placement,power,ir,levels -j 6`` on r08c: setup
passes in both modes at every corner; what fails is on ``signoff/pending``::

   fail hold/func/FF: -0.000752 ns (at least 0), req_data[62] to u_req_parse/skid_data[62]$_DFF_P_/D; 3 of 17645 endpoints miss
   fail slew/func/SS: 4 pins over; worst place23534/A 0.344 ns (at most 0.32), place24123/A 0.3288 ns (at most 0.32)
   fail macros: 128 of 3950 macro inputs differ from the synthesised netlist: u_tile_15/scan_in[0], ...

DRC, LVS, routing, rtl, mutants, bench and coverage were not run again on r08c: the Vt moves change masters only, whose
three flavours share one layout, and the RTL is unchanged. That is reasoning, not a run; the next full run checks it.

Own scripts on r08c: ``make check-final`` 28 of 28 items on the tile and 54 of 54 on the top, ``make vt-final``
(top 1.05% SLVT, 90.27% RVT, 1.3074 mW leakage at TT; tile 0.59% and 83.95%), ``make scan-final`` (8 chains of the
tile, and 8 chains of the top through the tiles' final netlists, 70,698 flops, pass).

Flat timing (r08c)
------------------

``scripts/flat_timing.py --jobs 2`` (selftest 5 of 5, then the four runs, each about 4 to 6 minutes and up to
8.2 GB)::

   FAIL func slow   setup    -35.8 ps TNS    -979.4 (86 failing), hold    +24.4 ps TNS       0.0 (0 failing)
   PASS func fast   setup   +219.1 ps TNS       0.0 (0 failing), hold     +4.6 ps TNS       0.0 (0 failing)
   PASS shift slow  setup  +4334.2 ps TNS       0.0 (0 failing), hold    +40.3 ps TNS       0.0 (0 failing)
   PASS shift fast  setup  +4603.9 ps TNS       0.0 (0 failing), hold     +8.8 ps TNS       0.0 (0 failing)

The failing paths run from ``u_seq/cfg_data`` through a chain of five repair buffers along the spine (slews up to
248 ps) into each tile's ``cfg_data_q`` registers, the worst into ``u_tile_7`` at the east end. Inside the tile the
input passes three hold buffers and the port buffer (156 ps) before the register. The top's own timing with the tile's
views passes these paths, so the views read the tile's input side 36 ps more kindly than its netlist does. Open: time
the tile's ``cfg_data`` inputs against a budget that covers the spine's broadcast, or register the broadcast once more
in the spine.

Open
----

- Hold at FF, -0.75 ps on 3 ``req_data`` inputs: needs delay that a Vt move can't give, so a buffer and a route ECO.
- Slew: 4 pins over 320 ps at SS (worst 344 ps). The flow's global-route repair leaves none; detailed routing made
  these nets longer.
- A repair on the routed database, with an incremental detailed route that converges: the trial on r07's routes
  diverged (761,778 violations at 20% of iteration 0).
- Clock slew at TT on 49 pins, and the cause of the worst one.
- equiv and rtl at the tiles' stitched scan inputs; rtl at 1,070 registers.
- Flat timing: setup -35.8 ps on the configuration broadcast into the tiles.
- DRC ran on 448 of the 2,240 windows that the tool draws; the rest is not checked.
- ``make signoff`` from a clean checkout was not run. ``make handoff`` ran on the build tree (r08c): both levels'
  GDS, LEF, Liberty (one corner a session), netlist, SPEF and SDC in ``build/handoff/``.
