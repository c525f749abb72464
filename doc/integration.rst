Ettlingen-SMP integration
=========================

Ettlingen-SMP (``smp_top``) is the sampling logits head of an LLM accelerator, a hard block on ASAP7 that closes at
1.111 ns (900 MHz) at the SS corner. It contains sixteen copies of the hardened tile ``smp_tile`` and ten
``fakeram_256x128`` SRAMs. It takes the weight stream and the request stream and returns tokens, and every port sits on
its west edge. You place ``smp_top`` as one block. The tile lies inside it and is described here where its own views
are handed off too. What the ports do is specified in the interface specification.

This is release 1.1. Run r22, ``make signoff`` in a fresh clone with an empty build folder, signed both levels off
with ``signoff --release``: SIGNOFF PASS for ``smp_tile`` (28 checks) and for ``smp_top`` (30 checks), and every check
of the project's own passed. ``make handoff`` on its tree wrote the views described here. Each figure names the run
that gave it. Run r22 built the tile again, and its databases are byte-identical to those of run r20.

Three things differ in the views of release 1.0 (run r18). Its tile keeps a group that closed in the cycle before a
``list_clear`` in the cleared lists. Its tile's ``scan_in`` pins lie at the west end of the tile's edge and its
``scan_out`` pins at the east end. Every setup table in its top's views holds one value at all five input slews, taken
at the slew of a ``BUFx4`` driver, so those checks hold only where you drive the top's inputs at least as fast.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases into ``build/handoff/smp_top/`` and
``build/handoff/smp_tile/``. The top is built on the routed tile's views, as in ``make signoff``. The figures below
come from the views that ``make handoff`` wrote on run r22's tree. The views of release 1.0 come from ``make handoff``
on run r18's tree and are byte-identical to those of run r17's tree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``smp_top.gds``, ``smp_tile.gds``
     - Layout after Vt recovery. The top's GDS holds the tile's layout. It references ``fakeram_256x128`` ten times but
       does not define it, because the kit's SRAM has no layout, so your stream-out must supply that cell.
   * - ``smp_top.lef``, ``smp_tile.lef``
     - Abstract with pins and obstructions
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its own. Setup and hold checks are tables over the
       input pin's slew (10, 40, 80, 160 and 320 ps). The top's views vary with the input slew in 2,202 of 2,202 setup
       tables at each corner (run r22). At SS, for example, the rising setup of ``req_data[0]`` goes from -653.77 ps
       at 10 ps of slew to -600.62 ps at 320 ps. ``make handoff`` fails where a setup table of the top does not vary.
   * - ``smp_top.v``, ``smp_tile.v``
     - Final netlist after Vt recovery
   * - ``smp_top.spef``, ``smp_tile.spef``
     - Extracted parasitics of the routed level
   * - ``<level>_<mode>_<corner>.sdc``
     - Plain constraints of each mode (``func``, ``shift``) at the slow and the fast corner, written from the
       project's SDC on the routed database. They need no sign-off tool and no environment variable, and every port
       delay names its reference pin. ``make handoff`` reads each of them once more in a fresh OpenSTA session with
       the hand-off netlist, Liberty and SPEF alone, and fails where the worst setup or hold differs from sign-off's
       by more than 1 ps.
   * - ``<level>_vt_mix.rst``
     - Vt mix of the level before and after Vt recovery, with the leakage at TT and the worst setup and hold slack

The project's own SDC in ``constraints/`` sources the sign-off tool's procedures for the mean clock arrival, so it
reads only where that tool is installed. It is not copied into the hand-off.

Where the top's GDS is newer than its final database, ``make handoff`` takes both as they stand, so the top's GDS in
the hand-off is the one that sign-off read.

Outline and pins
----------------

