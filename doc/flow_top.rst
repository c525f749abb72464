Top implementation
==================

The top level (``smp_top``) places the sixteen hardened tiles in two rows of eight around a horizontal spine, which
holds the top's own logic and its ten SRAMs. The upper tiles (``u_tile_0`` to ``u_tile_7``, west to east) are upright
with their pins on the south edge, and the lower tiles (``u_tile_8`` to ``u_tile_15``) are mirrored (MX), so that
every tile's pins face the spine. The top is built with OpenROAD-flow-scripts (ORFS) on ASAP7, with the settings and
hooks that it shares with the tile. Its own scripts find the tiles and SRAMs by their masters and derive every size
from the tile's outline, so the floorplan follows the tile when the tile grows.

.. list-table:: Files of the top flow
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``flow/smp_top.mk``
     - Make targets of the top
   * - ``flow/smp_top/config.mk``
     - ORFS settings of the top, by stage
   * - ``flow/smp_top/sizes.tcl``
     - Sizes of the floorplan and the bump array, derived from the tile and SRAM masters
   * - ``flow/smp_top/die.tcl``
     - Die outline, before ORFS makes the floorplan
   * - ``flow/smp_top/floorplan.tcl``
     - Tiles, SRAM pairs, keep-outs and the pins of the west edge
   * - ``flow/smp_top/pdn.tcl``
     - Power grid from M1 to M9
   * - ``flow/smp_top/bumps.tcl``
     - Supply pins on M9 under the bumps
   * - ``flow/smp_top/scan_stitch.tcl``
     - Scan chains through the top's flops and every tile
   * - ``flow/smp_top/ir.tcl``
     - Static IR drop, fed at the bumps
   * - ``flow/smp_top/pre_fill.tcl``
     - SRAM pair clocks by Vt, hold ECO on the routed top, clock arrival of each sink group
   * - ``flow/smp_top/sram_clock.tcl``
     - SRAM pair clock arrivals by Vt on the routed wires
   * - ``flow/smp_top/final_report.tcl``
     - Resistance of M8 and M9 for the final report
   * - ``flow/smp_top/targets.toml``
     - Floorplan and scan targets, checked after placement
   * - ``constraints/smp_top/func.sdc``, ``shift.sdc``
     - Constraints of the functional and the scan shift mode

Outline
-------

The die is derived from the tile, the tile channels, the spine and the margins. Every length is rounded to the
placement grid (0.054 um across, 0.27 um rows).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Size
     - Value
     - Reason
   * - Tile channel
     - 9.990 um
     - 10 um, within the 12 um limit for plain channels
   * - Margin west and east
     - 5.022 um
     - Half a channel, so the outer columns see the same space as the inner ones
   * - Margin north and south
     - 1.890 um
     - Keeps the tiles' outer edges off the die edge
   * - Spine
     - 129.870 um
     - The 84 um SRAM plus 46 um of M1 to M4 for horizontal wires, 22.95 um above and below the SRAMs
   * - Die width
     - 695.974 um
     - 2 x 5.022 + 8 x 77.0 + 7 x 9.990
   * - Die height
     - 2 x 1.890 + 2 x tile height + 129.870
     - 313.47 um for the planned 90 um tile, 319.41 um for the 92.88 um tile at ``LIST_DEPTH`` = 8

At the planned tile of 77 x 90 um the die is 695.974 x 313.47 um, which is 2.22:1. The tile's own run gives a tile of
77.0 x 92.88 um at ``LIST_DEPTH`` = 8, from its synthesized area at 62% utilization, and the die becomes
695.974 x 319.41 um, which is 2.18:1. The width stays, because the tile keeps its width, and only the height follows the
tile.

Tiles and channels
------------------

The columns stand at a pitch of one tile width plus one channel. ``place_macro`` puts each tile on the tracks of its
pins, which moves it by up to 0.05 um, so the channels measure between 9.97 and 10.02 um. The channels and the margins
carry wires only. Placement blockages cover them, and the flow removes every row outside the spine before the tap
cells go in, so no cell, tap or endcap lands beside a tile. The rows of the spine stop 2 um short of every tile and
SRAM (``MACRO_ROWS_HALO_X`` and ``_Y``), which keeps the tiles' pin edges and the SRAM pins clear.

Spine
-----

