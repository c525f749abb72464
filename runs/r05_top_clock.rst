Run r05: first clock tree of the top
====================================

The top's clock tree was built on the placed top of run r04, with the routed tile's timing views
(``TILE_VIEW_STAGE=final``), at 8 threads. The stage stopped in hold repair::

   [INFO RSZ-0046] Found 5021 endpoints with hold violations.
       final |       0 |    9844 |            0 |    +0.5% | -48.666 | -5821.271 | u_tok_out/tok_data[20]$_SDFF_PN0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

No database of this stage exists, so the top has not been routed.

What the tree builder made
--------------------------

The SRAM clock pins were taken off the net before the build (``flow/smp_top/pre_cts.tcl``). The builder puts the tiles
and every clock gate on one macro tree, and the registers on a second tree, whose root it delays by eleven BUFx12
(about 280 ps at SS) to allow for the tiles' insertion delay from their views (222 to 257 ps at SS). The mean arrival
of each kind of sink at SS, with the tile's insertion delay added to the tile pins, was (``flow/smp_top/clock_report.tcl``)::

   Clock report built: gated,slow      5373 sinks, mean  747.5 ps,  646.1 to  817.7 ps
   Clock report built: tile,slow         16 sinks, mean  692.2 ps,  674.3 to  734.9 ps
   Clock report built: ungated,slow    1421 sinks, mean  732.8 ps,  711.7 to  759.0 ps

The trees behind the 46 clock gates are not balanced against each other, so the gated registers spread over 172 ps.

Balancing
---------

``flow/common/balance_clock.tcl``, which balances the tile's gated branches, was extended to the top. Each tile pin and
each SRAM pin is a group of its own, with the tile's insertion delay added, and every group is brought to the latest
group's mean at SS by delay cells ahead of its gate, leaf buffer or pin. Each SRAM got a leaf buffer of its own, fed
from the net of the nearest buffer of the ungated tree (``flow/smp_top/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Delay cells
     - Groups at SS (ps)
     - Groups at FF (ps)
   * - before balancing
     -
     - 410.4 to 845.4
     - 262.0 to 551.7
   * - HB1 to HB4 and BUFx2
     - 781
     - 835.7 to 851.7
     - 459.0 to 551.7
   * - BUFx2 to BUFx4 only
     - 898
     - 836.1 to 848.0
     - 475.3 to 551.7

The groups meet at SS within 16 ps, but at FF they still spread over 77 to 93 ps. The latest group at both corners is
an SRAM on a long feed net, and the groups that needed the most delay (the SRAMs, at up to 430 ps) are the ones that
scale worst from SS to FF. Hold repair at FF then meets 5,021 endpoints, most of them scan inputs (``SI``) and input
port paths, and runs out of buffers.

Setup repair also left 21 endpoints failing, the worst at the enables of the weight stream's clock gates::

   final | 26 | 132 | 6 | 0 | 3 | -0.0% | -165.229 | -753.5 | -1048.2 | 21 | u_wgt_in/g_west\[6\].u_gate/u_icg/ENA

Next
----

- Feed each SRAM from a buffer of the register tree at the registers' level, near the SRAM pair, so that no SRAM needs
  hundreds of ps of delay cells. The SRAM groups then stop setting the target.
- Fit the balance at both corners (the largest error over SS and FF), not at SS alone.
- Read the clock gate enable paths of ``smp_wgt_in``: the enable is ``wgt_valid`` from the port, ANDed with
  ``wgt_ready``, and the gate's clock pin is earlier than its registers by the gated subtree.

Nothing in this run was judged by ``signoff``.
