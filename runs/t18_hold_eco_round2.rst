Trial t18: a second hold ECO round on run r17's routed top
==========================================================

Run r17 left the top's worst hold at FF at +7.07 ps, against the tile's order of +10 ps, on three endpoints that had
12 ps or more when the fill stage's hold ECO listed its endpoints and less after its detailed route. This trial runs a
second ECO round on r17's database and judges it with sign-off's timing.

Method
------

A copy of r17's build tree (commit 9fb98db; its flow scripts are those of commit 0ebc3a6). A script of the trial, run
at 6 threads through the flow's ``run`` target, read r17's ``5_3_fillcell.odb``, removed its fillers, ran one round of
``flow/common/hold_eco.tcl`` with the settings of ``flow/smp_top/config.mk`` (margin 12 ps, a BUFx2 for every 8 ps
lacking) and without the SRAM clock tuning, which the flow runs in round 1 only, placed the fillers again and wrote
``5_3_fillcell.odb``. The flow's own fill, Vt and final stages then ran at 8 threads, and ``signoff run --only slack``
(signoff 1.6d) timed the final top at every mode and corner.

The flow's second round (``HOLD_ECO_ROUNDS = 2``) runs in the session of the first, with the first round's global
route in memory, rather than on a database read from a file with its fillers removed. This trial therefore shows the
round's effect, not the bytes that a clean run will give.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (one round)
     - t18 (second round on r17's database)
   * - ECO round's listing at FF (flow's extraction)
     - 148 endpoints under 12 ps, hold -7.2 ps after the SRAM clock tuning
     - 3 endpoints under 12 ps, hold +7.1 ps
   * - Buffers
     - 189, ahead of 148 endpoints
     - 3 more, one ahead of each endpoint
   * - The round's detailed route
     - 1,672, 593, 577, 2, 0 violations; 58 minutes for the fill stage at 8 threads
     - 287, 275, 274, 0 violations; 58 minutes at 6 threads for the trial's script (read, two extractions, the round,
       fillers), about 23 GB peak in the router
   * - After the round (flow's extraction)
     - hold +7.1 ps, 3 endpoints under 12 ps
     - hold +12.0 ps, 0 endpoints under 12 ps; setup -26.4 ps before the Vt stage, as in r17
   * - After the Vt stage (flow)
     - setup +11.4 ps, hold +7.1 ps, 53,013 cells
     - setup +11.5 ps, hold +12.0 ps, 53,016 cells; 72 data cells faster, no clock cell, as in r17
   * - Sign-off ``slack``, setup at SS
     - +11.4 ps
     - +11.465 ps, ``u_bitmap/clear_running[0]`` to ``u_bitmap/u_sram_r0_b0`` ``wd_in[121]``
   * - Sign-off ``slack``, hold at FF (both modes)
     - +7.07 ps, ``u_bitmap/u_sram_r1_b1`` ``wd_in[24]``
     - +12.028 ps, ``u_req_parse/g_row[0].seed_value[6]`` to ``u_req_parse/seed[6]``
   * - Sign-off ``slack``, hold at SS and TT
     - +34.99 ps, +21.13 ps
     - +34.99 ps, +21.27 ps
   * - Scan-enable setup at SS (shift mode)
     - +2,421.9 ps to ``u_tile_14/scan_en``
     - +2,421.9 ps to ``u_tile_14/scan_en``

Clock arrivals on the flow's extraction moved by at most 0.4 ps between the two databases: register means 911.5 to
917.3 ps at SS and 588.3 to 588.6 ps at FF, the SRAMs' 918.3 ps and 582.3 ps in both.

What a detailed route of the ECO changes
----------------------------------------

A script of the trial compared the routed wires of every net between the databases (a hash of each net's decoded
wire). r17's round changed the wires of 433 of 55,698 nets, where it had cut and reconnected 336, and 102 of the 433
are clock nets. The second round changed 191 of 55,887, where it had cut 6, and 92 of them are clock nets. The router
repairs the new buffers' spacing by moving the nets around them, so an ECO round moves hold on endpoints that are not
on its list; that is why the three endpoints of r17 fell under the margin after the round that listed them with 12 ps
or more. The write-data nets of ``wd_in[24]`` and ``wd_in[29]`` themselves kept their wires in r17's round, so the
loss on those two came from elsewhere on their paths; that was not traced further.

What follows
------------

``flow/smp_top/config.mk`` now sets ``HOLD_ECO_ROUNDS = 2``, in the commit after release 1.0 (tag ``v1.0``, run
r18, which ran one round). No clean ``make signoff`` has run it yet, and this trial ran no sign-off check but
``slack``. The round costs one more extraction and a detailed route of the whole die in the fill stage, about 45 to 60
minutes at 8 threads, so a clean ``make signoff`` would take about 5.5 hours against r18's 4.9. The same commit lets
the own checks run beside the top's sign-off, which saves their 16 minutes.

Run r19 (``runs/r19_make_signoff.rst``) is that clean ``make signoff``: 382.9 minutes, SIGNOFF PASS with ``--release``
at both levels, sign-off hold +12.158 ps at FF on the same endpoint as this trial's.
