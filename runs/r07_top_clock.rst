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

Global and detailed route
-------------------------

The same database went on through ``make top-grt`` and ``make top-route`` at 8 threads. Global route ended with no
overflow (13.0% of the resources used, M2 the fullest at 24.3%). Its repair left the same 7 setup endpoints at
-75.5 ps with global-route wires, and hold repair met every endpoint with 918 more buffers (worst +15.0 ps with the
15 ps margin). The detailed route took 22 iterations and about 75 minutes and ended without a violation::

   [INFO DRT-0199]   Number of violations = 16056.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1909.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.         (last iteration)

Total wire length is 1,098,358 um on M2 to M7, with 510,000 vias.

Final stage
-----------

``make top-final`` filled the rows, chose the Vt moves in a session of its own on the extracted database and applied
them in the final report, then merged the tiles' GDS into ``6_final.gds``::

   Vt recovery before: SLVT 12.4%, LVT 17.5%, RVT 70.1% of 49425 cells, setup WNS -52.9 ps, hold WNS -20.8 ps
   Vt recovery after: SLVT 1.0%, LVT 8.3%, RVT 90.7% of 49425 cells, setup WNS -51.3 ps, hold WNS -20.8 ps

The final report, with extracted wires, gives setup -51.3 ps (TNS -430.5 ps) at SS and hold -22.5 ps at FF. Both worst
paths end at SRAM pins. The delay cells that the balance put ahead of an SRAM pin were legalized away from the SRAM,
so the last one drives 25 fF of wire with a 136 ps slew::

   1   25.40  135.93   64.51 1888.75 ^ clkbal_245/Y (BUFx2_ASAP7_75t_SL)
                102.05    2.40 1891.14 ^ u_bitmap/u_sram_r1_b0/u_macro/clk (fakeram_256x128)

On the final databases (own scripts): ``check_placed.py`` passes 54 of 54 items on the top, the scan shift simulation
of the top with the tiles' final netlists passes all 8 chains (70,698 flops on the chains), and the Vt mix of the top
is 1.04% SLVT and 90.70% RVT, 1.3066 mW leakage at TT.

Timing at sign-off
------------------

``signoff run signoff/smp_top.toml --only timing`` on this build (extracted wires, 5% OCV, both modes, SS, TT and FF)
gives SIGNOFF FAIL. Parasitics, corners, exceptions, constrained and sdc pass. The failures::

   fail setup/func/SS: -0.051255 ns (at least 0), u_bitmap/phase[0]$_SDFF_PN0_/QN to u_bitmap/u_sram_r1_b0/u_macro/wd_in[114]; 21 of 17639 endpoints miss
   fail hold/func/SS: -0.012562 ns (at least 0), wgt_data[343] to u_wgt_in/g_west[5].column_data[23]$_DFF_P_/D; 2 of 17639 endpoints miss
   fail hold/func/FF: -0.019615 ns (at least 0), u_bitmap/g_row[1].row_word[116]$_DFF_P_/QN to u_bitmap/g_row[0].row_word[120]$_DFF_P_/SI; 100 of 17639 endpoints miss
   fail slew/func/SS: 54 pins over; worst u_bitmap/u_sram_r0_b0/u_macro/wd_in[95] 0.543 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail slew/func/TT: 201.12 ps (at most 60), u_bitmap/g_row[1].row_word[12]$_DFF_P_/CLK; 227 of 6922 pins over

The shift mode fails on the same items. The other sign-off groups (DRC, LVS, IR, equivalence, placement, routing) were
not run on the top.

Open
----

- The SRAM clock pins: put each SRAM's delay ahead of its leaf buffer, not at the pin, so the pin's wire is short.
- The trunk's longest span (130 um into the root buffer) has a 128 ps slew at FF. It needs a repeater.
- Setup at the weight stream's gate enables, -95.6 ps on 7 endpoints. The enable depends on the port in the same
  cycle. The RTL was changed after this run so that the gates open on ``wgt_ready`` (see the plan's list of changes
  after the freeze). The next top build carries it.
- 9,351 hold buffers, most on input ports with a 0 ps minimum budget and on scan hops.
- The builder names its clone gates and their nets after the original's hierarchical name
  (``clone_1_u_wgt_in/g_west\[5\].u_gate/u_icg``), so the SPEF that the Vt recovery reads back does not find them
  (364 lines of STA-1650). They must be renamed before the tree is written.
- Clock-pin slew at TT: 227 pins over 60 ps, the worst 201 ps in ``u_bitmap``. The worst pin's leaf buffer sits in
  the channel of the third SRAM pair and its register in the channel of the second, 45 um away across an SRAM, so the
  builder's clusters ignore the SRAMs. The builder's ``-obstruction_aware`` option is the first thing to try.
- SRAM write data pins with up to 543 ps of slew, and ``scan_out[*]`` without port buffers.
- The full ``signoff`` run of the top, flat timing on the routed top, and ``make signoff`` from a clean checkout.