The west end of the spine holds the port registers, the weight input registers, the request parser and the token
buffer. The SRAM block sits in the middle of the die. It holds five pairs of SRAMs, west to east: bitmap bank 0,
bitmap bank 1, activations, bitmap bank 2 and bitmap bank 3. In each pair the row-0 SRAM is mirrored (MY) and sits west,
the row-1 SRAM is upright and sits east, so that the pins of both face one channel of logic between them. The pairs
stand back to back, 4 um apart, where only the SRAM halos reach, and a blockage keeps that gap empty. The merge sits in
the middle with the activation pair.

Each pair channel is 13.986 um wide. A pair has 276 SRAM inputs (128 data, 8 address, write and chip enable, for each
of two SRAMs), and each needs about five hold buffers, since the SRAM wants 50 ps of hold at every corner.

.. list-table:: Pair channel
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Count
     - Area
   * - Hold buffers (``BUFx2``, 0.073 um\ :sup:`2`)
     - 1,380
     - 100.6 um\ :sup:`2`
   * - Registers at the SRAM inputs (``SDFHx1``, 0.365 um\ :sup:`2`)
     - 276
     - 100.6 um\ :sup:`2`
   * - Registers that capture the read words
     - 256
     - 93.3 um\ :sup:`2`
   * - Total
     -
     - 294.5 um\ :sup:`2`

At 50% density these cells need 7.0 um of the 84 um SRAM height, and the two 2 um halos bring the channel to 11.0 um.
The flow takes 14 um, which leaves room for the read-modify-write logic of the bitmap and for repeaters.

Ports
-----

Every port sits on the west edge, within the height of the spine, since the tile rows leave no room for wires between
the die edge and the tiles. The ports alternate between M4 and M6 at a step of 0.106 um, so pins of one layer stand
0.213 um apart (4.4 tracks of M4, 3.3 of M6). An empty slot separates the groups. The halves of the weight bus sit on
the side of the spine that they feed.

.. list-table:: Port order, north to south
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Count
     - Destination
   * - ``wgt_data[0]`` to ``[511]``
     - 512
     - Upper tiles, along the upper side of the spine
   * - ``wgt_valid``, ``wgt_ready``
     - 2
     -
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - The clock enters at the middle of the west edge
   * - ``req_valid``, ``req_ready``, ``req_data``
     - 66
     -
   * - ``tok_valid``, ``tok_ready``, ``tok_data``
     - 66
     -
   * - ``wgt_data[512]`` to ``[1023]``
     - 512
     - Lower tiles, along the lower side of the spine

The 1,177 ports need far fewer tracks than the west edge offers. Within the spine, less 2 um at each end, the edge has
2,622 tracks of M4 and 1,966 of M6, and over the whole die height 7,937 and 5,952. No port moves to another edge.

Track budget through the SRAM block
-----------------------------------

A vertical cut through the SRAM block crosses the SRAMs, which block M1 to M4 over their 84 um, and the two bands of
22.95 um above and below them. Horizontal wires cross the cut on M2 and M4 in the bands and on M6 over the whole spine,
less the M6 straps of the grid. M7 runs north to south and adds nothing across a vertical cut. It carries, with M5, the
vertical wires that cross the SRAM block from one band to the other.

.. list-table:: Tracks across a vertical cut
   :header-rows: 1
   :widths: 30 25 20 25

   * - Layer
     - Height
     - Pitch
     - Tracks
   * - M2
     - 2 x 22.95 um
     - 0.036 um
     - 1,275
   * - M4
     - 2 x 22.95 um
     - 0.048 um
     - 956
   * - M6
     - 129.87 um, less 12% of straps
     - 0.064 um
     - 1,785
   * - Total
     -
     -
     - 4,016

The global router keeps 25% of every layer free, and M2 also serves the cells in the bands, so you should count on
about half of M2. That leaves about 2,500 tracks per cut. The busiest cuts are the west edge of the block (in tile
column 2) and the middle of the die (between columns 3 and 4), where the list heads arrive at the merge.