The figures below are read from the final databases and abstracts of run r22. ``smp_top`` obstructs every layer from
M1 to M9 over its whole outline, so no chip wire can cross it. Its signals enter only at the west edge and its supply
only at the bumps.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``smp_top``
     - ``smp_tile``
   * - Outline
     - 695.974 x 319.410 um (2.18:1, 222,301.1 um\ :sup:`2`)
     - 77.000 x 92.880 um (7,151.76 um\ :sup:`2`)
   * - Signal pins
     - 1,177 on the west edge, alternating M4 (589) and M6 (588) at a step of 0.106 um, between y = 96.8 and
       222.6 um
     - 213 on the south edge, on M5, at least six tracks (0.288 um) apart but for ``clk``, which lies one track
       (0.048 um) from ``beat_data[42]``
   * - Clock pin
     - ``clk`` on M4 at y = 167.628 um
     - ``clk`` on M5 at the middle of the edge, x = 38.508 um
   * - Supply pins
     - 392 ``VDD`` and 336 ``VSS`` on M9, under the bumps
     - ``VDD`` and ``VSS`` on the M6 straps, 17 of each at a pitch of 5.4 um
   * - Signal routing
     - M2 to M7, clock nets from M4. M8 and M9 carry power only.
     - M2 to M6, clock nets from M4
   * - Obstruction
     - M1 to M9 over the whole outline
     - M1 to M6, all but 0.13 um at the west edge and about 1.05 um at the east and north edges
   * - Placement
     -
     - ``u_tile_0`` to ``u_tile_7`` upright above the spine, ``u_tile_8`` to ``u_tile_15`` mirrored (MX) below it, all
       pins facing the spine

The ports of ``smp_top`` lie within the height of the spine, in this order from north to south. An empty slot separates
the groups. The halves of the weight bus sit on the side of the spine that they feed, so your weight bus must reach the
whole band.

.. list-table:: West edge of ``smp_top``, run r22
   :header-rows: 1
   :widths: 46 26 28

   * - Ports
     - y (um)
     - Feeds
   * - ``wgt_data[0]`` to ``wgt_data[511]``
     - 222.588 to 168.144
     - Upper tiles
   * - ``wgt_valid``, ``wgt_ready``
     - 167.952, 167.868
     -
   * - ``clk``, ``rst_n``, ``scan_en``
     - 167.628 to 167.436
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 167.312 to 165.708
     -
   * - ``req_valid``, ``req_ready``, ``req_data``
     - 165.516 to 158.608
     -
   * - ``tok_valid``, ``tok_ready``, ``tok_data``
     - 158.352 to 151.452
     -
   * - ``wgt_data[512]`` to ``wgt_data[1023]``
     - 151.260 to 96.848
     - Lower tiles

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no other power domain. Power enters from a bump array on M9, one
``VDD`` and one ``VSS`` bump every 50 um in each direction, each a 16 um pad. The ``VSS`` array sits half a pitch off
the ``VDD`` array in both directions, and both are centred on the die. Four M9 straps of 2 um, 3 um apart, run under
each column of a rail's pads, and the pieces of them inside each pad are the block's supply pins (392 for ``VDD``, 336
for ``VSS`` in run r22).

.. list-table:: Bump pads, run r22
   :header-rows: 1
   :widths: 14 18 34 34

   * - Rail
     - Pads
     - Centre x (um)
     - Centre y (um)
   * - ``VDD``
     - 98 (14 x 7)
     - 10.487 + 50 i, i = 0 to 13
     - 9.705 + 50 j, j = 0 to 6
   * - ``VSS``
     - 84 (14 x 6)
     - 35.487 + 50 i, i = 0 to 13
     - 34.705 + 50 j, j = 0 to 5

Below M9 the grid has a horizontal M8 mesh (2 um straps, one pair every 6 um), M7 straps that land on the tiles' M6
straps, M5 and M6 straps over the spine, and M1 and M2 rails. The specification (section Targets) allows a static drop
of 2% per rail, which is shared out as 1.6% for the top and 0.4% inside the tile, since the two drops add (section
Floorplan). The analysis feeds each rail only at its pads, so the drop in the package and in the bumps themselves is
not in these figures and is yours to budget.

.. list-table:: Static IR drop and power (estimates)
   :header-rows: 1
   :widths: 20 14 36 30

   * - Level
     - Share
     - Drop
     - Power at TT
   * - ``smp_top``
     - 1.6%
     - ``VDD`` 0.503%, ``VSS`` 0.609% (run r22)
     - 181.39 mW (run r22)
   * - ``smp_tile``
     - 0.4%
     - ``VDD`` 0.230%, ``VSS`` 0.249% (run r22)
     - 7.3441 mW per tile (run r22)

Both powers are sign-off's, on the testbench workload at 1.111 ns. The top's IR analysis loads each tile's supply pins
with the tile's power from its own run and each SRAM with the 2 mW that the specification gives. Every figure in the
table is an estimate, because the SRAM has a typical view only.

