# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The routed tile is in `runs/smp_tile_layout.png`, the placed top in `runs/smp_top_placed.png`.

The design is **not signed off**. `make signoff` ran through from a clean checkout for the first time in run r10
(commit 6d00fe5): both levels from synthesis to GDS, `signoff` at each level, then the project's own checks. It gives
SIGNOFF PASS for `smp_tile`. For `smp_top` it gives SIGNOFF FAIL: setup and hold pass in every mode and corner, as do
`rtl`, `equiv`, LVS, routing, IR and gate simulation, but one data pin is over the slew limit (385.4 ps against 320),
one port register lies 79.7 ps from the mean clock arrival (limit 55.5), and nine clock pins are over 60 ps at TT (r09:
176). DRC passes on the windows that the tool drew. Of the own checks, the flat timing of the whole hierarchy misses
setup at SS by 10.6 ps on 44 input paths, and the reset simulation, scan shift, `check_placed.py` and Vt mix pass. The
clock-slew and data-slew misses stand in `signoff/pending`; the port-skew miss left it after trial r13 below. The run took 285 minutes at 8 threads.

Run r11 (commit 49ec2fa) gives each tile clock pin a buffer of its own, which brings the flat mean clock arrival to within
1.9 ps of the top's own (13.7 ps without them in the same trial), and replaces the stalling hold repair on the global routes by a hold mend. It
was judged at global route only: setup +0.6 ps, hold +15.0 ps, 0 overflow, in 45 minutes against 92 in run r10. The
next `make signoff` carries it.