.. list-table:: Wires across the two busiest cuts
   :header-rows: 1
   :widths: 56 22 22

   * - Group
     - West edge of the block
     - Middle
   * - Weight beats to the tiles west of the middle (64 bits a tile)
     - 256
     - 0
   * - Weight beats to the middle register for columns 4 to 7
     - 512
     - 512
   * - Beat controls
     - 6
     - 6
   * - List heads, 46 wires a tile (6 tiles, 8 tiles)
     - 276
     - 368
   * - List control (``cand_row``, ``cand_pop``, ``cand_pop_row``, ``post_busy``)
     - 24
     - 32
   * - Activations, two branches of 32
     - 64
     - 64
   * - Penalty bits, 8 a tile
     - 48
     - 128
   * - Row parameters and list clear, two branches
     - 74
     - 74
   * - Request data to the SRAMs (history and activation writes)
     - 142
     - 142
   * - Sampler parameters and merge output
     - 322
     - 322
   * - Reset, scan enable, clock trunk
     - 10
     - 10
   * - Total
     - 1,734
     - 1,658
   * - Share of the 2,500 usable tracks
     - 69%
     - 66%

The counts take the worst place for every unit that the placer may move (the sampler west of both cuts, all penalty
bits through the middle).

Power grid
----------

The grid runs from M1 to M9. M8 and M9 carry power only, and the top's M7 straps land on the tiles' M6 straps, which
are the tiles' supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 44

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails of the spine's rows
   * - M5
     - 0.12 um
     - 5.4 um
     - Spine straps; over the SRAMs 2.7 um, across their M4 rails
   * - M6
     - 0.288 um
     - 5.4 um
     - Spine straps, also over the SRAMs
   * - M7
     - 0.544 um
     - 5.4 um, 2.7 um over the tiles
     - Straps to the tiles' M6 straps and the spine's M6 straps
   * - M8
     - 2.0 um
     - 6.0 um
     - Horizontal mesh over the whole die height, from 3 um above the lower edge
   * - M9
     - 4 x 2.0 um, 3 um apart
     - 50 um
     - Four straps of a rail under each column of its bumps

Power enters from bumps, one VDD and one VSS every 50 um in each direction, each a 16 um pad. The VSS bumps sit half a
pitch off the VDD bumps in both directions, and the array is centred on the die. At 695.974 x 319.41 um that gives 98
VDD and 84 VSS bumps. The four M9 straps of a rail span 17 um under each column of its pads, each with its middle
inside the pad, and the pieces of them inside each pad are the top's supply pins.

The IR solver feeds a tile's current in at the middle of each of the tile's pin straps, so each tile's 48 mW enters
along one vertical line at the tile's centre. From there the current climbs through M7 to M8, runs sideways on M8 to
the nearest M9 column of its rail, and down that column to the pads. The tile grid places a VDD and a VSS strap of M7
0.336 um either side of the feed line, found from the tile's pin geometry, and the other M7 straps over the tile follow
at 2.7 um. They take 40% of the M7 tracks over the tiles, where top signals only cross. Over the spine the M7 straps
keep their 5.4 um pitch and take 20% of the tracks.

The sideways run on M8 sets most of the drop, and the layer is already at its limits: the deck allows M8 straps no
wider than 2 um, and wide metal needs 1 um of space, so a rail has at most a third of M8. M9 has the same 2 um limit
in the kit's rules (M9.W.5), but the deck implements it as two sizings of -1 um and flags only M9 wider than 4 um, so
``scripts/check_placed.py`` fails on any M8 or M9 supply shape wider than 2 um (``max_supply_width_um`` in
``targets.toml``). Until run r16 the M9 straps were 3.6 um wide, which passed the deck. pdngen silently drops an M9
strap closer than about 3 um to the next one (with 1.5 um gaps it kept every other strap), so four straps of 2 um fill
a pad with 8 um of M9 against the earlier 10.8 um. The tile columns stand at
86.99 um and the bump columns of a rail at 50 um, so some tile centre always lies about 20 um from the nearest column
of one rail. The centred bump array already gives the least such distance (20.03 um), so the bump origin stays.

Above M6, ``add_pdn_connect`` uses a cut pitch of 0.078 um between M6 and M8 and of 0.114 um between M8 and M9, which
keeps the vias to the deck's spacing rules.

IR drop
-------

``make -f flow/smp_top.mk top-ir`` solves both rails on the placed database. It also writes the feed points of both
rails for sign-off's ``[power]`` table to ``ir_sources.toml`` among the reports. It feeds each rail only at its bumps, at
the nodes of its M9 straps under each 16 um pad. It uses the kit's sheet and via resistances and takes those of M7 for
M8, M9 and their vias, which the kit leaves out, as sign-off does. The cells draw their power at the typical corner with
the default activity, each SRAM draws 2 mW, and each tile draws the power given by ``TILE_POWER_MW`` (49 mW unless you
set it, as in ``TILE_POWER_MW=48 make top-ir``). The run fails where the drop of a rail is over 1.6% of 0.7 V, or where
a tile sees no drop, since such a tile draws nothing from the grid.

