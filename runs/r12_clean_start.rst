Run r12: make signoff with the r10 fixes, stopped at the top's global route
=========================================================================

``make signoff`` started at commit 0ce2343 in a fresh clone with an empty ``build/`` folder, 8 threads for the flow.
Commits a348e19, 476e4d0, 62e1f2a and 33a91f6 were pulled into the clone while the tile was still being built, each
before the first stage that reads its files: the tile flow reads none of them (``grt_repair.tcl`` is the top's, and
the Vt files change nothing where ``VT_PORT_SKEW`` is unset), and the test inputs changed before either ``signoff``
run began. The results up to the top's tree are therefore those of a clean run at 33a91f6.

Fixes for the three misses of run r10
-------------------------------------

.. list-table::
   :header-rows: 1

   * - r10 miss
     - Cause
     - Change
   * - Eight lockup latches after tile 12 at 76.9 ps of clock slew at TT, and one flop on the same net at 70.1 ps
     - The leaf net reached 38 um from its buffer. The top's leaf split counted only scan flops as registers, so a net
       with a latch on it was passed over.
     - Lockup latches count as registers in the split (``flow/smp_top/post_cts.tcl``, commit a348e19)
   * - ``u_wgt_in/g_west[7].column_data[4]/D`` at 385.4 ps of slew (limit 320)
     - A 215 um net from a ``BUFx16f`` to a port register passed the global-route repair under its 25% margin. In r10,
       76 of 53,821 driven signal nets reached beyond 140 um from their driver.
     - The repair at global route also buffers wires longer than 150 um (``GRT_REPAIR_MAX_WIRE_LENGTH``, commit a348e19)
   * - ``u_wgt_in/act_load`` 79.7 ps after the mean clock arrival at SS (limit 55.5)
     - Its group's two delay cells (``HB4xp67``, ``HB1xp67``) sat behind a wire whose routed slew was 141 ps, so they ran
       slower than the balance had measured on placement parasitics.
     - The Vt stage moves the clock cells of a port register that lies more than 40 ps from the mean at SS or FF by one Vt
       a round, on cells that serve at most 40 registers (``flow/common/vt_port_skew.tcl``, commit 476e4d0)

The top's flow guide describes all three.

Tile
----

.. code-block:: text

   SIGNOFF PASS smp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=30333 die_area_um2=7151.8 cell_area_um2=4409.4 power_mw=7.1752 setup_slack_ns=0.01599
            hold_slack_ns=0.010033 timed_endpoints=16198
   PASS  mutants      2 of 2 items passed, 1084 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release

The figures equal run r10's. The lock check passes here, since the clone could see the locked limits.

Top clock tree
--------------

``4_1_cts``, 14 minutes: 180 groups within 21.5 ps at SS (864.9 to 886.4 ps) and 28.7 ps at FF, 347 delay cells,
656 leaf buffers moved to their registers and 47 added for far ones (45 in the r11 trial, whose placement lacked the
latch rule), setup -21.6 ps and hold +6.8 ps after the repair and 1,088 mend buffers.

Top global route
----------------

The global route did not finish. The first repair round inserted 659 buffers on 419 nets for the longest-wire rule and
repaired setup, but the hold mend then took 70 minutes for its first round:

.. code-block:: text

   Global route repair before: setup WNS -312.7 ps, hold WNS -62.7 ps, 374 slew violations
   Took 347 seconds: repair_design -verbose -max_wire_length 150 -slew_margin 25
   Took 254 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -setup -verbose
   mend_hold: round 1, 1867 endpoints under 15 ps, hold WNS -48.2 ps after

Stack samples showed every ``insert_buffer`` in FastRoute's incremental update (``check2DEdgesUsage`` over the whole
grid), about 2.2 s a buffer; in the r11 trial the whole repair at global route, 2,424 mend buffers among it, had
taken 36 minutes. The run was stopped. Commit b2d92a2 then inserted the
mend's buffers on placement estimates and went back to the global-route estimate after each round. The global route was
run again from the tree with it: eight rounds put in 6,362 buffers in about seven minutes, with hold stuck at -58.9 ps on SRAM
write-data pins that keep too little setup slack for a buffer (listed 954 times over the rounds), and the detailed
placement of the next incremental route crashed:

.. code-block:: text

   mend_hold: 6362 buffers
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin

The router had never learned the new nets. Wrapping the insertions in an incremental route of their own avoided the
crash in a trial on the r11 global routes, but routing the 7,069 new nets there had not ended after 20 minutes, and
that trial was stopped too. Commit f11bb70 reverts b2d92a2. The top was not routed in this run, so the lockup and
longest-wire fixes are not measured after routing.

Port skew on the r10 database (trial r13)
-----------------------------------------

The Vt stage of commit 476e4d0 ran on r10's filled top (``6_1_fill.odb``), with the placed top's tile views of the
build tree rather than r10's routed ones, and its moves were applied as the final report does. ``signoff run
--only clocks,slack,electrical`` on that database, with r10's tile and netlist:

.. code-block:: text

   Vt port skew round 1: 1326 port registers, worst u_wgt_in/act_load$_SDFF_PN0_ at +79.7 ps, 1 outside 40.0 ps
   Vt port skew round 2: 1326 port registers, worst u_wgt_in/g_west\[6\].column_data\[122\]$_DFF_P_ at +34.8 ps, 0 outside 40.0 ps
   Vt fix round 1: 241 cells faster, 0 slower, 0 taken back, setup WNS 11.2 ps, hold WNS 7.6 ps, 1 slew violations

   PASS  slack        36 of 36 items passed, 105 s
   OPEN  clocks       8 of 10 items passed, 598 s
           fail slew/func/TT: 76.865 ps (at most 60), scan_lockup_u_tile_12_6/CLK; 9 of 6869 pins over
   FAIL  electrical   7 of 13 items passed, 104 s
   figures: setup_slack_ns=0.004486 hold_slack_ns=0.007613 port_skew_ns=0.034776

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Port skew, worst of 1,262 port registers (ps)
     - 79.7 (``u_wgt_in/act_load``)
     - 34.8
   * - Setup at SS / hold at FF (ps)
     - +5.3 / +7.6
     - +4.5 / +7.6
   * - Clock slew at TT, data slew
     - 76.9 ps, 385.4 ps
     - unchanged (their fixes act before routing)

The step's own count of port registers (1,326) is a little larger than sign-off's (1,262), since it traces every input
and output but the clock and the scan enable through logic, whatever the mode.

Not run
-------

The top's detailed route, GDS, full ``signoff`` and own checks of this run; the flat timing of run r11's tile clock-pin
buffers after routing.
