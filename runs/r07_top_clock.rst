Run r07: the spine's clock tree
==============================

Run r05 left the top's tree with groups spread over 77 to 93 ps at FF, hold repair stopped at the buffer limit, and
setup failing by 165 ps at the enables of the weight stream's clock gates. This run rebuilds the top from synthesis
with the routed tile's views (``TILE_VIEW_STAGE=final``) and replaces the tree, at 8 threads.

Causes found
------------

- The tree builder put the tiles and all clock gates on one macro tree and delayed every register from the clock root
  by eleven buffers. Tile and top paths therefore parted at the root, and the SRAMs, fed from an early net, needed up to
  430 ps of delay cells, which scale worst from SS to FF.
- Global placement had left the clock gates of the weight stream up to 276 um from their registers
  (``place_gates: 45 clock gates moved to their registers, the farthest by 276.0 um``).
- The balance fitted SS alone, while its delay cells scale by 0.505 from SS to FF and the tree by about 0.64.

Changes
-------

- ``flow/smp_top/place_gates.tcl`` moves each clock gate to the middle of its registers after global placement.
- ``flow/smp_top/pre_cts.tcl`` builds the spine's tree of the plan by hand (trunk, halves, quarters, one node per
  column) and gives each column a delay root that feeds a register root and a gate root. The tree builder runs on
  those roots and the gated nets only.
- ``flow/smp_top/post_cts.tcl`` buffers the nets of gates that the builder cloned, gives each SRAM a leaf buffer fed
  beside the nearest register leaf buffer, and delays each column's root by a ``BUFx4`` chain fitted at both corners.
- ``flow/common/balance_clock.tcl`` fits the corners in ``CTS_BALANCE_FIT_CORNERS`` (the top: slow and fast) and aims
  FF at the arrival that the delay cells give most groups. The tile keeps the SS fit.

Results
-------

Mean clock arrival by kind (``flow/smp_top/clock_report.tcl``), the tile's insertion delay added to the tile pins:

.. list-table::
   :header-rows: 1

   * - Kind
     - r05, balanced, SS
     - r05, balanced, FF
     - r07, repaired, SS
     - r07, repaired, FF
   * - Groups (balance)
     - 836.1 to 848.0
     - 475.3 to 551.7
     - 814.5 to 843.5
     - 519.4 to 560.9
   * - Tiles' registers
     -
     -
     - 818.1 to 827.1
     - 525.7 to 535.4
   * - Ungated registers
     -
     -
     - 819.3 to 843.2
     - 519.1 to 536.2
   * - Gated registers
     -
     -
     - 806.6 to 848.9
     - 520.8 to 560.6
   * - SRAM pins
     -
     -
     - 820.1 to 844.6
     - 522.4 to 561.6
   * - Delay cells
     - 898
     -
     - 296
     -

The column chains took one to five ``BUFx4`` cells. The two eastern columns with only lockup latches stay 22 ps early
at SS, since no count of the three flavours fits 131 ps at SS and 86 ps at FF together::

   post_cts: column 5 short by slow 131.5 fast 85.6 ps, chain 3 2 0, then slow 22.7 fast 17.8 ps

Hold repair met every endpoint within its 15 ps margin, with 9,351 buffers on 4,177 endpoints (worst hold after
repair +8.8 ps). Setup repair left 7 endpoints, all at the enables of the weight stream's clock gates::

   final |  4 |  101 |  16 |  0 |  4 | +0.0% | -94.838 | -94.8 | -408.7 | 7 | u_wgt_in/g_west\[1\].u_gate/u_icg/ENA

The path runs from ``wgt_valid`` (450 ps outside the block, counted from the mean arrival) through the ``accept`` AND
and its buffer tree, which spans the west end, to the gate. The gate's clock pin arrives 250 ps before the registers
behind it, whose 128 flops lie along the west edge and need three levels of tree.

A trial that cloned each gate with more than 32 registers into runs of 32, with its enable gate, made this worse
(-128.1 ps on 25 endpoints) because the enable net grew, and hold repair then stopped at the buffer limit. It was
taken out.

Open
----

- Setup at the weight stream's gate enables, -95.6 ps on 7 endpoints. The enable depends on the port in the same
  cycle, so the fix is either a shallower gated tree for these gates or an RTL change whose reason is this report.
- 9,351 hold buffers, most on input ports with a 0 ps minimum budget and on scan hops.
- Nothing in this run was judged by ``signoff``.
