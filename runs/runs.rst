Runs
====

One row per run that decided something. Slack is at the slow corner for setup and the fast corner for hold, in ps.
Overflow and DRC are blank where the run stopped before global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - c83e5f1
     - ``smp_tile``
     - synthesis at K = 8, 16, 24
     -
     -
     -
     -
     -
     - 4,175 / 5,278 / 6,308
     - r01_list_depth
   * - r02
     - 95c4fb8
     - ``smp_tile``
     - detailed route, final, GDS, views
     - +40.1
     - 0
     - +9.6
     - 0
     - 0
     - 4,440
     - r02_tile_route
   * - r03
     - 55efc40
     - ``smp_tile``
     - detailed placement
     - +17.6
     - 0
     - -3.3
     -
     -
     - 4,151
     - r03_placement
   * - r03
     - ed72c5d
     - ``smp_top``
     - detailed placement, IR
     - +45.8
     - 0
     - -10.2
     -
     -
     - 134,173
     - r03_placement
   * - r04
     - 95c4fb8
     - ``smp_top``
     - detailed placement, IR 1.34% / 1.40%
     - +27.4
     - 0
     -
     -
     -
     -
     - r04_top_ir
   * - r05
     - 192a7cf
     - ``smp_top``
     - clock tree, stopped in hold repair (RSZ-0060)
     - -165.2
     - -753.5
     - -48.7
     -
     -
     -
     - r05_top_clock
   * - r06
     - 132140d
     - ``smp_tile``
     - Vt recovery on the routed tile, final, GDS, views
     - +16.5
     - 0
     - +9.6
     - 0
     -
     - 4,440
     - r06_tile_vt
   * - r07
     - 3b3e3d3
     - ``smp_top``
     - clock tree of the plan, setup and hold repair
     - -95.6
     - -408.7
     - +8.8
     -
     -
     -
     - r07_top_clock
   * - r07
     - 3b3e3d3
     - ``smp_top``
     - route, Vt recovery, final, GDS, ``signoff --only timing``
     - -51.3
     - -430.5
     - -19.6
     - 0
     - 0
     - 135,283
     - r07_top_clock
   * - r08
     - f8c081c
     - ``smp_top``
     - rebuild after the weight stream change: clock tree, setup and hold repair
     - -1.7
     -
     - +8.2
     -
     -
     -
     - r08_top_rebuild
   * - r08
     - b632b46
     - ``smp_top``
     - global and detailed route, final with Vt recovery and Vt fix (r08b), full ``signoff`` on r08a
     - +0.8
     - 0
     - -0.8
     - 0
     - 0
     - 135,221
     - r08_top_rebuild
   * - r09
     - cc389ad
     - ``smp_top``
     - synthesis to GDS, full ``signoff`` (FAIL: clock slew open, stale pending rows), own scripts (flat timing fails)
     - +4.5
     - 0
     - +3.6
     - 0
     - 0
     - 135,403
     - r09_closure
   * - r10
     - 6d00fe5
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, ``signoff`` (tile PASS, top FAIL on clock slew, port
       skew and one data slew), own checks (flat timing fails)
     - +5.3
     - 0
     - +7.6
     - 0
     - 0
     - 135,651
     - r10_clean_signoff
   * - r11
     - 49ec2fa
     - ``smp_top``
     - trial on the r09 placement: tile clock pins on buffers of their own, hold mend; clock tree and global route
     - +0.6
     -
     - +15.0
     - 0
     -
     -
     - r11_tile_clock_pins
   * - r12
     - 33a91f6
     - both
     - ``make signoff`` with the fixes for r10's misses: tile SIGNOFF PASS; top clock tree; global route stopped in the
       hold mend (70 minutes for one round), and a faster mend (b2d92a2, reverted) crashed the router
     - -21.6
     -
     - +6.8
     -
     -
     -
     - r12_clean_start
   * - r13
     - 476e4d0
     - ``smp_top``
     - port-skew Vt step on r10's filled database, ``signoff --only clocks,slack,electrical``: port skew 34.8 ps
     - +4.5
     - 0
     - +7.6
     - 0
     -
     -
     - r12_clean_start
   * - r14
     - 78860ea
     - ``smp_top``
     - r12's build tree from the top's tree on, with the trunk in the row band: routed, 0 overflow, 0 DRC; ``signoff``
       FAIL on setup (11 input paths), one hold hop and the two stale pending rows; clock slew 26.4 ps, data slew
       312.9 ps, port skew 37.8 ps
     - -4.7
     - -24.3
     - -1.9
     - 0
     - 0
     - 135,533
     - r14_trunk_band
   * - r14b
     - c532356
     - ``smp_top``
     - r14's filled database, Vt stage with the SDC read on the routed parasitics and the hold clock step; full
       ``signoff``: 28 checks pass, ``levels`` fails for want of the tile's record in the copied tree, and passes with
       ``power`` and ``ir`` in a second run; own checks pass, flat timing +6.3 ps setup and +0.5 ps hold
     - +12.0
     - 0
     - +0.5
     - 0
     - 0
     - 135,533
     - r14_trunk_band
   * - r15
     - 7e5b0dd
     - both
     - ``make signoff`` from a clean checkout, 243 minutes: ``smp_tile`` SIGNOFF PASS (26 checks), ``smp_top`` SIGNOFF
       PASS (29 checks), every own check passes, exit 0; figures equal to r14b's
     - +12.0
     - 0
     - +0.5
     - 0
     - 0
     - 135,533
     - r15_make_signoff
   * - r16
     - 36e1a26, 0c5e351
     - ``smp_top``
     - trial on r15's tree from the power grid: 2 um M9 straps, SRAM pair leaves, scan-hop buffers, routed (0
       violations); SRAM clock tuning by Vt and the hold ECO on the routed top; no sign-off
     - -36.9 (routed, before Vt)
     -
     - -12.9 (routed, before the ECO)
     - 0
     - 0
     - 135,314 (global route)
     - r16_closure_trial
   * - r17
     - 9fb98db (build), 8194dfb (sign-off calls)
     - both
     - ``make signoff`` from a clean checkout to both GDS and the own checks; both levels signed off with ``--release``
       by 8194dfb's record and release runs on that tree: ``smp_tile`` SIGNOFF PASS (28 checks), ``smp_top`` SIGNOFF
       PASS (30 checks), every own check passes
     - +11.4
     - 0
     - +7.07
     - 0
     - 0
     - 135,618
     - r17_closure_signoff
   * - r18
     - 0ebc3a6
     - both
     - ``make signoff`` from a clean checkout, 293.6 minutes: ``smp_tile`` SIGNOFF PASS (28 checks) and ``smp_top``
       SIGNOFF PASS (30 checks), both with ``--release``, every own check passes, exit 0; databases byte-identical to
       r17's; the release run of release 1.0
     - +11.4
     - 0
     - +7.07
     - 0
     - 0
     - 135,618
     - r18_release
   * - t18
     - 0ebc3a6 (flow), trial script
     - ``smp_top``
     - trial on r17's filled top: fillers removed, a second hold ECO round (3 buffers, its detailed route 287, 275,
       274, 0 violations), fillers, Vt stage and final report; ``signoff --only slack``
     - +11.5
     - 0
     - +12.03
     - 0
     - 0
     - 135,618
     - t18_hold_eco_round2
   * - r19
     - 609fac3
     - both
     - ``make signoff`` from a clean checkout, 382.9 minutes: ``smp_tile`` SIGNOFF PASS (28 checks) and ``smp_top``
       SIGNOFF PASS (30 checks), both with ``--release``, every own check passes, exit 0; two hold ECO rounds on the
       routed top (192 buffers)
     - +11.38
     - 0
     - +12.16
     - 0
     - 0
     - 135,618
     - r19_make_signoff
   * - r20a
     - 0950c05
     - ``smp_tile``
     - ``make signoff`` from a clean checkout, stopped after 3 minutes in the tile's global placement: the scan stitch
       script read a variable that ORFS's proc scope hid (``band_sort``)
     -
     -
     -
     -
     -
     -
     - r20_make_signoff
   * - r20b
     - 0c0226b
     - both
     - ``make signoff`` from a clean checkout, stopped by hand in the top's placement after the tile's ``signoff
       --record`` failed ``goals``: die 7,276.5 um2 against at most 7,152, since the outline followed the synthesized
       area (``smp_dot`` 1,762 cells a copy against 1,690)
     - +22.9 (tile)
     - 0
     - +11.6 (tile)
     - 0
     - 0
     - 7,276.5 (tile)
     - r20_make_signoff
   * - r20
     - 2db043f
     - both
     - ``make signoff`` from a clean checkout at 14 flow threads: ``smp_tile`` SIGNOFF PASS with ``--release`` (28
       checks); top routed, 0 overflow and 0 detailed-route violations; the top's hold ECO route failed in its third
       pass (DRT-1231, a pin without an access point), exit 2 after 212 minutes
     - +15.8 (tile); +0.8 (top, global route)
     - 0
     - +9.0 (tile); +15.1 (top, global route)
     - 0
     - 0
     - 7,151.8 (tile)
     - r20_make_signoff
   * - r21
     - dfba793, e79b906
     - both
     - r20's clone taken up at the top's fill stage with the hold ECO routed again from every net's guides (stages up
       to the top's detailed route are r20's, at 2db043f), then ``make signoff`` in it: SIGNOFF PASS with ``--release`` at both levels (28 and 30 checks); own checks all pass but
       the flat timing (func SS setup -1.9 ps on two weight inputs), exit 2
     - +15.8 (tile); +4.5 (top)
     - 0
     - +9.0 (tile); +11.9 (top)
     - 0
     - 0
     - 7,151.8 (tile); 222,301 (top)
     - r21_resumed_signoff
   * - t21
     - e79b906, margin of 22 ps on the command line (as in 1b0dd01)
     - ``smp_top``
     - the top's Vt stage with a setup fix margin of 22 ps and the final report on a copy of r21's filled database,
       then the flat timing: func SS setup +10.14 ps, func FF hold +9.04 ps; no sign-off
     - +22.0 (flow)
     -
     - +11.9 (flow)
     -
     -
     -
     - r21_resumed_signoff
   * - r22
     - dfba793, e79b906, 64a95c0
     - both
     - ``make signoff`` from a clean checkout in two sittings (the second from the top's detailed route on, at
       64a95c0): SIGNOFF PASS with ``--release`` at both levels, every own check passed, exit 0; ``make handoff`` at
       921f4d3, exit 0; release 1.1
     - +16.5
     - 0.0
     - +11.9
     - 0
     - 0
     - 6,861.7
     - r22_make_signoff
