# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The routed tile is in `runs/smp_tile_layout.png`, the placed top in `runs/smp_top_placed.png`.

The design is **not signed off**. The tile has been taken to GDS and brought to the Vt mix, and its full `signoff` run
(`signoff run signoff/smp_tile.toml --record`, on the tile build of run r06 and the RTL of commit cceccdf) gives
SIGNOFF PASS for `smp_tile`. The top was rebuilt in run r08 with the weight stream change (commit cceccdf) and routed
without a violation, brought to the Vt mix and streamed to GDS. Its first full `signoff` run (database r08a, before the
last Vt fix) gives SIGNOFF FAIL with 23 checks passed, among them DRC, LVS, routing, IR, power, gate simulation,
mutants and coverage. What still fails on the final database (r08c) is listed in `signoff/pending` and in the table
below: hold at FF by 0.75 ps on 3 input endpoints, 2 to 4 pins over the 320 ps slew limit, 49 clock pins over 60 ps
of slew at TT, the tiles' scan inputs that the flow stitches (`equiv`, `rtl`), and the `rtl` proof of 1,070 registers,
not yet investigated. Setup passes at sign-off, but the flat timing of the whole hierarchy misses setup by 35.8 ps on
the configuration broadcast into the tiles. Both levels' runs were made on the build tree, not by `make signoff` from a clean checkout, which
has not been run through.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs pass, 7 s | closed | `make bench`, commit cb02f79 |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff coverage, commit ea3c37e |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | `make coverage`, commit 192a7cf |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | closed | signoff mutants, commit ea3c37e |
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
| Static IR drop, top share | 1.6% per rail | VDD 0.587%, VSS 0.577% at the bumps, each tile at the power of its own run (estimate: the SRAM has a typical view only) | closed (top) | signoff ir, run r08 (r08a) |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +16.5 ps (SS) after Vt recovery (+40.6 ps before), hold +9.6 ps (FF) | closed (tile) | signoff, run r06 |
| Tile clock | slew at most 60 ps at TT, port registers within 55 ps | 28.3 ps, 16.5 ps | closed (tile) | signoff, run r02 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | pass (SIGNOFF PASS) | closed (tile) | signoff, run r06 |
| Tile static IR drop | 0.4% | 0.21% | closed (tile) | signoff, run r02 |
| Top clock tree | groups balanced, hold repairable | groups within 18.4 ps at SS and 17.7 ps at FF (r07: 29 and 42 ps), 283 delay cells; setup -1.7 ps, hold repair meets every endpoint with 7,989 buffers | closed at CTS | run r08, commit f8c081c |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow, detailed route 0 violations (21 iterations); signoff routing, DRC (448 of 2,240 windows, drawn by the tool) and LVS (metal traced to the cells' pins) pass | closed | signoff, run r08 (r08a) |
| Top setup and hold, routed, every mode and corner | no negative slack | setup met in every mode and corner; hold -0.75 ps at FF on 3 input endpoints (`req_data` to the request skid register) | setup closed, hold open (pending) | signoff timing, run r08 (r08c, commit aa34f7a) |
| Top slew, capacitance, port buffers | signoff electrical | 4 pins over 320 ps at SS (worst 344 ps), 2 at TT and FF; capacitance and port buffers pass | open (pending) | signoff timing, run r08 (r08c) |
| Top full signoff | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed on r08a; open: equiv and rtl at the tiles' stitched scan inputs, rtl at 1,070 registers (not investigated), hold, slew, clock slew | open (pending) | `signoff run --record`, run r08 |
| Top clock slew and port skew | at most 60 ps at TT, port registers within 55 ps | 49 of 6,922 pins over, worst 96.6 ps (r07: 227, 201 ps); port registers within 33.4 ps | slew open (pending), port skew closed | signoff clocks, run r08 |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.6% SLVT, 84.0% RVT (from 24.8% and 65.9%); TT leakage 0.0791 to 0.0112 mW; setup +16.5 ps after | closed (tile) | run r06 |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 1.05% SLVT, 90.27% RVT (from 12.3% and 69.7%), 1.3074 mW leakage at TT | closed (top) | `make vt-final`, run r08 (r08c) |
| Scan shift through every chain | every chain | tile: 8 chains pass on the final netlist; top with the tiles' final netlists: 8 chains pass, 70,698 flops | closed on the build tree | `make scan-final`, run r08 (r08c) |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 54 of 54 items pass on the final top, 28 of 28 on the final tile | closed on the build tree | `make check-final`, run r08 (r08c) |
| Flat timing of the hierarchy | no negative slack | func SS setup -35.8 ps (86 endpoints, the configuration broadcast from `u_seq` into the tiles' `cfg_data_q` registers); func FF hold +4.6 ps; shift passes at SS and FF | open | `scripts/flat_timing.py`, run r08 (r08c) |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | `scripts/reset_sim.py` |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, SDC by make | written to `build/handoff/` from the build tree (the top's Liberty one corner a session, mean clock arrival 531.6 ps at FF); not yet from a clean checkout | closed on the build tree | `make handoff`, run r08 (r08c) |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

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
