Run r21: run r20's make signoff taken up again at the top's fill stage, with the hold ECO routed again from every net's guides
==============================================================================================================================

Run r20 (``make signoff`` of commit 2db043f from a clean clone) signed the new tile off and routed the new top with no
violation, and then stopped in the detailed route of the top's hold ECO with DRT-1231. Run r21 took up the same clone
and its ``build/`` folder at that point:

- At 01:03 the clone was moved to commit dfba793. Of what the flow reads, that commit differs from 2db043f only in
  ``flow/common/hold_eco.tcl`` and ``flow/smp_top/config.mk``: each ECO round now removes the wires of every signal
  and clock net after the incremental global route, and the detailed route starts again from every net's guides
  (``HOLD_ECO_ROUTE_ALL = 1``). The other changes between the two commits are documents, run records,
  ``scripts/check_view_slew.py`` (read by ``make handoff``) and the tile case generator, whose cases come out
  byte-identical. ``make top-final`` (14 flow threads, as in r20) then ran the top's fill stage, the Vt stage, the
  final report and the GDS. Every earlier stage of both levels is r20's, built from commit 2db043f.
- At 01:51, while the fill stage ran, the clone was moved to commit e79b906, which changes only the rule that writes
  the tile's views: they are now written again only where one is missing or older than the final tile.
- At 04:00 ``make signoff`` ran in the clone. It kept the tile's views and databases, ran the tile's sign-off again,
  found the top's stages done, and ran the top's sign-off with the own checks beside it.

This is therefore not one ``make signoff`` from a clean checkout: the stages up to the top's detailed route were
built at commit 2db043f in r20, the rest at the later commits in r21. Run r22 is ``make signoff`` of commit dfba793
in a fresh clone (see its record).

Run r22's processes ran beside this run at the lowest CPU priority from 01:04, and were held (SIGSTOP) from 04:08 so
that the memory of its top's detailed route (22 GB at that time, about 31 GB at its peak) would not meet this run's
sign-off; the fill stage's times below are therefore longer than the flow needs alone.

Fill stage
----------