At the design estimate of 49 mW a tile, the project's own IR run on the placed top of trial r16 gave ``VDD`` 1.39% and
``VSS`` 1.46%, still within the top's share.

Clock
-----

There is one clock, ``clk``, at 1,111 ps in functional mode and 10 ns in scan shift, on the same pin. Sign-off drives
every input, ``clk`` included, from a ``BUFx4_ASAP7_75t_R``. Inside the block a trunk runs from the pin to the middle
of the spine and branches in balanced pairs to the eight tile columns. Each branch feeds the clock pins of an upper and
a lower tile, each through a buffer of its own beside the pin, and the top's registers of that column. The top's
registers are clocked at the arrival of the tile registers, which is the tile pin's arrival plus the tile's own
insertion delay from its view.

.. list-table:: Mean clock arrival at the registers, from the views of run r22
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - ``smp_top``, from ``clk``
     - ``smp_tile``, from its ``clk``
   * - slow (SS)
     - 904.0 ps
     - 253.8 ps
   * - typical (TT)
     - 706.8 ps
     - 187.3 ps
   * - fast (FF)
     - 591.4 ps
     - 149.6 ps

.. list-table:: Clock results of ``smp_top``, run r22
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Limit
     - Result
   * - Port registers from the mean arrival
     - 55.5 ps at every corner
     - 28.9 ps at SS, 26.1 ps at TT, 25.0 ps at FF
   * - Clock slew at TT
     - 60 ps
     - 28.3 ps, 0 of 6,869 pins over

Every port budget counts from the clock as it reaches the block's registers, not from ``clk``. The procedure that the
SDC sources takes the latency of every register clock pin at each corner (midway between early and late, with the tiles
and SRAMs left out) and their mean. It then names as reference pin (``-reference_pin``) the register whose rising edge
lies nearest that mean at every corner. An input budget of 450 ps thus gives your logic 450 ps after the edge reaches
that register, which is about 904.0 ps after it reaches ``clk`` at SS in run r22. To use the budgets as they stand,
balance your tree so that your registers on each interface see the edge at the block's mean arrival, which means that
you treat ``clk`` as a sink with the insertion delay of the table at each corner. Any skew that your tree leaves
against that mean comes out of the budget.

Each SRAM pair has a clock leaf buffer of its own between its two clock pins. After routing, the flow moves the Vt of
the clock cells that serve a pair alone until the pair lies within 10 ps of the register mean at SS and FF. On the
routed top of run r22 that took the pair means from between 15.1 ps before and 28.4 ps after the register mean to
between 13.2 ps before and 9.8 ps after it. Two pair corners stay outside the 10 ps window, both at FF:
``clkleaf_sram_1`` at -12.2 ps and ``clkleaf_sram_4`` at -13.2 ps.

Port budgets
------------

A budget is the part of the period that lies outside the block, on inputs (``set_input_delay -max``) and on outputs
(``set_output_delay -max``). The minimum is 0 ps on every port, so hold is checked with data that changes at the
reference edge. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. Both modes have 35 ps of
setup and 10 ps of hold uncertainty and derates of 5% early and late (10% on the SRAMs). No pin of the top may have
more than 320 ps of slew.

.. list-table:: ``smp_top`` budgets outside the block
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Dir
     - func (1,111 ps)
     - shift (10 ns)
   * - ``wgt_valid``, ``wgt_data``
     - in
     - 450 ps
     - 5,000 ps
   * - ``wgt_ready``
     - out
     - 450 ps
     - 5,000 ps
   * - ``req_valid``, ``req_data``
     - in
     - 500 ps
     - 5,000 ps
   * - ``req_ready``
     - out
     - 500 ps
     - 5,000 ps
   * - ``tok_ready``
     - in
     - 560 ps
     - 5,000 ps
   * - ``tok_valid``, ``tok_data``
     - out
     - 560 ps
     - 5,000 ps
   * - ``rst_n``, ``scan_in``
     - in
     - 555.5 ps
     - 5,000 ps
   * - ``scan_en``
     - in
     - held low
     - 5,000 ps
   * - ``scan_out``
     - out
     - 555.5 ps
     - 5,000 ps