.. list-table:: IR drop at 48 mW a tile (estimate, run r04)
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Drop
     - Worst instance
   * - VDD
     - 9.38 mV (1.34%)
     - ``u_tile_9``
   * - VSS
     - 9.82 mV (1.40%)
     - ``u_tile_14``

Both rails meet the top's share of 1.6%, with about 0.2 points left for a tile that draws more than its estimate
(roughly 10 mW a tile). These figures are estimates. The tile power of 48 mW comes from the tile's placed netlist at
the typical corner with 20% input activity, before its clock tree, and the SRAMs' 2 mW is the specification's figure.
Sign-off takes each tile's power from its own run and the top's from the workload. The worst tiles are those whose
centre lies 20 um from the nearest M9 column of a rail (``u_tile_9`` for VDD, ``u_tile_14`` for VSS). Run r04 gives
the steps from the first grid (1.84% and 1.68%) to this one.

Scan
----

The flow first stitches the top's own flops into eight bands of equal count, each threaded west to east from
``scan_in[i]``. From the east end of band i the chain then runs through chain i of every tile, column by column from
the east, the lower tile before the upper one. Each tile threads its chains from its scan inputs at the east end of its
edge to its scan outputs at the west end, so each hop into the next column meets facing pins across the 9.990 um
channel. A lockup latch (``DLLx1``) follows each tile, placed in the spine in front of the tile's scan output, and a
scan flop beside the port drives ``scan_out[i]``.

Placement
---------

The placed top of run r03 has 134,173 um\ :sup:`2` of design area, macros included, at 60% utilization. The pair
channels fill only partly before the clock tree, since hold repair adds its buffers after the tree.

.. list-table:: Timing at placement, ideal clocks, estimated wires (run r03)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Worst slack
     - Total negative slack
   * - Setup, both corners
     - +45.8 ps
     - 0 ps
   * - Hold, both corners
     - -10.2 ps
     - -33.0 ps

The tile's timing views for these figures come from the tile's placed database, before its clock tree.

Clock gates
-----------

Global placement pulls a clock gate towards the sources of its enable, which left the gates of the weight stream up to
276 um from their registers in run r05 and made both the gated branch and the enable path long. After global
placement ``flow/smp_top/place_gates.tcl`` therefore moves every gate to the middle of its registers, together with
an enable gate that serves it alone, and detailed placement legalizes them.

Clock tree
----------

The top's tree is built in three parts. ``flow/smp_top/pre_cts.tcl`` places the spine's part by hand: a trunk of
three buffers from the west pin along the spine's middle line to the SRAM block's west edge, a fourth buffer and the
root in the row band above the SRAMs, then balanced pairs of branches to one node per tile column: a repeater in the
band 1.5 column pitches to each side of the root, halves on the middle line west and east of the SRAM block, and
quarters in the band. Until run r12 the last trunk buffer, the root and the repeaters stood in pair channels on the
middle line. The global route took the root's net over the SRAMs on M6 and down the channels partly on M3, 312 um of
wire for 205 um between its pins, and the stage from the root to each repeater took 171 and 117 ps at SS by the
global-route estimate against 62 ps by the tree's estimate, so that the spine's halves arrived 54 ps apart once routed.
The band's wires run straight: there the quarters' stages took 99 ps by the tree's estimate and 102 to 106 ps by the
global route's. With the trunk in the band, on r12's placement (run r14), the global route's estimate put the mean
register arrival 22 ps after the tree's estimate at SS (r12: 153 ps) and every column node within 15 ps of it, and
hold at global route started at -13.9 ps (r12: -62.7 ps). A column over the SRAM block has its node in the nearest pair channel. Each node
drives the clock pins of the column's two tiles and a delay root for the column's own sinks, which lie nearest that
column. Below the delay root one buffer feeds the column's registers and latches and another its clock gates.

Before the tree is built, the registers behind each clock gate are split in x order into groups that span at most
100 um, and every group but the largest gets a copy of the gate at its centre, on the same clock, enable and test
enable; the gate itself moves to the centre of the largest group. The placer puts some register banks both beside the
ports and far east, next to their loads: in run r08 one weight column's 128 registers spread over 340 um, and the tree
below that one gate arrived 240 ps after the earliest group, which the balance then had to add to every other group.

