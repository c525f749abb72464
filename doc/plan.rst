Ettlingen-SMP implementation plan
=================================

Ettlingen-SMP is the sampling logits head of an LLM accelerator, built on ASAP7 at 1.111 ns (900 MHz) at the SS corner.
Sixteen copies of one hardened tile (``smp_tile``) compute the logits of a row pair from the weight stream. The top level
(``smp_top``) holds the request parser, ten SRAMs, the sequencer, the merge and the sampler. The ports, formats and rules
that you verify against are in the interface specification. This document gives the implementation: sizes, pipeline,
latency, clock, reset, scan, floorplan and power, with the margins that they leave.

Sizes
-----

The candidate list depth ``LIST_DEPTH`` (K) is 8. It was set from the first synthesis of the full tile, which came to
41,520 cells at K = 16 against the 28,000 planned. K = 8 gave 32,610 cells and K = 24 gave 49,926, so 8 comes nearest.
The run record r01 gives the figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
   * - ``smp_tile``
     - 28,000
     - 30,333 (K = 8)
   * - ``smp_top`` (without tiles)
     - 16,000
     - 31,334

The tile figure is that of the finished RTL (commit 55efc40), which is smaller than the 32,610 of the first synthesis at
K = 8. The top is over its plan because the sampler keeps three banks of candidates, weights and noise, and the Threefry
generator takes about 3,400 cells. Both stay within the sign-off configuration's limits (56,000 for the tile and 32,000
for the top, each with 50% allowed on top of that for the synthesized netlist).

Pipeline and latency
--------------------

The weight beat is registered at the west edge and again at the tile's input register. The eastern four tile columns
(tiles 4 to 7 and 12 to 15) get one more register at the middle of the spine, with their controls, activations and
penalty bits, so every tile sees a consistent beat.

Inside the tile, each dot cell has four stages after the input register: decode and 4 x 4 mantissa product, alignment
shift, pair add, and the 49-bit accumulate alone in its stage. On the last beat of a group the eight sums move to the
holding bank of the post unit. Each result goes four times round one five-stage FP32 multiplier loop (column scale, row
scale, penalty, 1/T), and the last of the eight is in its list 48 cycles after the bank loads, under the 64-cycle bound
that the shortest group (H = 128) sets.

The merge starts two cycles after the last ``post_busy`` has fallen. It serves each row once every L = 8 cycles, so a
row of top-k k ends within 8k + 7 cycles, and the generator draws one noise word per merged entry in the same window.
The sampler then works through both rows with one shared adder, one serial multiplier and one logarithm unit.

.. list-table:: Latency from the last weight beat (cycle P) at top-k = K = 8
   :header-rows: 1

   * - Cycle
     - Event
   * - P + 1, P + 2
     - Last beat at the western and the eastern tiles
   * - about P + 56
     - Every ``post_busy`` low, 48 cycles after the holding bank loads
   * - about P + 58
     - Merge start
   * - at most P + 129
     - Both rows merged (8 x 8 + 7 cycles)
   * - P + 186
     - Second token taken, with ``tok_ready`` high (measured)

The testbench measures 186 cycles in its workload run and 197 in its worst run, against the limit of 360. At K = 16 the
same design measured up to 288 cycles, and at K = 24 it would come near the limit, so a larger depth would need a faster
generator.

Throughput is one group every H/2 + 1 cycles: the scale beat and H/2 data beats follow each other without a gap, and the
holding bank lets the next group start in the cycle after ``beat_last``.

Clock
-----

There is one functional clock, ``clk``, at 1,111 ps, with 35 ps of setup and 10 ps of hold uncertainty and 5% derates on
cells and nets, early and late. The SRAMs, which have only a typical timing view, are derated by 10%. Scan shift runs on
the same clock at 10 ns. Shift mode leaves ``scan_en`` free, so that the enable's tree to every flop, clock gate and
tile is timed there with its port budget, and the layout flow's multicycle of nine periods on ``scan_en`` rests on that
check. In functional mode the paths into the tiles' ``scan_in`` pins have no
setup check, because they only shift and the tile's registers ignore them while ``scan_en`` is low, as the tile's
``equiv`` and ``rtl`` checks prove. Their hold is checked in both modes.

The tile's ports get 65% of the period on the top's side (722 ps) and 35% (389 ps) inside the tile. Every tile input is
captured at the tile edge and every output leaves from a register, so the inside of the tile needs only a clock-to-output
or a setup time and a short wire, about 60 to 80 ps at SS. The 722 ps on the top's side cover a spine register's
clock-to-output, up to about 350 um of buffered wire to the farthest tile of its half, and the uncertainty.

At the top the port budgets are the specification's: the weight stream 450 ps, the request stream 500 ps and the token
output 560 ps outside the block, for inputs and outputs. Every other port gets half the period. Every ready output comes
from a register, so no port-to-port path exists.

The top's clock tree runs a trunk from the west edge to the middle of the spine and branches in balanced pairs to the
eight tile columns. Each branch feeds the clock pins of an upper and a lower tile and the top registers of that column.
The top registers are clocked at the arrival of the tile registers, which is the tile pin arrival plus the tile's own
insertion delay from its timing view. Each tile clock pin has a clock buffer of its own beside the pin, because the view
assumes an ideal edge there. A slow edge at the pin lengthens the tile's real insertion delay beyond the view's, so the
top registers then run early against the tile registers and the mean clock arrival of the flat design moves away from
the top's own. The SRAM clock pins hang on the register tree. Port registers must lie within 55 ps of the mean clock
arrival.

