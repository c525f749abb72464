# Ettlingen-SMP

Ettlingen-SMP is the sampling logits head of an LLM accelerator. For two batch rows at a time it computes the logits of
the whole vocabulary from a stream of FP8 weights, applies scales, repetition penalty and temperature, keeps the best
candidates and draws one token per row by Gumbel-max over the top-k and top-p set. It is built on ASAP7 as sixteen copies
of one hardened tile (`smp_tile`) around a top level (`smp_top`) with ten SRAMs, for 1.111 ns (900 MHz) at the SS corner.

![Routed top level of run r17: sixteen tiles around the spine with its ten SRAMs](runs/smp_top_layout.png)

The picture is drawn by `scripts/layout_png.py` from r17's final top, the layout of release 1.0. The routed tile of
run r20, the new layout below, is in `runs/smp_tile_layout.png`, the placed top of an earlier run in
`runs/smp_top_placed.png`.

**The current RTL, constraints and flow are not signed off.** Commit 2db043f repairs three faults of release 1.0 (with
the view check of commit ecc3784), and each needs a new layout of both levels:

- A `list_clear` at the tile's ports in the cycle after a group's `beat_last`, which the tile's rules allow, left that
  group's results in the cleared lists. The tile now drops the closed group (`tile_clear_late` fails on the old RTL).
- The top's SDC set a driving cell on every input also where the timing views are written, so each setup table of
  the top's views held one value at every input slew. The views now follow the slew, and `make handoff` fails
  where a setup table does not.
- The tile's scan pins faced away from the top's chain order. `scan_in` now lies at the east end of the tile's edge and
  `scan_out` at the west end, so each hop into the next column meets facing pins.

The tile's outline is now held at its frozen 77.0 x 92.88 um, since the repair moved the tile's synthesized area by
1.6% (ABC's result follows the order of the design's names) and the floorplan had derived the height from the area.

Run r20 (`runs/r20_make_signoff.rst`) is `make signoff` of commit 2db043f from a clean clone at 14 flow threads. It
signed the new tile off (SIGNOFF PASS with `--release`, 28 checks) and routed the new top with no overflow and no DRC
violation, and then failed in the detailed route of the top's hold ECO (DRT-1231, a flop's scan enable pin without an
access point in the router's third pass), before the Vt stage and the top's sign-off. No `make signoff` of commit 2db043f has passed, and `make handoff` has not run on it.
The top's figures in the table below are therefore still those of run r19 (commit 609fac3) and release 1.0, on the old
layout.

Run r19 (`runs/r19_make_signoff.rst`) is `make signoff` from a clean clone of commit 609fac3: SIGNOFF PASS for
`smp_tile` (28 checks) and `smp_top` (30 checks) with `--release`, every own check passed, exit 0 after 382.9 minutes.
Its top's worst hold at FF is +12.16 ps (release 1.0: +7.07 ps), setup +11.38 ps at SS. Run r18
(`runs/r18_release.rst`, commit 0ebc3a6) is the release run of release 1.0, byte-identical to run r17
(`runs/r17_closure_signoff.rst`). `runs/signoff.csv` holds r20's recorded figures for `smp_tile` and r19's for
`smp_top`.

The closure changes are in r17 to r20: shift mode times `scan_en` at both levels, the M8 and M9 supply shapes are at
most 2 um wide, each SRAM pair has a clock leaf of its own that is tuned by Vt on the routed wires, bare scan hops
across clock leaves get a buffer after the tree, and the last hold fixes are a buffer ECO on the routed top, with no
clock cell moved for hold.

**Release 1.0** is declared on run r18: the RTL, constraints, flow and limits of commit 0ebc3a6, with the documents of
the commit tagged `v1.0` (5f64bb2). See the section Release 1.0, which lists the three faults above as open in it.

