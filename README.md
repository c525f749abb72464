# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level of run r15: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The routed tile of run r15 is in `runs/smp_tile_layout.png`, the placed top in `runs/smp_top_placed.png`.

The design is **signed off**. Run r15, `make signoff` from a clean clone of commit 7e5b0dd with an empty `build/`
folder (`runs/r15_make_signoff.rst`), built both levels to GDS in 243 minutes at 8 threads and gave SIGNOFF PASS for
`smp_tile` (26 checks) and for `smp_top` (29 checks), and every own check passed: flat timing of the whole hierarchy,
scan shift through every chain of both levels, the four-state reset simulation, utilization, channels and pins, and the
Vt mix. `runs/signoff.csv` was recorded by that run. Its figures equal those of trial r14b, which had continued r12's
build tree: the tile's databases are byte-identical to run r12's, and the top's up to its clock tree to run r14's.

The margins are thin in places: hold +0.5 ps at FF on one scan hop, data slew 312.9 ps against 320 ps, and DRC ran on
the 448 windows of 2,240 that the tool draws. Power and IR drop rest on the SRAM's typical-only view and are estimates.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs pass, 7 s | closed | `make bench`, commit cb02f79 |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff, run r15 (commit 7e5b0dd) |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | signoff, run r15 (commit 7e5b0dd) |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 (the two control survivors and their reasons in `doc/verification.rst`) | closed | `signoff run --only mutants` on the tests of commit 33a91f6 |
| Mutants, tile | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 with the tile bench; 26 of 30 (86.7%) and 17 of 20 (85.0%) by the design bench alone, which binds at a release, since the last row pair of `scales` catches the leading-zero and two's complement faults of the sum's rounding | closed | `signoff run --only mutants` on the tests of commit 363ccda |
| Throughput overhead (`group_cycles - H/2`) | at most 1 | 1 (129 cycles at H = 256) | closed | bench workload, commit cb02f79 |
| Latency, last beat to second token | at most 360 cycles | 197 (worst run) | closed | bench, commit cb02f79 |
| Tile cells (plan 28,000) | `LIST_DEPTH` 8 to 24, nearest 28,000 | 30,333 at K = 8 | set | runs r01, r03 |
| Top cells without tiles (plan 16,000) | 32,000 in the limits | 31,334 | over plan | run r03 |
| Tile setup slack at placement, SS | at least -56 ps | +17.6 ps | closed | run r03 |
| Top setup slack at placement, SS | at least -56 ps | +45.8 ps (+27.4 ps on the grid of run r04) | closed | runs r03, r04 |
| Tile utilization | 62% | 61.9% (outline from area) | closed | run r03 |
| Tile channels | at most 12 um | 9.976 to 10.024 um | closed | run r03 |
| Die outline | about 2.2:1 | 695.974 x 319.410 um (2.18:1) | closed | run r03 |
| Static IR drop, top share | 1.6% per rail | VDD 0.627%, VSS 1.029% at the bumps, each tile at the power of its own run (estimate: the SRAM has a typical view only) | closed | signoff ir, run r15 (commit 7e5b0dd) |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +16.0 ps (SS) after Vt recovery, hold +10.0 ps (FF) | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Tile clock | slew at most 60 ps at TT, port registers within 55 ps | 28.3 ps, 16.5 ps | closed (tile) | signoff, run r02 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | SIGNOFF PASS, 26 checks | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Tile static IR drop | 0.4% | 0.21% | closed (tile) | signoff, run r02 |
| Top clock tree | groups balanced, hold repairable | groups within 21.5 ps at SS and 28.7 ps at FF, 348 delay cells, 656 leaf buffers moved to their registers and 47 added; trunk in the row band, whose global-route estimate put the register mean 22 ps after the tree's (r12: 153 ps); setup -21.6 ps, hold +6.8 ps before 1,327 mend buffers | closed | run r14 (commit 78860ea); r15's tree is byte-identical |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow in 35 minutes with its repair, detailed route 0 violations in 62 minutes; signoff routing, DRC (448 of 2,240 windows, drawn by the tool), LVS (metal traced to the cells' pins) and equivalence pass | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Top setup and hold, routed, every mode and corner | no negative slack | setup +12.0 ps at SS, hold +0.5 ps at FF (a scan hop), in both modes at every corner | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Top slew, capacitance, port buffers | signoff electrical | 0 pins over; worst slew 312.9 ps at SS (limit 320; r10: 385.4 ps), worst capacitance 12.3 fF | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Top full signoff | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 178.55 mW at TT (estimate: the SRAM has a typical view only) | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Top clock slew | at most 60 ps at TT | 26.4 ps, 0 of 6,869 pins over (r10: 9 over, 76.9 ps) | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Top port skew | port registers within 55.5 ps of the mean at every corner | 37.8 ps at SS (`u_wgt_in/act_load`), 34.3 ps at TT, 31.4 ps at FF (r10: 79.7 ps) | closed | `make signoff`, run r15 (commit 7e5b0dd) |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.60% SLVT, 83.61% RVT, 0.0113 mW leakage at TT | closed | own check, run r15 (commit 7e5b0dd) |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 0.90% SLVT, 89.30% RVT (from 13.4% and 68.5%), 1.3082 mW leakage at TT | closed | own check, run r15 (commit 7e5b0dd) |
| Scan shift through every chain | every chain | tile: 8 chains, 3,994 flops, on the final netlist; top with the tiles' final netlists: 8 chains, 70,645 flops | closed | own check, run r15 (commit 7e5b0dd) |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 54 of 54 items pass on the final top, 28 of 28 on the final tile | closed | own check, run r15 (commit 7e5b0dd) |
| Flat timing of the hierarchy | no negative slack | func SS setup +6.3 ps, func FF hold +0.5 ps, shift +23.8 ps and +4.7 ps of hold, 149,497 endpoints | closed | own check, run r15 (commit 7e5b0dd) |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | own check, run r15 (commit 7e5b0dd) |
| `make signoff` from a clean checkout | every level and own check passes | SIGNOFF PASS at both levels, every own check passes, exit 0, 243 minutes (r10 at 6d00fe5: top SIGNOFF FAIL) | closed | run r15 (commit 7e5b0dd), `runs/signoff.csv` recorded from it |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, SDC by make | written to `build/handoff/` by `make handoff` (commit 22c7ed7) from run r15's tree: the views one corner a session, with slew-indexed checks; the top's mean clock arrival in its views 871.8, 670.8 and 554.5 ps at SS, TT and FF, as in sign-off | closed on the build tree | run r15 |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

Known weaknesses, besides the open rows above:

- The tile's timing views carry no derate and assume a sharp clock edge at the tile's clock pin. The top's layout flow
  adds 12 ps of setup margin at the tile clock pins, and the flat timing checks both, but sign-off's top timing reads
  the views as given.
- The balance drove eight tile clock pins through `HB1xp67` delay cells, at about 118 ps of slew at SS. Commit 49ec2fa
  gives each tile clock pin a buffer of its own; in run r14 the flat reference arrival lay 5.3 ps after sign-off's.
- Hold repair stalled on single endpoints after the tree (run r10: 24 minutes in one repair), and a mend puts one hold
  buffer ahead of each endpoint left under the margin. On the global routes each mend insertion reroutes its nets
  (about 2.2 s a buffer), so there the flow's repair goes first and the mend takes what is left in at most two rounds;
  in run r14 the repair left nothing. Its hold repair at global route still took 20 of the step's 38 minutes.
- The top's hold at FF is +0.5 ps in sign-off and in flat timing, on a scan hop with no cell between its registers,
  which the Vt stage mended by one clock leaf buffer's Vt. The routed database has no hold buffer ECO.
- The SRAM clock pins hang on leaf-buffer feed nets over up to 120 um of wire, and on the global routes they came 15 to
  35 ps after the register mean at FF (0 to 12 ps by the tree's estimate), which the hold repair at global route pays for.
- Three of the `rtl` check's 24,332 compare points (`u_sampler.u_multiplier.digits[21..23]`) rest on random cycles.
- The top's mutants leave two control survivors (`smp_clock_gate`, `smp_serial_mul`) that change no output by reading
  of the RTL, which no tool has proved. A candidate list that keeps its valid bits through a reset is caught by the
  tile bench alone, since every START clears the lists before the top reads them.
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