The weight, request and token budgets are the specification's (section Targets), and every other port gets half the
period. In functional mode the setup of the paths into the tiles' ``scan_in`` pins is left out (128 endpoints in run
r22), because they only shift and the tile registers ignore them while ``scan_en`` is low. Their hold is checked. In
run r22 the worst slack of the top over all paths, both modes and every corner was +16.54 ps of setup at SS, from
``wgt_data[968]`` to ``u_wgt_in/g_west[7].column_data[72]``, and +11.91 ps of hold at FF, from
``u_wgt_in/g_west[5].column_data[96]`` QN to ``u_sampler/g_bank[0].u_candidate_bank/stage[7][11]`` SI.

The tile's ports all face the spine, and each has 65% of the period outside the tile and 35% inside, counted from the
tile's own mean arrival.

.. list-table:: ``smp_tile`` budgets outside the tile
   :header-rows: 1
   :widths: 52 12 18 18

   * - Ports
     - Dir
     - func (1,111 ps)
     - shift (10 ns)
   * - ``beat_valid``, ``beat_scale``, ``beat_last``, ``beat_data``, ``act_data``, ``pen_bits``
     - in
     - 722.15 ps
     - 6,500 ps
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``list_clear``, ``cand_row``, ``cand_pop``, ``cand_pop_row``
     - in
     - 722.15 ps
     - 6,500 ps
   * - ``cand_valid``, ``cand_value``, ``cand_index``, ``post_busy``
     - out
     - 722.15 ps
     - 6,500 ps
   * - ``rst_n``, ``scan_in``
     - in
     - 722.15 ps
     - 6,500 ps
   * - ``scan_en``
     - in
     - held low
     - 6,500 ps
   * - ``scan_out``
     - out
     - 722.15 ps
     - 6,500 ps

In run r22 the tile's worst setup slack was +15.8 ps at SS after Vt recovery and its worst hold slack +9.0 ps at FF.

Reset
-----

``rst_n`` is synchronous and active low, and ``clk`` must run while it is low. It is registered at the west edge, once
more in the spine and once more in each tile, so a reset reaches the tile registers three cycles after the port. Every
clock gate opens while its local reset is asserted, so registers behind a closed gate are reset too. Hold ``scan_en``
low in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Rule or result
   * - Minimum length of ``rst_n`` low
     - 8 cycles
   * - ``wgt_ready``, ``req_ready``, ``tok_valid``
     - Low from the first clock edge at which ``rst_n`` is sampled low through the third cycle in which it is high
       again
   * - ``req_ready``
     - High within 8 cycles after ``rst_n`` rises. In the four-state simulation of run r22 (8 cycles of reset, idle
       inputs) it rose at the fourth edge after ``rst_n`` rose.
   * - ``wgt_ready``
     - High only after a START has been taken
   * - Tile alone
     - The tile registers ``rst_n`` once, so it ignores its inputs in the first cycle in which ``rst_n`` is high and
       takes them from the next. A reset empties both lists, drops the holding bank, restarts the group count at 0 and
       sets the eight parameters to 1.0.

A reset clears every valid flag, every pending packet, the candidate lists and the output buffer. The SRAM contents
are not reset, and the bitmaps and activations are undefined after any reset, so you must send a CONFIG packet, and ACT
packets that cover the hidden size, for each row before the first START. Neither stream carries framing, so the feeder
and the scheduler must share the block's reset and restart at a row-pair boundary. The interface specification
(section Reset) gives the full rules.

Scan
----

Every register is a ``SDFHx1_ASAP7_75t_R`` scan flop, whose only output is QN, so each chain inverts at every flop.
The clock gates are ``ICGx1`` cells with their test enable on ``scan_en``. Shift runs at 10 ns with ``scan_en`` high.
Each level has eight chains, from ``scan_in[i]`` to ``scan_out[i]``.

In the tile the flops are sorted by height into eight bands of equal count, chain 0 at the bottom, and each band is
threaded east to west. On the tile's south edge the scan inputs ``scan_in[0]`` to ``scan_in[7]`` lie at x = 72.156 to
74.172 um, in the last 6 um at the east end, and the scan outputs ``scan_out[0]`` to ``scan_out[7]`` at x = 5.340 to
7.356 um near the west end, each group in chain order from west to east at a step of 0.288 um (run r22).