Reset
-----

``rst_n`` is registered at the west edge, then once more in the spine, and once more in each tile, so a reset reaches the
tile registers three cycles after the port. Every clock gate opens while its local reset is asserted, so registers behind
a closed gate are reset too. The minimum reset length of 8 cycles covers these three stages, one cycle with the gates open,
and the hand-over to the ready registers, with margin. ``req_ready`` comes up on the fifth cycle after ``rst_n`` rises.

Scan
----

Every register is a scan flop (``SDFHx1_ASAP7_75t_R``). Its only output is QN, so each chain inverts at every flop, and
the scan test must expect that. Clock gates are ``ICGx1`` cells behind ``smp_clock_gate`` with their test enable on
``scan_en``.

Each tile has eight chains, stitched in placement order: the flops are sorted by height into eight bands of equal count
and each band is threaded east to west, from the scan inputs at the east end of the tile's edge to the scan outputs at
its west end. At the top, chain i runs through the top's own segment i and then chain i of every tile, column by column
from the east with the lower tile first, so each hop into the next column meets the next tile's scan inputs across the
9.990 um channel. A lockup latch (``DLLx1``) follows each tile. Because the last lockup latch opens only at the
falling edge, each top chain ends with a rising-edge scan register at the west edge, which drives ``scan_out[i]``. That
register adds one bit to the chain length.

Floorplan
---------

The tile is 77 um wide, so eight tiles and seven 10 um channels span the die, and its height follows from the
synthesized area at 62% utilization. The derivation and the tile's pins and grid are in the tile implementation guide.
Eight tiles sit above the spine with their pins on the south edge, and eight below it, mirrored (MX), with their pins on
the north edge. The spine is about 130 um tall: the 84 um of the SRAMs plus 46 um of M1 to M4 for the horizontal
traffic. The top implementation guide derives the die, the SRAM pairs, the channels and the track budget per cut through
the SRAM block.

Power
-----

Power enters from bumps on M9: one VDD and one VSS bump every 50 um in each direction, each a 16 um pad. The top's grid
runs from M1 to M9, with M8 and M9 for power only, and its M7 straps land on the tiles' M6 straps. The allowed static drop
of 2% per rail is shared out as 1.6% for the top and 0.4% inside the tile, because the two drops add. The analysis feeds
each rail only at source points on the M9 straps under each pad, takes 2 mW for each SRAM, and loads each tile's supply
pins with the tile's own power from its sign-off run.

Status
------

RTL freeze is declared at the commit that adds this section. Every RTL change after it needs a reason from a report, a
review or a failing test. The RTL passes every run of the top-level testbench at ``LIST_DEPTH`` = 8, and coverage is at
99.4% of lines and 99.2% of branches at the top.

The die outline is fixed with the freeze. The tile is 77.0 um wide, and its height of 92.88 um comes from the synthesized
area at 62% utilization. The width is eight tiles, seven 9.990 um channels and two 5.022 um margins. The height is two
tiles, the 129.870 um spine and two 1.890 um margins, so the die is 695.974 x 319.410 um (2.18:1), an area of
222,301.1 um\ :sup:`2`. The top implementation guide gives each of these sizes with its reason.

Release 1.0 is declared on run r18: the RTL, constraints, flow and limits of commit 0ebc3a6, whose ``make signoff``
from a clean checkout gave SIGNOFF PASS with ``--release`` at both levels (28 checks for ``smp_tile``, 30 for
``smp_top``) and passed every own check. Release 1.1 is declared on run r22: the RTL, constraints, flow and limits of
commit 921f4d3, which repair three faults of release 1.0 (a late ``list_clear`` at the tile, the top's views over the
input slew, the tile's scan pins against the top's chain order). Its ``make signoff`` gave SIGNOFF PASS with
``--release`` at both levels and passed every own check, and ``make handoff`` ran on its tree. What is closed and
open at each release is listed in the README's release sections.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Width
     - 695.974 um = 2 x 5.022 + 8 x 77.0 + 7 x 9.990
   * - Height
     - 319.410 um = 2 x 1.890 + 2 x 92.88 + 129.870
   * - Area (``die_area_um2``)
     - 222,301.1

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checked by
   * - The weight stream's eight column gates in ``smp_wgt_in`` open while ``wgt_ready`` is high, in place of each
       accepted beat (``wgt_valid`` and ``wgt_ready``). The tiles and the east stage take the data with ``west_valid``
       only, so data taken without a beat is never used.
     - Run r07: with its 450 ps outside the block, ``wgt_valid`` reaches the gate enables after the gates' clock pins,
       which arrive 250 ps before the registers behind them. Setup misses by 95.6 ps on 7 enables after the clock tree,
       and neither moving the enable logic nor cloning the gates helped.
     - ``signoff`` on the changed RTL: the top-level testbench (15 of 15 items), mutants (93.3%, control 90.0%) and
       coverage (99.4% of lines, 99.2% of branches). The layout of run r07 predates the change.
