# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level of run r22: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The picture is drawn by `scripts/layout_png.py` from r22's final top. The routed tile is in
`runs/smp_tile_layout.png`, the placed top of an earlier run in `runs/smp_top_placed.png`.

**Release 1.1 is signed off by run r22** (`runs/r22_make_signoff.rst`): `make signoff` in a fresh clone with an empty
`build/` folder gave SIGNOFF PASS with `--release` at both levels (`smp_tile` 28 checks, `smp_top` 30 checks) and
passed every own check (exit 0): top setup +16.54 ps at SS, hold +11.91 ps at FF, flat timing func SS setup +10.1 ps.
The run took two sittings, since it is longer than one allows: commits dfba793 and e79b906 up to the top's global
route, then commit 64a95c0 from the top's detailed route on. The commits between change only the tile-views rule and
the Vt stage's setup margin, which no stage built in the first sitting reads. `make handoff` on its tree (commit
921f4d3, exit 0) wrote the hand-off views of both levels from the databases and GDS that sign-off read. See the
section Release 1.1. Since then the top's sign-off configuration runs the bench once more as an extra bench, with the
run `bitmap_clear`, and `make ci` runs the fault runs (commit 3de4f4d); RTL, constraints and flow are unchanged, and
run r22's sign-off ran without that run.

The design repairs three faults of release 1.0 (commit 2db043f):

- The tile drops a closed group that is not yet in the lists when `list_clear` comes in the cycle after `beat_last`,
  which the tile's rules allow (`tile_clear_late` fails on the RTL before the repair).
- The top's timing views are written without a driving cell, so their setup and hold checks are tables over the input
  slew, and `make handoff` fails where a setup table does not vary with it.
- The tile's `scan_in` pins lie at the east end of its edge and `scan_out` at the west end, so each hop of the top's
  chains into the next column meets facing pins.

