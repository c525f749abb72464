Run r11: tile clock pins on buffers of their own, and a hold mend
=================================================================

A trial of the top's clock tree and global route on the placement of run r09, run as far as global routing at 6
threads in a work folder of its own (``build/smp_top_r11x``). It was not routed, since the clean ``make signoff`` of
run r10 held the memory that a second detailed route of the top needs.

Cause
-----

Flat timing of run r09 missed setup at SS by 16.0 ps on 32 input paths. Their budgets count from the mean clock
arrival, and a flat session that counted the routed r09 top showed the mean of the tiles' registers (816.5 to 859.6 ps
by tile) well after the top's own registers (821.0 ps, midway between early and late). The plan clocks the top
registers at the tile pin arrival plus the tile's insertion delay from its view, and the view assumes an ideal edge at
the pin. The balance drove each tile pin with its last delay cell (``HB1xp67`` or ``BUFx2``), at up to 120 ps of slew
at SS, which lengthens the tile's real insertion delay by 15 ps or more and differs from tile to tile.

The same trial showed a second fault. The hold repair after the tree stalled on ``u_reset/edge_rst_n`` (an input port
path) and gave up after 5,340 iterations at -70.9 ps (RSZ-0064), and the flow's own repair after global routing
stalled for over 300 iterations at -0.3 ps on one endpoint, at about 1.5 s an iteration. ``-max_iterations`` did not
bound it. The clean run r10, which has neither fix, spent 24 minutes in one such repair and 91 minutes in global
routing in all.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Each tile clock pin gets a ``BUFx12`` of its own 2 um from the pin; the column delay and the balance count the
       tile from the pin behind it, and the balance delays ahead of that buffer
     - ``flow/smp_top/post_cts.tcl``
   * - After the tree's hold repair, each endpoint still under the 15 ps margin gets one ``BUFx2`` straight ahead of
       it, round by round, where its setup slack is at least 40 ps
     - ``flow/common/mend_hold.tcl``, ``flow/common/post_cts.tcl`` (levels that set ``MEND_HOLD_CELL``)
   * - After global routing the mend alone repairs hold, and the flow's own repair there is skipped
       (``SKIP_INCREMENTAL_REPAIR``), since ``grt_repair.tcl`` repeats slew, setup and hold repair anyway
     - ``flow/common/grt_repair.tcl``, ``flow/smp_top/config.mk``

The tile's flow sets no ``MEND_HOLD_CELL`` and is unchanged.

Results
-------

Clock tree on the r09 placement, placement estimates, against the same trial without these changes (r10x, commit
caf0318):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10x
     - r11
   * - Groups after the balance, SS / FF (ps)
     - 834.6 to 853.3 / 518.8 to 544.9
     - 850.6 to 869.3 / 528.2 to 552.1
   * - Tile registers in flat timing, by tile, SS (ps)
     - 854.8 to 863.9
     - 861.2 to 863.8
   * - Top registers in flat timing, mean, SS (ps)
     - 844.0
     - 860.4
   * - Flat mean of all registers less the top's own, SS (ps)
     - 13.7
     - 1.9
   * - Setup / hold after the tree's repair (ps)
     - -0.95 / -1.92 (7,964 hold buffers)
     - +5.22 / +7.21 (135 by the repair, 1,021 by the mend in six rounds)

The flat figures come from sessions with the tiles' routed netlist and parasitics and the top's placement estimates at
SS (clock wires at M5), so they compare the clock trees, not the final slack.

Global route (``5_1_grt``, 45 minutes, 0 overflow):

.. code-block:: text

   Global route repair before: setup WNS -240.7 ps, hold WNS -24.6 ps, 299 slew violations
   mend_hold: round 1, 1322 endpoints under 15 ps, hold WNS -14.7 ps after
   mend_hold: round 4, 11 endpoints under 15 ps, hold WNS 13.4 ps after
   mend_hold: round 10, 1 endpoints under 15 ps, hold WNS 14.9 ps after
   mend_hold: 2412 buffers
   Global route repair round 1: setup WNS -12.6 ps, hold WNS 14.7 ps, 18 slew violations
   Global route repair round 2: setup WNS -20.6 ps, hold WNS 15.0 ps, 6 slew violations
   Global route repair round 3: setup WNS 0.6 ps, hold WNS 15.0 ps, 2 slew violations

Run r10 at the same stage, with the old flow: setup -30.5 ps, hold 15.0 ps, 3 slew violations, 91 minutes. A flat
session on the r11 global-route database (placement estimates for the top) reads setup -21.7 ps at SS on two paths from
``u_reset/local_rst_n`` to clock gate enables, which are top paths and read +0.6 ps or better on the global routes in
the flow, and hold -9.9 ps at FF on six endpoints. No input path is among the worst.

Not checked
-----------

Detailed routing, extraction, Vt recovery and ``signoff`` of this tree; the clock slew at TT at the tile pins; the
area and leakage of the 3,445 mend buffers; the two slew violations left after global
routing. The trial's tree ran the first version of the mend, which queried setup pin by pin and selects the same
endpoints. On the global routes that version ran 15 minutes without finishing its first round, so it was replaced by
one setup query a round before the global route above.
