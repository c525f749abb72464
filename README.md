# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level of run r15: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The routed tile of run r15 is in `runs/smp_tile_layout.png`, the placed top in `runs/smp_top_placed.png`.

Run r15, `make signoff` from a clean clone of commit 7e5b0dd with an empty `build/` folder
(`runs/r15_make_signoff.rst`), signed that commit off: SIGNOFF PASS for `smp_tile` (26 checks) and for `smp_top` (29
checks), and every own check passed, in 243 minutes at 8 threads. `runs/signoff.csv` holds that run's figures.

**The current commit is not signed off.** The commits since 7e5b0dd take the closure items at their cause and change the
top's flow: shift mode now times `scan_en` at both levels, the M9 straps are 2 um wide (the kit's limit) with a check
that holds them there, each SRAM pair has a clock leaf of its own that is tuned by Vt on the routed wires, bare scan
hops across clock leaves get a buffer after the tree, the last hold fixes are a buffer ECO on the routed top in place
of a clock cell's Vt, the two surviving control mutants are proved equivalent at their readers, and `make handoff`
writes plain SDC and a Vt-mix report. The locked limits now include the outline goals. Trial r16
(`runs/r16_closure_trial.rst`) ran these changes on a copy of r15's tree up to the routed top and its ECO; its figures
are the flow's own, not sign-off's. A clean `make signoff` with `--release` of this commit has not run yet, so release
1.0 is not declared.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs pass, 7 s | closed | `make bench`, commit cb02f79 |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff, run r15 (commit 7e5b0dd) |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | signoff, run r15 (commit 7e5b0dd) |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20; the two control survivors are proved equivalent at their readers, each proof failing on a control mutant (6 of 6 in 90 s, `doc/verification.rst`) | closed | `signoff run --only mutants` on the tests of commit 33a91f6; `make formal-mutants`, commit 07c74f3 |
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
| Outline goals (`die_area_um2`) | tile at most 7,152 um2, top at most 222,302 um2 | tile 7,151.8 um2 (signoff `goals` passes at `--release`); top 222,301.1 um2 by its outline, not yet through signoff | closed (tile), open (top) | tile: `signoff --release` on run r15's tile, run r16 |
| Scan enable timed at sign-off | shift mode, 10 ns, with its port budget | `scan_en` free in both `shift.sdc`; on r15's databases tile setup +2,252.3 ps, hold +28.8 ps, top setup +2,404.2 ps, hold +65.3 ps; signoff timing passes at both levels | closed on r15's databases | `signoff --only timing` and `check_plain_sdc.py`, run r16 |
| M8 and M9 supply shapes | at most 2 um (the kit's M9.W.5 and M8's maximum width) | 2.000 um on the new grid (56 M9 straps a rail); `check_placed.py` fails on r15's grid (3.600 um) | closed in the flow, open until the clean run | run r16 |
| Top hold at FF without a clock-cell move | about +10 ps, fixed on the data side | +7.1 ps by the flow after the Vt stage (setup +11.4 ps), with 189 ECO buffers ahead of 148 endpoints and no clock cell moved for hold (r15: +0.5 ps with one clock leaf buffer's Vt); three endpoints stay under the ECO's 12 ps margin, the worst an SRAM write-data input (`u_bitmap/u_sram_r1_b1`, from the gated register `u_bitmap/g_row[1].row_word[24]`) | open (2.9 ps short, not yet signed off) | flow, run r16 |
| SRAM clock pins after routing | each pair on a leaf of its own, at the register mean | pair leaves in the channel between the pins; routed before tuning -15.4 to +37.0 ps at SS, -16.7 to +6.1 ps at FF (r15: -13.5 to +19.1, -2.6 to +14.5); pair means after the Vt tuning within 12.4 ps at both corners | open (the window of 10 ps is missed by one pair) | flow, run r16 |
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
| `make signoff` from a clean checkout | every level and own check passes | SIGNOFF PASS at both levels, every own check passes, exit 0, 243 minutes (r10 at 6d00fe5: top SIGNOFF FAIL) | closed for commit 7e5b0dd; not run for the current commit, nor with `--release` | run r15 (commit 7e5b0dd), `runs/signoff.csv` recorded from it |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, plain SDC, Vt-mix report by make | written to `build/handoff/` by `make handoff` (commit 22c7ed7) from run r15's tree: the views one corner a session, with slew-indexed checks; the top's mean clock arrival in its views 871.8, 670.8 and 554.5 ps at SS, TT and FF, as in sign-off. The plain SDC of each level, mode and corner gave sign-off's worst setup and hold to 0.000 ps in 8 of 8 cases on r15's databases; Vt-mix report tile 0.0791 to 0.0113 mW, top's own cells 0.0798 to 0.0192 mW at TT | closed on r15's tree; open for the current commit | run r15; plain SDC and Vt report run r16 |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

Known weaknesses, besides the open rows above:

- The tile's timing views carry no derate and assume a sharp clock edge at the tile's clock pin. The top's layout flow
  adds 12 ps of setup margin at the tile clock pins, and the flat timing checks both, but sign-off's top timing reads
  the views as given.
- Hold repair stalled on single endpoints after the tree (run r10: 24 minutes in one repair), and a mend puts one hold
  buffer ahead of each endpoint left under the margin. In run r16 the global route's hold repair added 1,828 buffers
  (r15: 644).
- The hold ECO on the routed top needs a detailed route with every net's guides, which in trial r16 took about 45
  minutes for 189 buffers (with only the changed nets' guides the router stalled at about 580 violations). It left
  hold at +7.1 ps at FF with 3 endpoints under its 12 ps margin, in one round, and it runs ahead of the Vt stage, whose
  setup fixes can take some of that margin back.
- On r16's routed top the worst hold at FF before the ECO was an SRAM write-data input (-12.9 ps, -7.2 ps after the
  SRAM clock tuning), launched from a gated register that the tree clocks 54 ps before the mean, and the worst setup
  an SRAM write enable (-36.9 ps, -25.3 ps after the tuning), which the Vt stage has to mend.
- The scan-hop buffers add 4,057 cells to the top, one on every bare hop across two clock leaves, whether or not the
  hop would miss hold.
- Three of the `rtl` check's 24,332 compare points (`u_sampler.u_multiplier.digits[21..23]`) rest on random cycles.
- The mutant proofs compare the multiplier's outputs only while valid, and the serial multiplier's result only while
  done or settled, so that the readers respect those qualifiers is argued from the RTL. The read check of mutant 108
  holds `scan_en` low and starts from reset, and its link to the multiplier proof is reasoning, not a tool run. A
  candidate list that keeps its valid bits through a reset is caught by the tile bench alone, which does not count at
  a release; the design bench alone meets the tile's mutant bars.
- DRC runs on the windows that the tool draws (448 of 2,240).
- The deck implements the kit's 2 um limit on M9 as two sizings of -1 um, so it flags only M9 wider than 4 um; the
  project's `check_placed.py` holds M8 and M9 supply shapes to 2 um instead. pdngen drops an M9 strap closer than
  about 3 um to the next, so a bump column has 8 um of M9 (r15: 10.8 um).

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
| `make formal-mutants` | Equivalence proofs of the top's two surviving control mutants, each beside a control mutant that must fail |
| `make tile-place`, `make top-place` | Flow of a level to detailed placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make top-ir` | Static IR drop of the placed top at the bumps |
| `make early` | `signoff --early` on the placed tile and the synthesized top |
| `make signoff` | Both levels from a clean checkout to GDS (the routed top's ECO and Vt recovery included), at each level a `signoff --record` run of the checks that give the recorded figures, then `signoff --release`, then the own checks: reset simulation, mutant proofs, flat timing, scan shift, utilization, channels and strap widths, Vt mix |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, plain SDC per mode and corner (checked against sign-off) and the Vt-mix report of both levels in `build/handoff/` |
| `make ci` | Everything that continuous integration runs |

The test command of continuous integration is `make ci`, which `.ci/run` calls. Build results go to `build/`.