The tile's outline is held at its frozen 77.0 x 92.88 um, since synthesis moves the tile's area by a few percent with
any RTL edit. The closure of the top: shift mode times `scan_en` at both levels, the M8 and M9 supply shapes are at
most 2 um wide, each SRAM pair has a clock leaf of its own that is tuned by Vt on the routed wires, bare scan hops
across clock leaves get a buffer after the tree, and the last hold fixes are a buffer ECO on the routed top in two
rounds, with no clock cell moved for hold. The run table is `runs/runs.rst`.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs of the design bench pass, 7 s (`make bench`, commit cb02f79); the top's extra run `bitmap_clear` (V = 32,704, 35,296 cycles, 5.4 s) passes, and fails on a clear that ends one word early (`make fault-runs`, commit 3de4f4d); the tile bench's 5 runs pass, among them `tile_clear_late`, which fails on the RTL before the `list_clear` repair, and `tile_reset_late` (signoff `coverage`, commit 2db043f) | closed | `make bench`; `make fault-runs` and signoff mutants, commit 3de4f4d; signoff coverage, commit 2db043f |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff, run r22 |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | signoff, run r22 |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20; the two control survivors (104 and 107 of this draw) are proved equivalent at their readers, each proof failing on a control mutant (proofs `gate_reset` and `result_load`, 6 of 6 as expected, `doc/verification.rst`) | closed | signoff and the mutant proofs of `make signoff`, run r22 |
| Mutants, tile | 26 of 30, 14 of 20 control | 26 of 30 (86.7%) and 17 of 20 (85.0%) by the design bench alone, which binds at a release (run r22), since the last row pair of `scales` catches the leading-zero and two's complement faults of the sum's rounding; 27 of 30 and 17 of 20 with the tile bench (commit 2db043f). The draw on the first form of the `list_clear` repair (commit 0950c05) left a `stage_last` without reset alive (16 of 20); `tile_reset_late` catches it | closed | signoff, run r22; `signoff run --only mutants` on the RTL and tests of commit 2db043f |
| Throughput overhead (`group_cycles - H/2`) | at most 1 | 1 (129 cycles at H = 256) | closed | bench workload, commit cb02f79 |
| Latency, last beat to second token | at most 360 cycles | 197 (worst run) | closed | bench, commit cb02f79 |
| Tile cells (plan 28,000) | `LIST_DEPTH` 8 to 24, nearest 28,000 | 30,804 at K = 8 after synthesis (30,333 before the `list_clear` repair) | set | signoff, run r22; runs r01, r03 |
| Top cells without tiles (plan 16,000) | 32,000 in the limits | 31,334 | over plan | run r03 |
| Tile setup slack at placement, SS | at least -56 ps | +17.6 ps | closed | run r03 |
| Top setup slack at placement, SS | at least -56 ps | +45.8 ps (+27.4 ps on the grid of run r04) | closed | runs r03, r04 |
| Tile utilization | 62% | 62.96% of synthesized cells in the frozen outline (4,271.9 um2 in a 74.79 x 90.72 um core; release 1.0: 61.99%, outline from the area); 66.45% placed with taps, buffers and scan | closed | run r22 (tile byte-identical to r20's) |
| Tile channels | at most 12 um | 9.976 to 10.024 um | closed | run r03 |
| Die outline | about 2.2:1 | 695.974 x 319.410 um (2.18:1) | closed | run r03 |
| Outline goals (`die_area_um2`) | tile at most 7,152 um2, top at most 222,302 um2 | tile 7,151.8 um2 in the frozen outline (run r20b without it: 7,276.5 um2, fail); top 222,301 um2; signoff `goals` passes at `--release` at both levels | closed | signoff, run r22 |
| Scan enable timed at sign-off | shift mode, 10 ns, with its port budget | `scan_en` free in both `shift.sdc`, and signoff's timing passes in shift mode at both levels. Scan-enable slack: tile setup +2,170.8 ps at SS, hold +21.3 ps at FF; top +2,193.4 ps (at `u_tile_7/scan_en`) and +37.9 ps through the tiles' views; flat +2,121.8 ps and +39.8 ps | closed | run r22: sign-off and the plain-SDC check of `make handoff` (level), flat timing own check |
| M8 and M9 supply shapes | at most 2 um (the kit's M9.W.5 and M8's maximum width) | 112 shapes on M8 and 112 on M9, widest 2.000 um on the final top; `check_placed.py` fails on r15's grid (3.600 um) | closed | own check, run r22 |
| Top hold at FF without a clock-cell move | about +10 ps, fixed on the data side | +11.91 ps in sign-off, at `u_sampler/g_bank[0].u_candidate_bank/stage[7][11]` SI from `u_wgt_in/g_west[5].column_data[96]`, with 105 ECO buffers in two rounds and no clock cell moved for hold (release 1.0, one round: +7.07 ps). Round 1 put 102 buffers ahead of 85 endpoints, round 2 three; each round's full route moves every net, and the worst hold was +7.3 ps in the flow after the ECO and +11.9 ps after the Vt stage | closed | signoff, run r22 |
| SRAM clock pins after routing | each pair on a leaf of its own, at the register mean | pair leaves between the pins; pair means against the register mean before the Vt tuning -4.1 to +28.4 ps at SS and -15.1 to +4.8 ps at FF, after it -4.1 to +9.8 ps and -13.2 to -0.1 ps. The tuning's own window is 10 ps; two pairs end outside it at FF, `clkleaf_sram_1` at -12.2 ps and `clkleaf_sram_4` at -13.2 ps, since each slower step that the tuning tried for them left the pair 13.9 to 18.4 ps out and was taken back | closed (in place and reported; two pairs outside the tuning's 10 ps window at FF, for the reason given) | flow, run r22 |
| Static IR drop, top share | 1.6% per rail | VDD 0.503%, VSS 0.609% at the bumps on the 2 um straps, each tile at the power of its own run (estimate: the SRAM has a typical view only) | closed | signoff ir, run r22 |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +15.8 ps (SS) after Vt recovery, hold +9.0 ps (FF) (release 1.0: +16.0 ps, +10.0 ps) | closed | signoff, run r22 |
| Tile clock | slew at most 60 ps at TT, port registers within 55.5 ps | 38.7 ps, 0 of 3,994 pins over; port registers 16.4 ps at SS, 14.5 ps at TT, 13.4 ps at FF | closed | signoff, run r22 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | SIGNOFF PASS with `--release`, 28 checks; 7.344 mW at TT (estimate) | closed | signoff, run r22 |
| Tile static IR drop | 0.4% | `VDD` 0.230%, `VSS` 0.249% (estimate) | closed | signoff, run r22 |
| Top clock tree | groups balanced, hold repairable | groups within 21.5 ps at SS and 28.7 ps at FF, 348 delay cells, 656 leaf buffers moved to their registers and 47 added; trunk in the row band, whose global-route estimate put the register mean 22 ps after the tree's (r12: 153 ps); setup -21.6 ps, hold +6.8 ps before 1,327 mend buffers | closed | run r14 (commit 78860ea); r15's tree is byte-identical |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow, setup +0.8 ps and hold +15.1 ps after its repair; detailed route 0 violations after 28 passes (81 minutes beside the tile's sign-off); each hold ECO round routes the top again from every net's guides, 0 violations after 23 passes in round 1; signoff routing, DRC (448 of 2,240 windows, drawn by the tool), LVS (metal traced to the cells' pins) and equivalence pass | closed | flow and signoff, run r22 |
| Top setup and hold, routed, every mode and corner | no negative slack | setup +16.54 ps at SS, hold +11.91 ps at FF, in both modes at every corner, through the tile's views | closed | signoff, run r22 |
| Top slew, capacitance, port buffers | signoff electrical | 0 pins over; worst slew 306.1 ps at SS (limit 320), worst capacitance 14.09 fF at FF | closed | signoff, run r22 |
| Top full signoff | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 checks, 181.39 mW at TT (estimate: the SRAM has a typical view only) | closed | signoff, run r22 |
| Top clock slew | at most 60 ps at TT | 28.3 ps, 0 of 6,869 pins over | closed | signoff, run r22 |
| Top port skew | port registers within 55.5 ps of the mean at every corner | 28.9 ps at SS, 26.1 ps at TT, 25.0 ps at FF | closed | signoff, run r22 |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.62% SLVT, 84.19% RVT of 32,456 cells, 0.0114 mW leakage at TT (release 1.0: 0.60%, 83.61%, 0.0113 mW) | closed | own check, run r22 |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 1.07% SLVT, 88.88% RVT of 53,133 cells (from 13.0% and 69.3%), 1.3099 mW leakage at TT with the SRAMs (estimate) | closed | own check, run r22 |
| Scan shift through every chain | every chain | tile: 8 chains, 3,994 flops (scan inputs at the east end); top with the tiles' final netlists: 8 chains, 70,645 flops | closed | own check, run r22 |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 56 of 56 items pass on the final top, 28 of 28 on the final tile | closed | own check, run r22 |
| Flat timing of the hierarchy | no negative slack | func SS setup +10.1 ps, func FF hold +9.0 ps, shift SS setup +2,121.8 ps, shift FF hold +9.0 ps. The worst setup is sign-off's worst path, 6.4 ps worse, since the flat run counts the input budgets from a tile register (see the known weaknesses) | closed | own check, run r22 |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | own check, run r22 |
| `make signoff` from a clean checkout | every level and own check passes, with `--release` | SIGNOFF PASS with `--release` at both levels (28 and 30 checks), every own check passes, exit 0; a fresh clone of dfba793 built to the top's global route, then taken up at commit 64a95c0 (the commits between change only the tile-views rule and the Vt fix margin, which no stage built before had read) | closed | run r22 |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, plain SDC, Vt-mix report by make; setup and hold tables over the input slew | `make handoff` on run r22's tree at commit 921f4d3 (exit 0): GDS and final databases as sign-off read them, LEF, Liberty of both levels one corner a session, netlist, SPEF, plain SDC equal to sign-off to 0.000 ps in 8 of 8 cases, Vt-mix reports. The top's views vary with the input slew in 2,202 of 2,202 setup tables at each corner (`req_data[0]` rising setup -653.77 ps at 10 ps and -600.62 ps at 320 ps at SS), the tile's in 314 of 314; with release 1.0's SDC, views of r20's placed top varied in 0 of 2,202, and `scripts/check_view_slew.py` fails on them | closed | run r22; run r20 (placed top) |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

Known weaknesses, besides the open rows above:

- The tile's timing views carry no derate and assume a sharp clock edge at the tile's clock pin. The top's layout flow
  adds 12 ps of setup margin at the tile clock pins, and the flat timing checks both, but sign-off's top timing reads
  the views as given.
- Hold repair stalled on single endpoints after the tree (run r10: 24 minutes in one repair), and a mend puts one hold
  buffer ahead of each endpoint left under the margin. In run r17 the global route's hold repair added 1,828 buffers
  (r15: 644).
- The hold ECO on the routed top routes the whole top again from every net's guides in each round (commit dfba793).
  Keeping the wires of the nets that a round had not cut, run r20's ECO route stopped with DRT-1231 on a pin that no
  new buffer touched, and with only the changed nets' guides the router stalled at about 580 violations (trial r16).
  Each full route takes about as long as the top's first detailed route (run r21: 71 and 65 minutes beside another
  run, 0 violations after 23 passes each), and moves every net, so hold moves on endpoints off the round's list: in
  runs r21 and r22 the second round, for 3 buffers, took the worst hold from +10.3 to +7.3 ps in the flow. The flow
  stops after two rounds; the Vt stage then took the worst hold to +11.9 ps (sign-off +11.9 ps at FF).
- ORFS's `finish` target merges a level's GDS again at each call, since its rule lists the phony `check-klayout`, so
  `make signoff` merges both GDS again before its sign-off, also where it goes on from a stopped run. `make handoff`
  takes the top's final database and GDS as they stand where the GDS is newer than the database, and copies the GDS
  that sign-off read.
- The flat timing's worst setup (+10.1 ps in run r22) is sign-off's worst path, from `wgt_data[968]` to
  `u_wgt_in/g_west[7].column_data[72]`, read 6.4 ps worse than sign-off's +16.54 ps. The whole gap is the input
  budget's reference pin: the SDC counts the budgets from the register nearest the mean clock arrival, with the tiles
  and SRAMs left out, which sign-off finds at `u_req_parse/g_row[1].scale_value[18]` (late arrival 976.7 ps at SS). In
  the flat run the tiles are cells, so the mean counts their registers too and the reference is
  `u_tile_7/u_post/bank_sum[166]` at 983.1 ps; data path and capture clock are equal to 0.1 ps. The flat check
  is the stricter of the two; with the Vt stage's setup margin of 22 ps both pass.
- On the routed top of r16 and r17 the worst hold at FF before the ECO was an SRAM write-data input (-12.9 ps, -7.2 ps
  after the SRAM clock tuning), launched from a gated register that the tree clocks 54 ps before the mean, and the worst
  setup an SRAM write enable (-36.9 ps, -25.3 ps after the tuning), which the Vt stage has to mend.
- The scan-hop buffers add 4,057 cells to the top, one on every bare hop across two clock leaves, whether or not the
  hop would miss hold.
- Three of the `rtl` check's 24,332 compare points (`u_sampler.u_multiplier.digits[21..23]`) rest on random cycles.
- The mutant proofs compare the multiplier's outputs only while valid, and the serial multiplier's result only while
  done or settled, so that the readers respect those qualifiers is argued from the RTL. The read check (proof `reads`)
  holds `scan_en` low and starts from reset, and its link to the multiplier proof is reasoning, not a tool run. A
  candidate list that keeps its valid bits through a reset, and a record of closed groups that a short reset leaves
  set, are caught by the tile bench alone, which does not count at a release; the design bench alone meets the tile's
  mutant bars.
- Synthesis moves a module's cell count by a few percent with any edit of the RTL elsewhere, since ABC's result
  follows the order of the design's names: the `list_clear` repair took the unchanged `smp_dot` from 1,690 to 1,762
  cells a copy, and the same repair written as a ternary to 1,751. The tile's outline is therefore frozen in the flow,
  and its synthesized cells fill 62.96% of the core, 0.04 points inside the target's 1% tolerance, so the next RTL
  edit can leave it.
- On the tile of runs r20 and r22 (byte-identical) the scan outputs lie at x = 5.3 to 7.4 um, partly beyond the 0 to 6
  um that `pins.tcl` asks for, and `clk` lies one M5 track from `beat_data[42]`; in run r20b the router took 24 passes
  to clear one M5 spacing violation between `clk` and `cfg_data[11]`.
- DRC runs on the windows that the tool draws (448 of 2,240).
- No bench run reads bitmap banks 1 to 3 (IDs from 32,768 up), since that needs V above 32,768 and about 33,000
  weight beats more; a clear drives them with the same address and enables as bank 0, whose 256 words
  `bitmap_clear` reads.
- The deck implements the kit's 2 um limit on M9 as two sizings of -1 um, so it flags only M9 wider than 4 um; the
  project's `check_placed.py` holds M8 and M9 supply shapes to 2 um instead. pdngen drops an M9 strap closer than
  about 3 um to the next, so a bump column has 8 um of M9 (r15: 10.8 um).

## Release 1.1

Declared on run r22 (`runs/r22_make_signoff.rst`): the RTL, constraints, flow, limits and Makefile of commit 921f4d3,
plus changes to documents and comments alone. Run r22 built the flow of commit 64a95c0 in a fresh clone in two sittings
(the stages up to the top's global route at commits dfba793 and e79b906, which equal 64a95c0 in all that those stages
read); commits 6d01c45 and 921f4d3 change only the hand-off rules, under which `make handoff` ran.

- Sign-off: `smp_tile` 28 checks, setup +15.8 ps at SS, hold +9.0 ps at FF, 7.344 mW; `smp_top` 30 checks, setup
  +16.54 ps at SS, hold +11.91 ps at FF, 181.39 mW at TT, IR VDD 0.503% and VSS 0.609% (power and IR are estimates,
  since the SRAM has a typical view only). `runs/signoff.csv` holds the recorded figures.
- Own checks of the same make: flat timing, scan shift through every chain of both levels, the four-state reset
  simulation, `check_placed.py` on both final databases, the Vt mix of both levels and the formal mutant proofs.
- Hand-off: `make handoff` on r22's tree (exit 0) wrote the GDS and LEF, Liberty of each corner in a session of its
  own, netlist, SPEF, plain SDC per level, mode and corner, and the Vt-mix report of both levels into
  `build/handoff/`. Both GDS files are the ones that sign-off read (same SHA-256 as in sign-off's report). The plain SDC
  agreed with sign-off to 0.000 ps in 8 of 8 cases, and every setup table of both levels' views varies with the input
  slew. `runs/r22_vt_mix.rst` is the Vt-mix excerpt; the notes for chip integration are in `doc/integration.rst`.
  The first `make handoff` call wrote the views and was stopped by the end of a sitting in its plain-SDC check; the
  second call kept those views, which are newer than the final top, and wrote the rest in 14 minutes.
- Against release 1.0: the three repairs listed at the top, the top's hold at FF from +7.07 to +11.91 ps with a second
  ECO round, and setup from +11.4 to +16.54 ps with the Vt stage's margin of 22 ps.
- Open: the known weaknesses above.

## Release 1.0

Declared on run r18 (`runs/r18_release.rst`): the RTL, constraints, flow, limits and Makefile of commit 0ebc3a6, whose
`make signoff` from a clean clone with an empty `build/` folder gave SIGNOFF PASS with `--release` at both levels and
passed every own check (exit 0, 293.6 minutes), with the documents of commit 5f64bb2. Sign-off: `smp_tile` setup
+16.0 ps at SS, hold +10.0 ps at FF, 7.18 mW; `smp_top` setup +11.4 ps at SS, hold +7.07 ps at FF, 178.69 mW at TT
(estimate). `make handoff` on r18's tree agreed with sign-off in 8 of 8 cases; `runs/r17_vt_mix.rst` is its Vt-mix
excerpt. Release 1.0 has the three faults that release 1.1 repairs: a tile `list_clear` in the cycle after
`beat_last` leaves the closed group in the cleared lists (the top never clears so early), every setup table of the
top's views holds one value at all five input slews, so its views hold at a `BUFx4` drive only, and the tile's scan
pins face away from the top's chain order, which costs about 8 mm of scan wire in the spine.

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
| `make fault-runs` | The bench on copies of the RTL with one known faulty line each, whose named runs must fail, after a self-test |
| `make formal-mutants` | Equivalence proofs of the top's two surviving control mutants, each beside a control mutant that must fail |
| `make tile-place`, `make top-place` | Flow of a level to detailed placement (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make top-ir` | Static IR drop of the placed top at the bumps |
| `make early` | `signoff --early` on the placed tile and the synthesized top |
| `make signoff` | Both levels from a clean checkout to GDS (the routed top's ECO and Vt recovery included), at each level a `signoff --record` run of the checks that give the recorded figures, then `signoff --release`; the tile's sign-off runs beside the top's build and the own checks beside the top's sign-off (log in `build/signoff/own.log`): reset simulation, mutant proofs, flat timing, scan shift, utilization, channels and strap widths, Vt mix. Run again in the same build folder, it goes on from the stage where it stopped and runs both sign-offs again |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, plain SDC per mode and corner (checked against sign-off) and the Vt-mix report of both levels in `build/handoff/`; fails where a view's setup table does not change with the input slew |
| `make ci` | Everything that continuous integration runs |

The test command of continuous integration is `make ci`, which `.ci/run` calls. Build results go to `build/`.