The tree builder then builds the trees below those buffers and behind every clock gate, and no other net. Its leaf
clusters hold at most 16 registers within 25 um (``CTS_CLUSTER_ARGS``), less than the 30 um from one pair channel to
the next, so that no leaf net reaches across an SRAM; in run r07 one that did gave its registers 201 ps of clock slew
at the typical corner. Where the builder's repair clones a clock gate for a far group of registers, ``post_cts.tcl``
renames the copy and its net (the builder's names put a prefix ahead of the hierarchy, which a SPEF reader can't
match) and buffers its registers in groups of at most 16 within 40 um. Each SRAM pair gets a leaf buffer of its own in
the channel between its two clock pins, fed by a buffer of its own beside the nearest column's delay root, and the
balance below delays the pair ahead of its leaf buffer. Until run r16 each SRAM hung on the feed net of the nearest
register leaf buffer, up to 134 um of wire away, and on the global routes of run r15 the SRAM pins came 15 to 35 ps
after the register mean at FF, against 0 to 12 ps by the tree's estimate.

Below small clock gates the builder can still leave a leaf net over registers up to 100 um apart. In run r08 all 49
register clock pins over 60 ps of slew at TT sat on five such nets, the worst at 96.6 ps. ``post_cts.tcl`` therefore
splits every leaf net whose registers span more than 40 um (x plus y) or number more than 16, in the same way, and gives
each further run a copy of the leaf buffer on the same input net, so that every register keeps its count of clock
levels. Run r09 split 22 nets with 45 copies, but its routed top still had 176 pins over 60 ps at TT: the builder had
left some leaf buffers up to 47 um from compact clusters of registers. Every leaf buffer that drives registers alone
now moves to the centre of its registers, with the builder's dummy loads on its net. On the placement of run r09 that
moved 640 buffers and took the register clock pins over 55 ps at SS from 168 to 32 by the placement estimate.
The scan lockup latches count as registers in this split. In run r10 the eight lockups after tile 12 shared a leaf net
with three flops 38 um from its buffer, and were the worst clock pins at TT (76.9 ps), because the split had passed
over a net with a latch on it.

Two steps then align the arrivals. First, each column's delay root is delayed by a chain of ``BUFx4`` cells until
the column's registers arrive with the tile registers, which is the tile pin arrival plus the tile's insertion delay
from its view. The chain takes the counts of the SLVT, LVT and RVT cells that give the least error over both corners,
since the three flavours scale differently from SS to FF. Second, ``flow/common/balance_clock.tcl`` brings every clock
gate's group, leaf buffer group, tile pin and SRAM pin to the latest group at SS. An SRAM pair's delay goes ahead of
its own leaf buffer, which then drives the short wire to the two pins. The delay cells scale by about half from SS to FF, less than
the tree, so the FF target is the arrival that those cells give most groups, and the fit minimizes the larger miss of
the two corners (``CTS_BALANCE_FIT_CORNERS``). The tile fits SS alone.

Once the leaves exist, ``flow/common/scan_hops.tcl`` puts one ``BUFx2`` ahead of the SI pin of every scan flop that
hangs straight on another scan flop's QN across two leaf nets (``SCAN_HOP_CELL``). Such a hop has nothing but wire
between the registers, and the two leaves can arrive some 20 ps apart at FF once routed, more than the tree's
estimate. In run r15 one such hop, from ``u_req_parse/act_write_data[44]`` to ``u_sampler/tag_q[6]``, was the routed
top's last hold miss (-1.9 ps at FF). The chains are stitched before the tree, so the leaves are only known here. On
the placement of run r16, 4,057 of the 6,698 bare hops crossed leaves, and the hold repair after the tree then added
1,283 buffers (r15: 1,896).

Repair after global routing
---------------------------

The flow repairs slew, setup and hold on the global routes and then routes the changed nets again, without looking at
them once more. In run r07 that left SRAM write data nets, each shared by three SRAMs across the block, at up to
676 ps of slew by their global-route estimate and 543 ps once routed, against the SDC's 320 ps. The top therefore runs
``flow/common/grt_repair.tcl`` at the end of global routing: it estimates the wires again from the final global
routes and repeats the repair of slew, setup and hold with an incremental global route after each, until no slew is
over, for at most three rounds. On the routes of run r07 the second round left no slew over. It reads the SDC again on
the global routes' estimate first and after each round, since the SDC written after the tree keeps the port budgets
of the tree's estimate, and in run r12 the global routes put the mean register arrival 153 ps later at SS. Hold goes to
the flow's repair first. The mend of ``flow/common/mend_hold.tcl`` then takes what is left, in at most two rounds,
because each of its buffers reroutes its nets at once on the global routes: in run r12, with the mend alone, its first
round took 70 minutes for 1,867 endpoints.