At the top, chain i runs through the top's own band i, then through chain i of every tile, column by column from the
east with the lower tile first (``u_tile_15``, ``u_tile_7``, ``u_tile_14``, ``u_tile_6`` and so on to ``u_tile_0``).
Each hop into the next column runs from the scan outputs at the west end of one tile to the scan inputs at the east end
of the next, which face them across the channel between the tile columns (9.976 to 10.024 um in run r22) on the other
side of the spine. A lockup latch (``DLLx1``) follows each tile, because the tile's registers are clocked later than
the next ones, and holds its bit for half a cycle without adding a shift cycle. The last latch opens only at the
falling edge, so a rising-edge scan register beside the port (``scan_tail_i``) drives ``scan_out[i]`` and adds one
cycle.

.. list-table:: Chains of ``smp_top``, from the scan shift simulation of run r22
   :header-rows: 1
   :widths: 10 16 18 12 20 24

   * - Chain
     - Top flops
     - Flops per tile
     - Tail
     - Shift cycles
     - ``scan_out`` against ``scan_in``
   * - 0
     - 841
     - 499
     - 1
     - 8,826
     - true
   * - 1
     - 842
     - 499
     - 1
     - 8,827
     - inverted
   * - 2
     - 841
     - 499
     - 1
     - 8,826
     - true
   * - 3
     - 842
     - 500
     - 1
     - 8,843
     - inverted
   * - 4
     - 842
     - 499
     - 1
     - 8,827
     - inverted
   * - 5
     - 841
     - 499
     - 1
     - 8,826
     - true
   * - 6
     - 842
     - 499
     - 1
     - 8,827
     - inverted
   * - 7
     - 842
     - 500
     - 1
     - 8,843
     - inverted

Each chain also holds 16 lockup latches. With the tile's final netlist in every tile, the eight chains hold 70,645
flops and 128 latches (run r22). The tile alone has 3,994 flops in chains of 499, with 500 in chains 3 and 7 (run
r22), and each of its chains inverts where its length is odd. A full load of the top takes 8,843 shift cycles,
88.43 us at 10 ns (run r22).

``scan_en`` is not registered. It runs to the scan enable of every flop, the test enable of every clock gate and the
``scan_en`` pin of every tile, so it must settle within one 10 ns shift cycle. The layout flow therefore gives paths
from ``scan_en`` nine functional periods in functional mode, which lets it repair the shift paths for hold at
1.111 ns. That exception rests on the shift mode, which leaves ``scan_en`` free and times its tree with its port budget
at the 10 ns shift clock at both levels (5,000 ps at the top, 6,500 ps at the tile). Timed so, ``scan_en`` has
+2,170.8 ps of setup at SS and +21.3 ps of hold at FF in the tile, and
+2,193.4 ps (at ``u_tile_7/scan_en``) and +37.9 ps in the top through the tiles' views. Flat, through every
tile's netlist, it has +2,121.8 ps and +39.8 ps (all run r22). You must hold ``scan_en`` low in functional operation and
give it the budget above in shift.

Tile timing views
-----------------

The tile's views are written from the routed tile by ``write_timing_model``, which times the tile without the SDC's 5%
derates, so the views carry no derate. They also assume a sharp clock edge at the tile's clock pin. The top's own views
come from the same step and carry no derate either, so your chip timing must add its own margin at the block's ports.

The project covers the tile views in three ways. The top's layout flow adds 12 ps of setup uncertainty at the tile
clock pins, because in run r08 the flat timing read the worst path into a tile 9.7 ps slower with the 5% late derate.
Each tile clock pin has a clock buffer of its own beside the pin, because the views assume an ideal edge there. And
``make signoff`` times the whole hierarchy flat: the routed top with each of its sixteen tiles replaced by the tile's
netlist and extracted wires, each tile's clock tree hanging on the top's tree, one OpenSTA session per mode and
corner. Sign-off's
own timing of the top reads the views as they are.

.. list-table:: Timing of ``smp_top`` through the tile views and flat, run r22
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Sign-off, tile views
     - Flat timing
   * - Setup at SS, functional mode
     - +16.54 ps
     - +10.1 ps
   * - Hold at FF, functional mode
     - +11.91 ps
     - +9.0 ps
   * - Setup at SS, shift mode
     - +2,193.4 ps
     - +2,121.8 ps
   * - Hold at FF, shift mode
     - +11.9 ps
     - +9.0 ps

