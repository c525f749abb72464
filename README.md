# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The routed tile is in `runs/smp_tile_layout.png`, the placed top in `runs/smp_top_placed.png`.

The design is **not signed off**. The tile has been taken to GDS and brought to the Vt mix, and its full `signoff` run
(`signoff run signoff/smp_tile.toml --record` on the build of run r06) gives SIGNOFF PASS for `smp_tile`. That run was
made on a build tree, not by `make signoff` from a clean checkout. The top now has the clock tree of the plan and has
been routed without a violation, brought to the Vt mix and streamed to GDS (run r07), but it misses setup by 51.3 ps and
hold by 19.6 ps, and its full `signoff` run has not been made. `make signoff` has not been run through. After run r07
the weight stream's clock gates were changed to open on `wgt_ready` (commit cceccdf, reason and checks in
`doc/plan.rst`), so the next build of the top differs from the layout of r07. The table below says what is closed and
what is open.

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
| Static IR drop, top share | 1.6% per rail | VDD 1.34%, VSS 1.40% at an estimated 48 mW a tile | met at placement, sign-off open | run r04 |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +16.5 ps (SS) after Vt recovery (+40.6 ps before), hold +9.6 ps (FF) | closed (tile) | signoff, run r06 |
| Tile clock | slew at most 60 ps at TT, port registers within 55 ps | 28.3 ps, 16.5 ps | closed (tile) | signoff, run r02 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | pass (SIGNOFF PASS) | closed (tile) | signoff, run r06 |
| Tile static IR drop | 0.4% | 0.21% | closed (tile) | signoff, run r02 |
| Top clock tree | groups balanced, hold repairable | groups within 29 ps at SS and 42 ps at FF (r05: 16 and 77 ps), 296 delay cells; hold repair meets every endpoint | closed at CTS | run r07, commit 3b3e3d3 |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow, detailed route 0 violations, merged GDS written | closed in the flow, signoff DRC and LVS not run | run r07, commit 3b3e3d3 |
| Top setup and hold, routed, every mode and corner | no negative slack | setup -51.3 ps (func, SS, 21 endpoints, the worst five at SRAM write data pins), hold -19.6 ps (FF, 100 endpoints), -12.6 ps (SS, 2) | open | `signoff --only timing`, run r07 |
| Top slew, capacitance, port buffers | signoff electrical | 54 SRAM data pins over 320 ps at SS (worst 543 ps); `scan_out[*]` without a port buffer | open | `signoff --only timing`, run r07 |
| Top DRC, LVS, IR, equivalence, full signoff | signoff | not run | open | |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.6% SLVT, 84.0% RVT (from 24.8% and 65.9%); TT leakage 0.0791 to 0.0112 mW; setup +16.5 ps after | closed (tile) | run r06 |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 1.04% SLVT, 90.70% RVT (from 12.4% and 70.1%), 1.3066 mW leakage at TT | closed (top) | `make vt-final`, run r07 |
| Scan shift through every chain | every chain | tile: 8 chains pass on the final netlist (run r06); top with the tiles' final netlists: 8 chains pass, 70,698 flops | closed on the build tree | `scripts/scan_sim.py`, run r07 |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 54 of 54 items pass on the final top | closed on the build tree | run r07 |
| Flat timing of the hierarchy | no negative slack | not run on a routed top (script and selftest in place) | open | `make flat-timing` |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | `scripts/reset_sim.py` |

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