The fill stage's input is r20's ``5_2_route.odb``, so the SRAM clock tuning and the first round's list are r20's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Round 1 after the SRAM clock tuning
     - setup -38.5 ps, hold -4.3 ps; 85 endpoints under 12 ps; 102 buffers
   * - Round 1 detailed route, from every net's guides (55,815 nets' wires removed besides the round's own)
     - 15,674 violations after the first pass, 0 after the 23rd; 71 minutes
   * - Round 2
     - setup -34.8 ps, hold +10.3 ps; 3 endpoints under 12 ps; 3 buffers
   * - Round 2 detailed route, from every net's guides
     - 15,651 violations after the first pass, 0 after the 23rd; 65 minutes
   * - After the ECO
     - setup -23.1 ps, hold +7.3 ps (flow's extraction), 1 endpoint under 12 ps; 105 hold buffers in all; 1,095,614 um
       of wire (r20's detailed route: 1,095,431 um)

The fill stage took 150 minutes (01:03 to 03:33). Each full route went through the same sequence of passes as the
top's first detailed route in r20 (15,378 violations after the first pass, 0 after the 28th, 49 minutes with the
machine to itself). The second round's route, for 3 buffers, moved hold elsewhere: the worst endpoint went from
+10.3 ps to +7.3 ps. That endpoint stays under the ECO's 12 ps margin, with nothing left to mend it in the flow.

On this run's filled database the nearest of round 1's buffers to the flop of r20's DRT-1231
(``u_sampler/g_bank[1].u_noise_bank/stage[5][0]``, at x = 140.6 um, y = 138.2 um) lies 11.3 um across and 18.9 um up
from it, so no new buffer sat next to that flop's pins. Round 1's placement is the same in r20 and r21, since both start
from the same database with the same script up to the detailed route.

Vt stage
--------

.. code-block:: text

   Vt recovery before: SLVT 13.0%, LVT 17.7%, RVT 69.3% of 53133 cells, setup WNS -23.1 ps, hold WNS 7.3 ps
   Vt recovery round 2: 123 cells taken back, 13260 moved, setup WNS -20.4 ps
   Vt fix round 1: 94 cells faster, 0 slower, 0 clock cells faster, 0 taken back, setup WNS 10.1 ps, hold WNS 11.9 ps, 0 slew violations
   Vt recovery after: SLVT 0.9%, LVT 9.5%, RVT 89.6% of 53133 cells, setup WNS 10.1 ps, hold WNS 11.9 ps

The Vt stage ended at 03:45 and the final report and GDS at 04:00 (``make top-final``: 177 minutes).

Sign-off
--------

``make signoff`` ran from 04:00 to 05:52 and ended with exit 2: both levels gave SIGNOFF PASS with ``--release``, and
one own check, the flat timing, failed at the top's func mode at SS.

.. code-block:: text

   SIGNOFF PASS smp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS smp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL func slow   setup     -1.9 ps TNS      -3.0 (2 failing), hold    +27.5 ps TNS       0.0 (0 failing), 431 s, 149480 endpoints, 5655 drivers without a load or wires
   signoff: own checks exit 2
   signoff: exit 1 (0 only when both levels pass and every own check passes)

The tile's sign-off gave r20's figures again (setup +15.8 ps at SS, hold +9.0 ps at FF, 7.344 mW), from the same
databases.

.. list-table:: ``smp_top``, sign-off with ``--release``
   :header-rows: 1

   * - Figure
     - r19 (release RTL)
     - r21
   * - Setup at SS, func
     - +11.38 ps
     - +4.47 ps, ``wgt_data[825]`` to ``u_wgt_in/g_west[4].column_data[121]``
   * - Hold at FF, func
     - +12.16 ps
     - +11.91 ps, ``u_wgt_in/g_west[5].column_data[96]`` QN to ``u_sampler/g_bank[0].u_candidate_bank/stage[7][11]``
       SI
   * - ``scan_en`` setup at SS, shift
     -
     - +2,193.4 ps (to ``u_tile_7/scan_en``)
   * - Power at TT
     - 178.70 mW
     - 181.38 mW (estimate: the SRAM has a typical view only)
   * - IR drop at the bumps, ``VDD`` and ``VSS``
     - 0.532%, 1.156%
     - 0.503%, 0.609% (estimates, as above)
   * - Clock slew at TT; port skew at SS, TT, FF
     - 29.3 ps; 35.0, 33.1, 33.1 ps
     - 28.3 ps; 28.9, 26.1, 25.0 ps
   * - Worst data slew at SS (limit 320 ps); worst capacitance at FF
     - 298.7 ps; 13.66 fF
     - 306.1 ps at ``u_bitmap/_4225_/A2``; 14.09 fF
   * - Cell area; wire length
     - 6,862.8 um2; 1,101,130 um
     - 6,861.7 um2; 1,095,610 um
   * - DRC
     - 448 of 2,240 windows
     - 448 of 2,240 windows (3,443 s)

Own checks of the same make, beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation (``scripts/reset_sim.py``)
     - pass, tile and top; selftest 3 of 3
   * - Mutant proofs (``tests/formal/run_mutant_proofs.py``)
     - 6 of 6 as expected
   * - Flat timing (``scripts/flat_timing.py``)
     - **fail**: func SS setup -1.9 ps on 2 endpoints (``wgt_data[825]`` and ``wgt_data[824]`` to
       ``u_wgt_in/g_west[4].column_data[121]`` and ``[120]``), hold +27.5 ps; func FF setup +221.4 ps, hold +9.0 ps;
       shift SS setup +2,121.8 ps, hold +27.5 ps; shift FF hold +9.0 ps, ``scan_en`` hold +39.8 ps at FF
   * - Scan shift (``scripts/scan_sim.py``)
     - tile 8 chains, 3,994 flops; top with the tiles' netlists 8 chains, 70,645 flops
   * - ``check_placed.py``
     - tile 28 of 28, top 56 of 56
   * - Vt mix (``scripts/vt_mix.tcl``)
     - tile SLVT 0.62%, RVT 84.19%, 0.0114 mW at TT; top SLVT 0.87%, RVT 89.61% of 53,133 cells, 1.3082 mW at TT

The flat timing's two misses are weight inputs whose data path runs through four buffers of the flow's hold repair
(``hold*`` cells, RVT after the Vt stage) between the port and the register. The flow's Vt stage read the same
endpoint at +10.1 ps and sign-off, through the tile's views, at +4.5 ps; the flat timing reads it 12.0 ps under the
flow. Why the flat reading lies 6.4 ps under sign-off's on these paths (r19: 0.8 ps on its worst path) was not
traced.

Trial t21: on a copy of this run's filled database (``6_1_fill.odb``), the Vt stage with a fix margin of 22 ps
(``VT_FIX_SETUP_MARGIN``, 10 ps in this run) moved 588 cells one Vt faster against 94, and ended at setup +22.0 ps and
hold +11.9 ps in the flow, with SLVT 1.1%, LVT 10.1% and RVT 88.9% of the cells. After the final report, the flat
timing of that database passed in all four sessions (``scripts/flat_timing.py``, exit 0): func SS setup +10.14 ps
(hold +27.5 ps), func FF hold +9.04 ps, shift SS setup +2,121.8 ps and shift FF hold +9.0 ps. Commit 1b0dd01 sets
the margin to 22 ps. The trial did not run sign-off, and this run's own sign-off stands on the margin of 10 ps.

Hand-off
--------

``make handoff`` ran on this tree after the make (05:52 to 06:15, exit 0). The top's views, written from the routed top
one corner a session, vary with the input slew in 2,202 of 2,202 setup tables at each corner, and the tile's in 314 of
314 (``scripts/check_view_slew.py``). At SS, ``req_data[0]``'s rising setup goes from -653.77 ps at 10 ps of input
slew to -600.62 ps at 320 ps (the views count the clock's insertion; mean clock arrival 904.0 ps at SS, 706.8 ps at
TT, 591.4 ps at FF). The plain SDC of each level, mode and corner, timed
again, equals sign-off to 0.000 ps in 8 of 8 cases (``scripts/check_plain_sdc.py``). The Vt-mix report of the top
gives 13.0% SLVT and 69.3% RVT of 53,133 cells before recovery (0.0790 mW at TT) and 0.9% and 89.6% after it
(0.0192 mW), with setup +4.47 ps and hold +11.91 ps on the final database.

Run r22: make signoff in a fresh clone
--------------------------------------

Run r22 is ``make signoff`` in a fresh clone of commit dfba793 with an empty ``build/`` folder, at 14 flow threads,
started at 01:04 beside this run. It ran at the lowest CPU priority (nice 19) from 01:50. At 01:51, during the tile's
detailed route, its clone was moved to commit e79b906 (the tile-views rule alone; the make then running had read the
rule before).

- The tile's ``6_final.odb`` and the top's ``4_cts.odb`` are byte-identical to r20's. The top's global-route log is
  r20's line for line but for the run times, and its ``5_1_grt.odb`` differs in bytes; what differs was not read.
- The top's detailed route started at 03:52. At 04:08 r22's processes were held (SIGSTOP), so that this run's
  sign-off would have the memory. While held, with 22 GB, the route was killed by the kernel's OOM killer beside this
  run's own checks, and at 05:13 the rest of r22 was stopped by hand.
- Its clone and build folder (``/var/cache/ettlingen-smp/s21`` on this machine) hold the tile, its views and the top up
  to ``5_1_grt.odb``. ``make signoff`` in that clone, once moved to the newest commit, takes up the top at its
  detailed route. Of what the flow reads, the commits since dfba793 change only the tile-views rule and the Vt
  stage's setup margin (commit 1b0dd01), which no stage already built has read.
