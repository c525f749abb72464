# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The routed tile is in `runs/smp_tile_layout.png`, the placed top in `runs/smp_top_placed.png`.

The design is **not signed off**. The tile's layout dates from run r06. Its timing views were written again in run r09,
now with checks indexed by input slew, and its full `signoff` run on them (`signoff run signoff/smp_tile.toml`, commit
b6f8c58) gives SIGNOFF PASS for `smp_tile`. The top was rebuilt in run r09 from synthesis, with fixes for what run r08
left open. It routed without a violation and was brought to the Vt mix and streamed to GDS. Its full `signoff` run on
that database (`signoff run signoff/smp_top.toml --record`, commit cc389ad) passes setup and hold in every mode and
corner, slew, `rtl`, `equiv`, DRC, LVS, routing, IR and gate simulation. What fails is clock-pin slew at TT (176 pins
over 60 ps, the worst 168.7 ps; open in `signoff/pending`), and the three checks whose pending rows that run found
stale (hold, slew and `rtl`, since removed). The project's flat timing of the whole hierarchy misses setup at SS by
16.0 ps on 32 input paths. Both levels were built on the build tree. `make signoff` from a clean checkout has not been
run through: one was started for this run's work and stopped in the tile's route, to free the machine for the fixes.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs pass, 7 s | closed | `make bench`, commit cb02f79 |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff, run r09 (commit cc389ad) |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | `make coverage`, commit 192a7cf |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (survivors listed in the run record) | closed | signoff mutants, commit b6f8c58 |
| Mutants, tile | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (with the tile bench; 73.3% of all by the design bench alone, which binds at a release) | closed for sign-off, open for release | signoff, run r06 |
| Throughput overhead (`group_cycles - H/2`) | at most 1 | 1 (129 cycles at H = 256) | closed | bench workload, commit cb02f79 |
| Latency, last beat to second token | at most 360 cycles | 197 (worst run) | closed | bench, commit cb02f79 |
| Tile cells (plan 28,000) | `LIST_DEPTH` 8 to 24, nearest 28,000 | 30,333 at K = 8 | set | runs r01, r03 |
| Top cells without tiles (plan 16,000) | 32,000 in the limits | 31,334 | over plan | run r03 |
| Tile setup slack at placement, SS | at least -56 ps | +17.6 ps | closed | run r03 |
| Top setup slack at placement, SS | at least -56 ps | +45.8 ps (+27.4 ps on the grid of run r04) | closed | runs r03, r04 |
| Tile utilization | 62% | 61.9% (outline from area) | closed | run r03 |
| Tile channels | at most 12 um | 9.976 to 10.024 um | closed | run r03 |
| Die outline | about 2.2:1 | 695.974 x 319.410 um (2.18:1) | closed | run r03 |
| Static IR drop, top share | 1.6% per rail | VDD 0.519%, VSS 0.758% at the bumps, each tile at the power of its own run (estimate: the SRAM has a typical view only) | closed (top) | signoff ir, run r09 |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +16.5 ps (SS) after Vt recovery (+40.6 ps before), hold +9.6 ps (FF) | closed (tile) | signoff, run r06 |
| Tile clock | slew at most 60 ps at TT, port registers within 55 ps | 28.3 ps, 16.5 ps | closed (tile) | signoff, run r02 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | pass (SIGNOFF PASS, 27 checks, with the slew-indexed views of run r09) | closed (tile) | signoff, run r09 (commit b6f8c58) |
| Tile static IR drop | 0.4% | 0.21% | closed (tile) | signoff, run r02 |
| Top clock tree | groups balanced, hold repairable | groups within 21.7 ps at SS and 37.1 ps at FF, 242 delay cells, 22 far leaf nets split; setup -5.3 ps, hold repair meets every endpoint with 8,161 buffers | closed at CTS | run r09, commit b6f8c58 |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow, detailed route 0 violations (26 iterations, 1,104,680 um); signoff routing, DRC (448 of 2,240 windows, drawn by the tool) and LVS (metal traced to the cells' pins) pass | closed | signoff, run r09 |
| Top setup and hold, routed, every mode and corner | no negative slack | setup +4.5 ps at SS (`tok_ready` to `u_tok_out`), hold +3.6 ps at FF, in both modes at every corner | closed | signoff timing, run r09 (commit cc389ad) |
| Top slew, capacitance, port buffers | signoff electrical | no pin over the limits (r08: 4 pins over 320 ps) | closed | signoff electrical, run r09 |
| Top full signoff | SIGNOFF PASS | SIGNOFF FAIL with 25 checks passed; failed: clock slew (pending) and three pending rows that had become stale (hold, slew, `rtl`: all their items pass, rows since removed) | open (pending) | `signoff run --record`, run r09 |
| Top clock slew and port skew | at most 60 ps at TT, port registers within 55.5 ps | 176 of 6,869 pins over, worst 168.7 ps (r08: 49, 96.6 ps): leaf buffers left far from their registers, fix committed (caf0318) but not yet routed; port registers within 47.9 ps | slew open (pending), port skew closed | signoff clocks, run r09 |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.6% SLVT, 84.0% RVT (from 24.8% and 65.9%); TT leakage 0.0791 to 0.0112 mW; setup +16.5 ps after | closed (tile) | run r06 |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 1.28% SLVT, 89.32% RVT (from 13.7% and 68.0%), 1.3088 mW leakage at TT | closed (top) | `make vt-final`, run r09 |
| Scan shift through every chain | every chain | tile: 8 chains pass on the final netlist; top with the tiles' final netlists: 8 chains pass, 70,645 flops | closed on the build tree | `make scan-final`, run r09 |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 54 of 54 items pass on the final top, 28 of 28 on the final tile | closed on the build tree | `make check-final`, run r09 |
| Flat timing of the hierarchy | no negative slack | func SS setup -16.0 ps on 32 input paths (`tok_ready`, `wgt_data`), whose budgets count from the mean clock arrival, which the flat session takes over the tiles' registers too (reference register in `u_tile_10` at 893 ps at SS, the top's own mean 821 ps); func FF hold +3.6 ps; shift passes at SS and FF (r08: -35.8 ps on the configuration broadcast) | open | `scripts/flat_timing.py`, run r09 |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | `scripts/reset_sim.py` |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, SDC by make | written to `build/handoff/` from the build tree of run r09 by the commands of `make handoff` (the views one corner a session, with slew-indexed checks) | closed on the build tree | run r09 |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

Known weaknesses, besides the open rows above:

- The tile's timing views carry no derate and assume a sharp clock edge at the tile's clock pin. The top's layout flow
  adds 12 ps of setup margin at the tile clock pins, and the flat timing checks both, but sign-off's top timing reads
  the views as given.
- The balance drives eight tile clock pins through `HB1xp67` delay cells, at about 118 ps of slew at SS.
- Three of the `rtl` check's 24,332 compare points (`u_sampler.u_multiplier.digits[21..23]`) rest on random cycles.
- The top's mutants leave three control survivors (`smp_clock_gate`, `smp_serial_mul`, `smp_cand_list`) that have no
  better test yet; the tile's score relies on the tile bench.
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