Two margins in that step cover what the detailed route changes. The detailed route made some long nets slower than
their global-route estimate: in run r08 a 156 um net from a port buffer went from 275 ps to 344 ps. The repair
therefore holds slews 25% under the limit (``GRT_REPAIR_SLEW_MARGIN``). Paths from the inputs run on long wires too,
whose estimate was slower than the routed extraction: the path from ``req_data[62]`` lost 23 ps of hold at FF from
global to detailed route. For the hold repair of this step the min input delays are lowered by 25 ps
(``GRT_REPAIR_INPUT_HOLD_MARGIN``), and the SDC is read again afterwards. The margin did not cover every net: in run
r10 a 215 um net into a port register came out of the detailed route at 385 ps. The repair therefore also buffers
every wire longer than 150 um (``GRT_REPAIR_MAX_WIRE_LENGTH``), which in r10 would have touched 76 of 53,821 driven
nets.

A repair on the routed database itself was tried as well: extraction, repair of slew, setup and hold, the changed cells
legalized with the others locked, their nets' wires taken out, and the detailed router run again. With the wires
extracted in the same session (run r08) the router's first iteration grew to 761,778 violations at 20% of the die. With
the final SPEF read instead (run r09) it behaved as in a normal route, 2,111 violations after its first iteration, but
it worked through the whole die at the pace of a full route and was stopped in its second iteration. It is not part of
the flow.

Hold ECO on the routed top
--------------------------

The last clock and hold fixes are made on the routed top, in the fill stage ahead of the fillers
(``flow/smp_top/pre_fill.tcl``). The routed database is first extracted in a session of its own and read back at both
corners with the SDC. Extraction in the same session rewrites the wires under the router: a routed-database repair of
run r08 that did so saw 761,778 routing violations a fifth of the way through, and the first trial of this step 305,544
a tenth of the way through.

The balance sets each SRAM pair's delay on placement parasitics, and the routed feed wires move the pairs: on the
routed top of run r16 the pairs lay 15 ps before to 37 ps after the register mean at SS, where the tree's estimate had
them within 13 ps of each other, and the early pair's inputs were the top's worst setup paths. ``sram_clock.tcl``
therefore moves, in each round, one clock cell of every pair outside 10 ps of the mean (``SRAM_CLOCK_WINDOW``) by one
Vt: the cell nearest the SRAMs that serves the pair alone and can still move that way. A move that leaves the pair
further out is taken back. Offline, on r16's routed database, eight rounds brought the pairs to within 12.4 ps and
the worst setup from -36.9 to -25.3 ps.

``flow/common/hold_eco.tcl`` then puts a chain of ``BUFx2`` cells straight ahead of every endpoint under 12 ps of hold
at FF (``HOLD_ECO_MARGIN``), one for each 8 ps that it lacks (``HOLD_ECO_STEP``), where its setup slack keeps 40 ps
over the chain at 20 ps a buffer at SS. The new buffers are legalized with every other cell locked, and an incremental
global route gives their nets guides. Then every signal and clock net's wires are removed (``HOLD_ECO_ROUTE_ALL``),
and the detailed route starts again from every net's guides. No clock cell moves for hold.