In run r22 the worst setup of the flat timing is sign-off's worst path, from ``wgt_data[968]`` to
``u_wgt_in/g_west[7].column_data[72]``, at +10.1 ps against sign-off's +16.54 ps. The 6.4 ps between them lie wholly in
the input budget's reference pin. The SDC counts each budget from the register nearest the mean clock arrival, with the
tiles and SRAMs left out, and sign-off finds ``u_req_parse/g_row[1].scale_value[18]`` (late arrival 976.7 ps at SS). In
the flat run the tiles are cells, so their registers enter the mean and the reference becomes
``u_tile_7/u_post/bank_sum[166]`` (983.1 ps); the data path and the capture clock are equal. The flat run timed 149,480
endpoints in functional mode and 221,074 in shift mode, where ``scan_en`` is timed. If you time the chip with the
top's netlist and the tile's views, use the plain SDC of the hand-off, which names sign-off's reference pin. To time
through the tiles yourself, read the top's SPEF first and then the tile's SPEF into every tile instance, because a net
read at the top replaces what a tile has added to it.

Vt mix
------

The specification (section Targets) allows at most 25% SLVT cells and asks for at least 35% RVT cells at each level
after Vt recovery, with setup and hold still met. Vt recovery moves cells outside the clock tree to RVT, or from SLVT
to LVT, where the paths through them keep 15 ps of setup slack at SS. The three Vt of a cell share one layout, so no
wire changes.

.. list-table:: Vt mix, run r22
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Level
     - SLVT
     - LVT
     - RVT
     - Leakage at TT
   * - ``smp_tile``
     - 0.62%
     - 15.18%
     - 84.19%
     - 0.0114 mW
   * - ``smp_top`` before recovery
     - 12.98%
     - 17.69%
     - 69.34%
     - 1.3680 mW
   * - ``smp_top`` (53,133 cells)
     - 1.07%
     - 10.05%
     - 88.88%
     - 1.3099 mW

Counted as the Vt-mix report of ``make handoff`` counts, the tile's databases of run r22 give 0.0745 mW of leakage at
TT before recovery (22.8% SLVT, 67.8% RVT) and 0.0114 mW after it. The top's leakage in the table includes its ten
SRAMs. On run r22's databases the Vt-mix report of ``make handoff`` gives 0.0790 mW for the top's own cells before
recovery (13.0% SLVT, 69.3% RVT) and 0.0209 mW after it. That figure counts the top's own cells alone, with the tiles
and SRAMs left out, so the whole block draws the top's own leakage, sixteen times the tile's and the SRAMs' 1.289 mW:
2.560 mW before and 1.492 mW after recovery in run r22 (estimates, since the SRAM view is typical only).

Known limits
------------

These margins are thin, or the checks behind them are partial:

- Run r22 was made in two sittings, since it is longer than one allows: the stages up to the top's global route at
  commits that equal the released flow in all that those stages read, and the rest at the released flow.
- The flat timing reads the weight inputs 6.4 ps worse than sign-off, from another reference pin, as described under
  Tile timing views.
- The last hold fixes are a buffer ECO on the routed top, ahead of the Vt stage, in two rounds, and each round routes
  the top again from every net's guides. In run r22 the first round put 102 buffers ahead of 85 endpoints and the
  second 3 buffers ahead of 3 endpoints, 105 in all. The second round's route moved hold elsewhere and left one
  endpoint under the ECO's 12 ps margin (+7.3 ps in the flow), which the Vt stage then raised to +11.9 ps.
- The worst data slew at SS was 306.1 ps against the limit of 320 ps in run r22, at ``u_bitmap/_4225_/A2``.
- DRC ran on the 448 windows of 2,240 that the tool draws in run r22, with no marker there, and not on the whole die.
- Two SRAM pair corners stay outside the 10 ps window after the Vt tuning, as described under Clock.
- Power and IR drop rest on the SRAM's typical-only view and are estimates.
- The timing views carry no derate and assume a sharp clock edge, as described above.
- Three compare points of the ``rtl`` check (``u_sampler.u_multiplier.digits[21..23]``) rest on random cycles.
- The two control mutants of the top that no test catches are proved equivalent at their readers with SymbiYosys,
  but that the readers respect the valid and done qualifiers of those proofs is argued from the RTL.