Run r12 started `make signoff` again with fixes for all three of r10's `signoff` misses (commits a348e19 and 476e4d0,
traced in `runs/r12_clean_start.rst`). The tile again gives SIGNOFF PASS, now with the lock check too. The top did not
get past global routing: the hold mend needed 70 minutes for its first round, and a faster variant crashed the global
router and was reverted. The top was not routed, so the design stays where run r10 left it. Of the three fixes, the
port-skew step was measured on r10's database (trial r13): `signoff` then puts every port register within 34.8 ps of
the mean (r10: 79.7 ps), with setup +4.5 ps and hold +7.6 ps. The lockup and longest-wire fixes act before routing and
are unmeasured.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs pass, 7 s | closed | `make bench`, commit cb02f79 |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff, run r09 (commit cc389ad) |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | `make coverage`, commit 192a7cf |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 (the two control survivors and their reasons in `doc/verification.rst`) | closed | `signoff run --only mutants` on the tests of commit 33a91f6 |
| Mutants, tile | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (with the tile bench; 80.0% of all and 85.0% of control by the design bench alone, which binds at a release) | closed for sign-off, open for release | signoff, run r12 |
| Throughput overhead (`group_cycles - H/2`) | at most 1 | 1 (129 cycles at H = 256) | closed | bench workload, commit cb02f79 |
| Latency, last beat to second token | at most 360 cycles | 197 (worst run) | closed | bench, commit cb02f79 |
| Tile cells (plan 28,000) | `LIST_DEPTH` 8 to 24, nearest 28,000 | 30,333 at K = 8 | set | runs r01, r03 |
| Top cells without tiles (plan 16,000) | 32,000 in the limits | 31,334 | over plan | run r03 |
| Tile setup slack at placement, SS | at least -56 ps | +17.6 ps | closed | run r03 |
| Top setup slack at placement, SS | at least -56 ps | +45.8 ps (+27.4 ps on the grid of run r04) | closed | runs r03, r04 |
| Tile utilization | 62% | 61.9% (outline from area) | closed | run r03 |
| Tile channels | at most 12 um | 9.976 to 10.024 um | closed | run r03 |
| Die outline | about 2.2:1 | 695.974 x 319.410 um (2.18:1) | closed | run r03 |
| Static IR drop, top share | 1.6% per rail | VDD 0.521%, VSS 0.683% at the bumps, each tile at the power of its own run (estimate: the SRAM has a typical view only) | closed (top) | signoff ir, run r10 (commit 6d00fe5) |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +16.0 ps (SS) after Vt recovery, hold +10.0 ps (FF) | closed (tile) | `make signoff`, run r10 (commit 6d00fe5) |
| Tile clock | slew at most 60 ps at TT, port registers within 55 ps | 28.3 ps, 16.5 ps | closed (tile) | signoff, run r02 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | SIGNOFF PASS, 26 checks | closed (tile) | `make signoff`, run r12 (commit 33a91f6) |
| Tile static IR drop | 0.4% | 0.21% | closed (tile) | signoff, run r02 |
| Top clock tree | groups balanced, hold repairable | groups within 21.5 ps at SS and 28.7 ps at FF, 347 delay cells, 656 leaf buffers moved to their registers and 47 added; setup -21.6 ps, hold +6.8 ps after 1,088 mend buffers | closed at CTS | run r12 (commit 33a91f6) |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow, detailed route 0 violations (22 iterations, 1,116,182 um); signoff routing, DRC (448 of 2,240 windows, drawn by the tool) and LVS (metal traced to the cells' pins) pass | closed | `make signoff`, run r10 (commit 6d00fe5) |
| Top setup and hold, routed, every mode and corner | no negative slack | setup +5.3 ps at SS, hold +7.6 ps at FF, in both modes at every corner (after the Vt fix made 251 cells faster; -48.0 ps before) | closed | `make signoff`, run r10 (commit 6d00fe5) |
| Top slew, capacitance, port buffers | signoff electrical | 1 pin over 320 ps: `u_wgt_in/g_west[7].column_data[4]/D` at 385.4 ps (r09: none); wires over 150 um are buffered at global route from commit a348e19, not yet routed | open (pending) | `make signoff`, run r10 (commit 6d00fe5); run r12 |
| Top full signoff | SIGNOFF PASS | SIGNOFF FAIL with 27 checks passed; failed: clocks (slew, port skew) and electrical (one slew) | open (pending) | `make signoff`, run r10 (commit 6d00fe5) |
| Top clock slew | at most 60 ps at TT | 9 of 6,869 pins over, worst 76.9 ps at a lockup latch (r09: 176, 168.7 ps); the leaf split counts the lockups from commit a348e19, not yet routed | open (pending) | `make signoff`, run r10 (commit 6d00fe5); run r12 |
| Top port skew | port registers within 55.5 ps of the mean at every corner | r10: `u_wgt_in/act_load` at 79.7 ps; with the Vt step of commit 476e4d0 on r10's database, every port register within 34.8 ps | closed by trial, not yet in a full run | `signoff --only clocks,slack,electrical`, trial r13 |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.60% SLVT, 83.61% RVT, 0.0113 mW leakage at TT | closed (tile) | `make signoff`, run r10 (commit 6d00fe5) |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 1.01% SLVT, 88.67% RVT (from 13.2% and 69.5%), 1.3092 mW leakage at TT | closed (top) | `make signoff`, run r10 (commit 6d00fe5) |
| Scan shift through every chain | every chain | tile: 8 chains pass on the final netlist; top with the tiles' final netlists: 8 chains pass, 70,645 flops | closed | `make signoff`, run r10 (commit 6d00fe5) |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 54 of 54 items pass on the final top, 28 of 28 on the final tile | closed | `make signoff`, run r10 (commit 6d00fe5) |
| Flat timing of the hierarchy | no negative slack | func SS setup -10.6 ps on 44 input paths (`wgt_data` into `u_wgt_in`), whose budgets count from a reference register inside a tile, since the tiles' registers ran later than the top's; func FF hold +7.6 ps; shift passes at SS and FF. Run r11's tile clock-pin buffers bring the flat mean arrival to within 1.9 ps of the top's (estimate at the tree, not routed) | open | `make signoff`, run r10 (commit 6d00fe5); run r11 |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | `make signoff`, run r10 (commit 6d00fe5) |
| `make signoff` from a clean checkout | every level and own check passes | r10 ran through in 285 minutes: `smp_tile` SIGNOFF PASS, `smp_top` SIGNOFF FAIL (clocks, electrical), flat timing fails, other own checks pass; exit 1. r12 stopped at the top's global route | open | run r10 (commit 6d00fe5), `runs/signoff.csv` recorded from it; run r12 |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, SDC by make | written to `build/handoff/` from the build tree of run r09 by the commands of `make handoff` (the views one corner a session, with slew-indexed checks); not rebuilt from run r10 | closed on the build tree | run r09 |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

Known weaknesses, besides the open rows above:

- The tile's timing views carry no derate and assume a sharp clock edge at the tile's clock pin. The top's layout flow
  adds 12 ps of setup margin at the tile clock pins, and the flat timing checks both, but sign-off's top timing reads
  the views as given.
- The balance drove eight tile clock pins through `HB1xp67` delay cells, at about 118 ps of slew at SS. Commit 49ec2fa
  gives each tile clock pin a buffer of its own, judged at global route only (run r11).
- Hold repair stalls on single endpoints after the tree and on the global routes (run r10: 24 minutes in one repair).
  Commit 49ec2fa adds a mend that puts one hold buffer ahead of each endpoint left under the margin. On the global
  routes each of its insertions reroutes the dirty nets, about 2.2 s a buffer on the top of run r12, whose first round
  took 70 minutes. Inserting on placement estimates crashed the router (run r12) and was reverted, so the top's global
  route needs a faster hold step before the next full run. SRAM write-data pins with less than 40 ps of setup slack
  get no mend buffer.
- Three of the `rtl` check's 24,332 compare points (`u_sampler.u_multiplier.digits[21..23]`) rest on random cycles.
- The top's mutants leave two control survivors (`smp_clock_gate`, `smp_serial_mul`) that change no output by reading
  of the RTL, which no tool has proved. The tile's score relies on the tile bench.
- DRC runs on the windows that the tool draws (448 of 2,240). A repair on the routed database is not part of the flow:
  its trial in run r09 did not diverge but was stopped in its second router iteration.
- The M9 straps are 3.6 um wide, which passes the deck but not the 2 um of the rule's text.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Interface specification, implementation plan, verification plan, design review, flow guides |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, generated cases with their generators, reset and scan simulations |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's floorplan, grid, scan and clock scripts, by level |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | Table generator and the project's own checks |
| `runs/` | Run table, run records and layout pictures |

## Building

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog, and Python 3.11 with pytest.

| Command | What it does |
|---|---|
| `make model-test` | Reference model tests |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make mutants`, `make coverage` | `signoff` mutants and coverage at both levels |
| `make tile-place`, `make top-place` | Flow of a level to detailed placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make top-ir` | Static IR drop of the placed top at the bumps |
| `make early` | `signoff --early` on the placed tile and the synthesized top |
| `make signoff` | Both levels from a clean checkout to GDS (Vt recovery included), `signoff` at each level, then the own checks: reset simulation, flat timing, scan shift, utilization and channels, Vt mix |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make ci` | Everything that continuous integration runs |

The test command of continuous integration is `make ci`, which `.ci/run` calls. Build results go to `build/`.