Run r20 kept the wires of every net that the round had not cut, and its ECO route stopped in the third pass with
DRT-1231 on the scan enable pin of ``u_sampler/g_bank[1].u_noise_bank/stage[5][0]``, a flop that the round had not
touched. The router raises that error where a pin that a worker must connect has none of its access points inside the
worker (OpenROAD's source, ``FlexDRWorker::initNet_term_helper``). It works out every pin's access points again at its
start, while a kept wire ends where the first route reached the pin. That this was the case at r20's pin is inferred
from the source and was not traced in the router. With every wire removed, no net keeps such an end. The 12 ps leave 2 ps over the 10 ps aimed at for the
Vt moves after it and for the difference between the flow's extraction and sign-off's.

Trial r16 tried two cheaper routes first. In the detailed route's own session a second route with every net's guides
took about as long as the first (52 minutes, and 3,500 violations halfway through its first pass), and one buffer an
endpoint would have left endpoints for a second round. Given only the changed nets' guides, the router found 1,877
violations after its first pass and stalled at about 580 in its third, since it could move no other net.

Vt recovery keeps every slew on the nets of a moved cell 20 ps under the SDC's limit (``VT_SLEW_LIMIT`` = 300 ps),
since an RVT driver has slower edges. It then mends what the routed top still misses by Vt alone (``VT_FIX``): each
cell on a failing setup path and each driver of a pin over the slew limit goes one Vt faster, and each cell on a
failing hold path one Vt slower where its setup slack keeps the margin, for at most three rounds. The three Vt of a
cell share one layout, so no wire changes. In run r08 this took setup from -15.7 to +0.8 ps with 22 cells; it found no
cell to slow on the failing hold paths, which are RVT already. A setup path counts as failing under 22 ps
(``VT_FIX_SETUP_MARGIN``). With 10 ps, run r21's stage ended at +10.1 ps, sign-off read +4.5 ps and the flat timing
-1.9 ps on the same weight input. At 22 ps, on the same filled database, the stage moved 588 cells against 94, and the
flat timing read +10.1 ps with hold unchanged (trial t21; run r22 gave the same, with sign-off at +16.54 ps). The
flat timing reads the input paths 6.4 ps worse than sign-off because, with the tiles as cells, the SDC's mean clock
arrival counts the tile registers and names one of them as the budgets' reference pin (run r22; integration notes,
section Tile timing views).

The balance works on placement parasitics, and the routed wires move some groups. In run r10 the group of
``u_wgt_in/act_load`` came 79.7 ps after the mean arrival at SS, against sign-off's 55.5 ps for registers on port
paths, because its delay cells sat behind a wire with 141 ps of routed slew. Before the fix, the Vt stage therefore
measures every register on a port path against the mean at SS and FF (``VT_PORT_SKEW`` = 40 ps) and moves the clock
cells that serve at most 40 registers on the path of a late or early one by one Vt a round
(``flow/common/vt_port_skew.tcl``). On r10's filled database one round moved the leaf buffer and both delay cells of
that group, and the worst port register came to +34.8 ps.

The Vt stage reads the SDC again once the routed parasitics are in (``VT_READ_SDC``). The filled database's SDC keeps
the port budgets of the global routes' mean arrival, and on run r14's routed top the stage read setup as +15.2 ps
where sign-off, which counts the budgets from the routed mean, read -4.7 ps on eleven input paths; read again, the
stage sees what sign-off sees, and on the same database (trial r14b) it left +10.7 ps and sign-off +12.0 ps. Up to
run r15 a hold miss whose data path had no cell left to slow got its capture register's clock one Vt faster instead
(``VT_HOLD_CLOCK_GROUP``). Run r14's and r15's only hold miss, -1.9 ps at FF, was such a hop, from
``u_req_parse/act_write_data[44]`` QN straight to ``u_sampler/tag_q[6]`` SI, and the leaf buffer of the sampler's
parameter registers went from LVT to SLVT, which moved every register on that leaf. The top no longer sets it: the scan
hop buffers and the hold ECO above take such misses on the data side.

Running the flow
----------------

You run each stage from the project's root. Every target builds the stages before it when they are out of date, and
every stage writes its own database under ``build/smp_top/results/asap7/smp_top/base/``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Stages
     - Database
   * - ``top-synth``
     - Yosys synthesis, with the tile as a black box
     - ``1_synth.odb``
   * - ``top-floorplan``
     - Outline, scan flop swap, tiles and SRAMs, pins, taps, power grid
     - ``2_floorplan.odb``
   * - ``top-place``
     - Global placement, scan chains, port buffers, detailed placement
     - ``3_place.odb``
   * - ``top-ir``
     - Static IR drop of the placed top
     - Reports ``ir_VDD.csv`` and ``ir_VSS.csv``
   * - ``top-check``
     - The placement check against ``targets.toml``
     -
   * - ``top-cts``, ``top-route``, ``top-final``
     - Clock tree, routing, final report and GDS
     - ``4_cts.odb`` to ``6_final.odb``