RTL freeze is declared. The die outline is 695.974 x 319.410 um (2.18:1, 222,301.1 um2), derived in `doc/plan.rst`.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Testbench on RTL, both levels | every run passes | 12 of 12 runs of the design bench pass, 7 s (`make bench`, commit cb02f79); the tile bench's 5 runs pass, among them `tile_clear_late`, which fails on the RTL before the `list_clear` repair, and `tile_reset_late` (signoff `coverage`, commit 2db043f) | closed | `make bench`; signoff coverage, commit 2db043f |
| Coverage, top | 90% lines and branches | 99.4% lines, 99.2% branches | closed | signoff, run r15 (commit 7e5b0dd) |
| Coverage, tile | 90% lines and branches | 98.6% lines, 97.8% branches | closed | signoff coverage, commit 2db043f |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20; the two control survivors (104 and 107 of this draw) are proved equivalent at their readers, each proof failing on a control mutant (proofs `gate_reset` and `result_load`, 6 of 6 as expected, `doc/verification.rst`) | closed | `signoff run --only mutants` on the RTL and tests of commit 2db043f; `make formal-mutants` on commit c50685b |
| Mutants, tile | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 with the tile bench; 26 of 30 (86.7%) and 17 of 20 (85.0%) by the design bench alone, which binds at a release, since the last row pair of `scales` catches the leading-zero and two's complement faults of the sum's rounding. The draw on the first form of the `list_clear` repair (commit 0950c05) left a `stage_last` without reset alive (16 of 20); `tile_reset_late` catches it | closed | `signoff run --only mutants` on the RTL and tests of commit 2db043f |
| Throughput overhead (`group_cycles - H/2`) | at most 1 | 1 (129 cycles at H = 256) | closed | bench workload, commit cb02f79 |
| Latency, last beat to second token | at most 360 cycles | 197 (worst run) | closed | bench, commit cb02f79 |
| Tile cells (plan 28,000) | `LIST_DEPTH` 8 to 24, nearest 28,000 | 30,804 at K = 8 after synthesis (30,333 before the `list_clear` repair) | set | signoff, run r20 (commit 2db043f); runs r01, r03 |
| Top cells without tiles (plan 16,000) | 32,000 in the limits | 31,334 | over plan | run r03 |
| Tile setup slack at placement, SS | at least -56 ps | +17.6 ps | closed | run r03 |
| Top setup slack at placement, SS | at least -56 ps | +45.8 ps (+27.4 ps on the grid of run r04) | closed | runs r03, r04 |
| Tile utilization | 62% | 62.96% of synthesized cells in the frozen outline (4,271.9 um2 in a 74.79 x 90.72 um core; release 1.0: 61.99%, outline from the area); 66.45% placed with taps, buffers and scan | closed | run r20 (commit 2db043f) |
| Tile channels | at most 12 um | 9.976 to 10.024 um | closed | run r03 |
| Die outline | about 2.2:1 | 695.974 x 319.410 um (2.18:1) | closed | run r03 |
| Outline goals (`die_area_um2`) | tile at most 7,152 um2, top at most 222,302 um2 | tile 7,151.8 um2, signoff `goals` passes at `--release` (run r20, frozen outline; run r20b without it: 7,276.5 um2, fail); top 222,301 um2 (run r19, as r18 and r17) | closed (tile r20, top r19) | signoff, runs r20 and r19 |
| Scan enable timed at sign-off | shift mode, 10 ns, with its port budget | `scan_en` free in both `shift.sdc`, and signoff's timing passes in shift mode at both levels. Scan-enable slack: tile setup +2,252.3 ps at SS, hold +28.8 ps at FF (its database is byte-identical to r15's, on which they were measured); top +2,421.9 ps and +37.8 ps (sign-off's parasitics and shift SDC in OpenSTA); flat +2,360.4 ps and +36.5 ps | closed | runs r16 (tile), r17 (top, flat) |
| M8 and M9 supply shapes | at most 2 um (the kit's M9.W.5 and M8's maximum width) | 112 shapes on M8 and 112 on M9, widest 2.000 um on the final top (r19); `check_placed.py` fails on r15's grid (3.600 um) | closed | own check, run r19 |
| Top hold at FF without a clock-cell move | about +10 ps, fixed on the data side | +12.16 ps in sign-off (setup +11.38 ps), at `u_req_parse/seed[6]` from `u_req_parse/g_row[0].seed_value[6]`, with 192 ECO buffers in two rounds and no clock cell moved for hold (release 1.0, one round: +7.07 ps; r15: +0.5 ps with one clock leaf buffer's Vt). Round 1 put 189 buffers ahead of 148 endpoints; its own placement and detailed route took three endpoints that had been listed with 12 ps or more under the margin again (the write data `wd_in[24]` of `u_bitmap/u_sram_r1_b1` at +7.1 ps, from a gated register that the tree clocks 86 ps before the SRAM at FF), and round 2 put one buffer ahead of each of the three (flow: hold +12.2 ps after the ECO and after the Vt stage) | closed | signoff, run r19 (commit 609fac3) |
| SRAM clock pins after routing | each pair on a leaf of its own, at the register mean | pair leaves between the pins; pair means against the register mean before the Vt tuning -14.7 to +37.2 ps at SS and -16.3 to +6.2 ps at FF, after it -2.5 to +12.0 ps and -12.4 to -1.7 ps (r15, one SRAM each: -13.5 to +19.1, -2.6 to +14.5). The tuning's own window is 10 ps; one pair (`clkleaf_sram_4`) ends 12.0 ps after the mean at SS and 12.4 ps before it at FF. No Vt step of its clock cells fits both: from -0.7 and -16.3 ps, FF needs at least +6.3 ps and SS takes at most +10.7 ps, and the tuning's steps moved SS about three times as far as FF (+12.7 and +3.9 ps for its leaf buffer) | closed (in place and reported; one pair outside the tuning's 10 ps window, for the reason given) | flow, run r19 (as r18 and r17) |
| Static IR drop, top share | 1.6% per rail | VDD 0.532%, VSS 1.156% at the bumps on the 2 um straps, each tile at the power of its own run (estimate: the SRAM has a typical view only; r15 on 3.6 um straps: 0.627%, 1.029%) | closed | signoff ir, run r19 (as r18 and r17) |
| Tile setup and hold, routed, every mode and corner | no negative slack | setup +15.8 ps (SS) after Vt recovery, hold +9.0 ps (FF) (release 1.0: +16.0 ps, +10.0 ps) | closed | signoff, run r20 (commit 2db043f) |
| Tile clock | slew at most 60 ps at TT, port registers within 55 ps | 28.3 ps, 16.5 ps | closed (tile) | signoff, run r02 |
| Tile routing, DRC, LVS, equivalence, gate simulation, IR, mutants | signoff | SIGNOFF PASS with `--release`, 28 checks; IR `VDD` 0.230%, `VSS` 0.249%; 7.344 mW | closed | signoff, run r20 (commit 2db043f) |
| Tile static IR drop | 0.4% | 0.21% | closed (tile) | signoff, run r02 |
| Top clock tree | groups balanced, hold repairable | groups within 21.5 ps at SS and 28.7 ps at FF, 348 delay cells, 656 leaf buffers moved to their registers and 47 added; trunk in the row band, whose global-route estimate put the register mean 22 ps after the tree's (r12: 153 ps); setup -21.6 ps, hold +6.8 ps before 1,327 mend buffers | closed | run r14 (commit 78860ea); r15's tree is byte-identical |
| Top routing and GDS | no overflow, no DRC marker | global route 0 overflow in 38 minutes with its repair, detailed route 0 violations in 72 minutes, the hold ECO's detailed routes 0 violations after five passes (round 1) and three passes (round 2); signoff routing, DRC (448 of 2,240 windows, drawn by the tool), LVS (metal traced to the cells' pins) and equivalence pass | closed | signoff, run r19 (commit 609fac3) |
| Top setup and hold, routed, every mode and corner | no negative slack | setup +11.38 ps at SS, hold +12.16 ps at FF, in both modes at every corner (release 1.0: +11.39 ps, +7.07 ps; r15: +12.0 ps, +0.5 ps) | closed | signoff, run r19 (commit 609fac3) |
| Top slew, capacitance, port buffers | signoff electrical | 0 pins over; worst slew 298.7 ps at SS (limit 320; r15: 312.9 ps), worst capacitance 13.66 fF at FF | closed | signoff, run r19 (as r18 and r17) |
| Top full signoff | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 checks, 178.70 mW at TT (estimate: the SRAM has a typical view only) | closed | signoff, run r19 (commit 609fac3) |
| Top clock slew | at most 60 ps at TT | 29.3 ps, 0 of 6,869 pins over (r15: 26.4 ps) | closed | signoff, run r19 (as r18 and r17) |
| Top port skew | port registers within 55.5 ps of the mean at every corner | 35.0 ps at SS, 33.1 ps at TT and at FF (r15: 37.8, 34.3, 31.4 ps) | closed | signoff, run r19 (as r18 and r17) |
| Top with the routed tile's views, setup at placement | at least -56 ps | +77.0 ps | closed | `make top-place TILE_VIEW_STAGE=final` |
| Vt mix after recovery, tile | SLVT at most 25%, RVT at least 35% | 0.62% SLVT, 84.19% RVT of 32,456 cells, 0.0114 mW leakage at TT (release 1.0: 0.60%, 83.61%, 0.0113 mW) | closed | own check on run r20's tile (`scripts/vt_mix.tcl`, commit ecc3784) |
| Vt mix after recovery, top | SLVT at most 25%, RVT at least 35% | 0.91% SLVT, 88.78% RVT of 53,016 cells (from 13.0% and 69.3%), 1.3089 mW leakage at TT (release 1.0: 0.91%, 88.77% of 53,013; r15: 0.90%, 89.30%, 1.3082 mW) | closed | own check, run r19 (commit 609fac3) |
| Scan shift through every chain | every chain | tile: 8 chains, 3,994 flops, on r20's final netlist (scan inputs at the east end); top with the tiles' final netlists: 8 chains, 70,645 flops (run r19, old layout) | closed (tile r20, top r19) | own check, runs r20 and r19 |
| Top utilization, pins, supply layers, chains (`check_placed.py`) | the plan's | 56 of 56 items pass on the final top (run r19), 28 of 28 on r20's final tile | closed (tile r20, top r19) | own check, runs r20 and r19 |
| Flat timing of the hierarchy | no negative slack | func SS setup +10.6 ps, func FF hold +10.0 ps (149,497 endpoints); shift setup +2,360.4 ps, hold +10.0 ps (221,093 endpoints, `scan_en` timed: setup +2,360.4 ps at SS, hold +36.5 ps at FF) (release 1.0: +10.6 ps, +7.1 ps; r15: +6.3 ps, +0.5 ps) | closed | own check, run r19 (commit 609fac3) |
| Four-state reset simulation | no control output unknown | tile and top pass | closed | own check on the RTL of commit 2db043f (`make reset-sim`) and run r19 |
| `make signoff` from a clean checkout | every level and own check passes, with `--release` | open for the current design: run r20 (commit 2db043f, clean clone, 14 flow threads) signed the tile off with `--release` (28 checks); the top's hold ECO route failed with DRT-1231 after a detailed route with 0 violations (exit 2). Release 1.0's RTL and flow: commit 609fac3 in 382.9 minutes, SIGNOFF PASS with `--release` at both levels, every own check passes, exit 0 (run r19) | open | runs r20 and r19 |
| Hand-off views of both levels | GDS, LEF, Liberty, netlist, SPEF, plain SDC, Vt-mix report by make; setup and hold tables over the input slew | open for the current design: `make handoff` has not run on a layout of commit 2db043f. Release 1.0's hand-off (runs r17 and r18, `runs/r17_vt_mix.rst`): plain SDC equal to sign-off to 0.000 ps in 8 of 8 cases, but every setup table of the top's views holds one value at all five slews, since its SDC set a `BUFx4` driving cell where the views were written. With the guarded SDC, views written from r20's placed top vary with the slew in 2,202 of 2,202 setup tables (`req_data[0]` 168.07 to 207.79 ps from 10 to 320 ps), and with release 1.0's SDC in 0 of 2,202 (211.43 ps at every slew); `scripts/check_view_slew.py` fails on the latter, and `make handoff` runs it on both levels' views | open | run r20 (placed top), runs r17 and r18 |

Estimates that rest on the typical-only SRAM view or on the placed tile's views are marked as such in the run records.
Coverage runs in CI from the freeze on.

Known weaknesses, besides the open rows above:

- The tile's timing views carry no derate and assume a sharp clock edge at the tile's clock pin. The top's layout flow
  adds 12 ps of setup margin at the tile clock pins, and the flat timing checks both, but sign-off's top timing reads
  the views as given.
- Hold repair stalled on single endpoints after the tree (run r10: 24 minutes in one repair), and a mend puts one hold
  buffer ahead of each endpoint left under the margin. In run r17 the global route's hold repair added 1,828 buffers
  (r15: 644).
- The hold ECO on the routed top needs a detailed route with every net's guides for each round (with only the changed
  nets' guides the router stalled at about 580 violations in trial r16). Its detailed route also moves nets that it
  did not cut (433 in r17's round, 102 of them clock nets), so hold moves on endpoints off its list: in release 1.0,
  which ran one round, three endpoints came out under its 12 ps margin (+7.07 ps at worst in sign-off). The flow now
  runs a second round for those (run r19: 3 buffers, +12.16 ps in sign-off), and the fill stage took 102 minutes with
  two rounds (r18: 47 minutes with one, on a machine about 15% faster). A round's own route can again leave endpoints under the margin, and the flow stops after two
  rounds. The ECO runs ahead of the Vt stage, whose setup fixes can take some of its margin back (none in r19).
- On r20's new top the hold ECO's detailed route failed in its third pass (DRT-1231: the scan enable pin of
  `u_sampler/g_bank[1].u_noise_bank/stage[5][0]` had no access point), after 875 and 536 violations, so the top of
  the current commit has no routed database past the ECO. The cause was not examined in this run.
- `make handoff` makes ORFS's `finish` target merge the top's GDS again, so it must not run while sign-off reads the
  GDS (run r19).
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
- On r20's tile the scan outputs lie at x = 5.3 to 7.4 um, partly beyond the 0 to 6 um that `pins.tcl` asks for, and
  `clk` lies one M5 track from `beat_data[42]`; in run r20b the router took 24 passes to clear one M5 spacing
  violation between `clk` and `cfg_data[11]`.
- DRC runs on the windows that the tool draws (448 of 2,240).
- The deck implements the kit's 2 um limit on M9 as two sizings of -1 um, so it flags only M9 wider than 4 um; the
  project's `check_placed.py` holds M8 and M9 supply shapes to 2 um instead. pdngen drops an M9 strap closer than
  about 3 um to the next, so a bump column has 8 um of M9 (r15: 10.8 um).

## Release 1.0

Declared on run r18 (`runs/r18_release.rst`). The release is tag `v1.0`: the RTL, constraints, flow, limits and
Makefile of commit 0ebc3a6, whose `make signoff` from a clean clone with an empty `build/` folder gave SIGNOFF PASS with
`--release` at both levels and passed every own check (exit 0, 293.6 minutes), plus changes to documents alone.

- Sign-off: `smp_tile` 28 checks, setup +16.0 ps at SS, hold +10.0 ps at FF, 7.18 mW; `smp_top` 30 checks, setup
  +11.4 ps at SS, hold +7.07 ps at FF, 178.69 mW at TT, IR VDD 0.532% and VSS 1.156% (power and IR are estimates, since
  the SRAM has a typical view only). `runs/signoff.csv` holds the recorded figures.
- Own checks of the same make: flat timing, scan shift through every chain of both levels, the four-state reset
  simulation, `check_placed.py` on both final databases, the Vt mix of both levels and the formal mutant proofs.
- Hand-off: `make handoff` writes the GDS, LEF, Liberty (one corner a session), netlist, SPEF, plain SDC per level,
  mode and corner, and the Vt-mix report of both levels into `build/handoff/`, from the final databases. On r18's
  tree (15.9 minutes) the plain SDC agreed with sign-off to 0.000 ps in 8 of 8 cases, and the views and Vt-mix reports
  are byte-identical to r17's, so `runs/r17_vt_mix.rst` is the release's excerpt. The notes for chip integration are
  in `doc/integration.rst`.
- Closed: every sign-off check at both levels with `--release`, the outline goals, scan-enable timing, strap widths,
  the SRAM pair leaves, the Vt shares and every own check.
- Open at the release: the top's hold at FF is +7.07 ps against the tile's order of +10 ps; the known weaknesses
  above. Three faults were found after the release and are repaired in commit 2db043f, whose layout is not yet
  signed off (run r20): a tile `list_clear` in the cycle after `beat_last` leaves the closed group in the cleared lists
  (the top never clears so early), every setup table of the top's views holds one value at all five input
  slews, so the views hold at a `BUFx4` drive only, and the tile's scan pins face away from the top's chain order,
  which costs about 8 mm of scan wire in the spine. Run r19, on the commits after the tag, gives +12.16 ps with a second ECO round (see the table); its build is
  not part of release 1.0.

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
| `make signoff` | Both levels from a clean checkout to GDS (the routed top's ECO and Vt recovery included), at each level a `signoff --record` run of the checks that give the recorded figures, then `signoff --release`; the tile's sign-off runs beside the top's build and the own checks beside the top's sign-off (log in `build/signoff/own.log`): reset simulation, mutant proofs, flat timing, scan shift, utilization, channels and strap widths, Vt mix |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, plain SDC per mode and corner (checked against sign-off) and the Vt-mix report of both levels in `build/handoff/`; fails where a view's setup table does not change with the input slew |
| `make ci` | Everything that continuous integration runs |

The test command of continuous integration is `make ci`, which `.ci/run` calls. Build results go to `build/`.