Until the routed tile's own views exist, the top reads views that ``flow/smp_top/tile_views.tcl`` writes from the
placed tile into ``build/smp_top/tileviews/``, one corner a session (``TILE_VIEW_STAGE=placed``, the default). With
``TILE_VIEW_STAGE=final`` the top reads ``build/smp_tile/results/asap7/smp_tile/base/smp_tile.lef`` and the views in
``build/smp_tile/views/``. For example::

   make top-place
   TILE_POWER_MW=48 make top-ir

Flat timing
-----------

The top's flow times the tiles through their timing views. Once both levels are routed, ``make signoff`` also times
the whole hierarchy flat with ``scripts/flat_timing.py``: the routed top with each of its sixteen tiles replaced by
the tile's own gate-level netlist and extracted wires. Paths that cross a tile edge are then timed through the real
cells and wires on both sides, and each tile's clock tree hangs on the top's tree as it does on silicon.

The script runs one OpenSTA (``sta``) session for each mode and corner, four side by side with one thread each. A
session loads one corner only: the platform's SS files of all three Vt flavours for ``slow``, the FF files for
``fast``, and the SRAM's typical view, which the SDC derates. It reads the top's SPEF first and then the tile's SPEF
once into every instance, because a net read at the top replaces whatever a tile has added to it. The mode's SDC is
read with ``::clock_tree_built`` set and the clocks propagated, as for the views of the routed top. OpenROAD can't
stand in for ``sta`` here, since its SPEF reader leaves the nets that cross into a tile without wires.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 22 48 30

   * - Input
     - Default
     - Variable
   * - Top netlist and wires
     - ``6_final.v`` and ``6_final.spef`` in ``build/smp_top/results/asap7/smp_top/base/``
     - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
   * - Tile netlist and wires
     - ``6_final.v`` and ``6_final.spef`` in ``build/smp_tile/results/asap7/smp_tile/base/``
     - ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF``
   * - Cells
     - ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` as the flow sets them
     -
   * - SRAM view
     - ``fakeram_256x128.lib`` of the platform
     - ``FLAT_SRAM_LIB``
   * - Constraints
     - ``constraints/smp_top/func.sdc`` and ``shift.sdc``
     -
   * - Results
     - ``build/flat_timing/``
     - ``FLAT_TIMING_DIR`` or ``--out``

.. list-table:: Checks of every mode and corner
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Fails when
   * - Wires
     - A driver with loads has no extracted wires, or a net has wires on only part of it. Drivers without a load, such
       as the clock tree's dummy loads and buffers whose loads were removed, have no wires to read and are counted
       in the summary.
   * - Setup and hold
     - Any slack is negative.
   * - Completeness
     - The session fails or runs past an hour, its log shows an error or a warning other than the kit's own, the top
       holds other than sixteen linked tiles, a report or a figure is missing or unparsed, or the worst path in a
       report is not the one that the figures name.

Each run writes its folder, for example ``build/flat_timing/func_slow/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``annotation.rpt``
     - Every driver without wires, and every driver with wires on only part of its net
   * - ``unannotated_loads.txt``
     - The loads of each driver without wires
   * - ``setup.rpt``, ``hold.rpt``
     - The five worst endpoints of each path group, with the clock paths expanded
   * - ``figures.txt``
     - Worst and total negative slack and the violating endpoints of setup and hold
   * - ``session.log``, ``session.cmd``
     - The session's output, and its command and settings

The summary prints one line per mode and corner, ends with the count of passed and failed runs, and is kept in
``build/flat_timing/summary.txt``. You run the selftest first, then the check::

   python3 scripts/flat_timing.py --selftest
   python3 scripts/flat_timing.py

The selftest times a small top with two tiles from ``tests/cases/flat_timing/``. The clean copy must pass, and each of
these must fail: the SPEF of ``u_tile_1`` left out, the clock period cut from 300 to 120 ps, the tile netlist missing,
and a figure deleted from a finished run.

Before the top is routed, you can try the check on another stage of the top. ``--estimate-top`` writes the netlist of
a database and its wires estimated from placement into ``build/flat_dev/``, and ``--ideal-clocks`` keeps the clocks
ideal for a database without a clock tree. Neither is a sign-off result, and the summary says so.

On the placed top with estimated wires, a session with ideal clocks took about four minutes and 4.3 GB, four side by
side with one thread each. With propagated clocks, which is how ``make signoff`` runs, one session took nine minutes
on four threads and 11.5 GB. The placed top has no clock tree, so the routed top's figures will differ. The script
starts fewer sessions side by side when less than 12 GB a session is available, and says so.
