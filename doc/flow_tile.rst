Tile implementation
===================

The tile (``smp_tile``) is hardened once and placed sixteen times in the top, eight above the spine and eight below it,
mirrored. It is built with OpenROAD-flow-scripts (ORFS) on ASAP7. The project's own scripts are hooked into the ORFS
stages, and they find every object by query, so the same scripts serve the top level with its own settings.

.. list-table:: Files of the tile flow
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``flow/smp_tile/config.mk``
     - ORFS settings of the tile, by stage
   * - ``flow/smp_tile/targets.toml``
     - Floorplan and scan targets, checked after placement
   * - ``flow/smp_tile/floorplan.tcl``
     - Outline from the synthesized area
   * - ``flow/smp_tile/pins.tcl``
     - Pin sides, scan port order and clock pin
   * - ``flow/smp_tile/pdn.tcl``
     - Power grid
   * - ``flow/common/asap7.mk``
     - Synthesis, corner, repair and scan settings shared by both levels
   * - ``flow/common/orfs.mk``
     - How ORFS is called, with the thread count and the cells it must not use
   * - ``flow/common/scan_swap.tcl``
     - Replaces every flop by a scan flop
   * - ``flow/common/scan_stitch.tcl``
     - Stitches the chains in placement order
   * - ``flow/common/pre_cts.tcl``, ``post_cts.tcl``
     - Clock wire estimate, and repair after the tree
   * - ``constraints/smp_tile/func.sdc``, ``shift.sdc``
     - Constraints of the functional and the scan shift mode
   * - ``scripts/check_placed.py``
     - Holds the placed database and the settings to the targets

Running the flow
----------------

You run each stage from the project's root. Every target builds the stages before it when they are out of date, and
every stage writes its own database under ``build/smp_tile/results/asap7/smp_tile/base/``, so a later stage can start
again from the one that changed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Stages
     - Database
   * - ``tile-synth``
     - Yosys synthesis
     - ``1_synth.odb``, netlist ``1_2_yosys.v``
   * - ``tile-floorplan``
     - Outline, scan flop swap, taps, power grid
     - ``2_floorplan.odb``
   * - ``tile-place``
     - Global placement, pins, chains, port buffers, detailed placement
     - ``3_place.odb``
   * - ``tile-cts``
     - Clock tree and repair at both corners
     - ``4_cts.odb``
   * - ``tile-route``
     - Global and detailed routing
     - ``5_route.odb``
   * - ``tile-final``
     - Final report and GDS
     - ``6_final.odb``, ``6_final.gds``
   * - ``tile-check``
     - The placement check
     -

For example::

   make -f flow/smp_tile.mk tile-place
   make -f flow/smp_tile.mk tile-check

ORFS runs on four threads unless you set ``ORFS_NUM_CORES``. Logs are in ``build/smp_tile/logs/`` and reports in
``build/smp_tile/reports/``. ORFS does not track the hook scripts, so after you change one, remove the results of its
stage and run the target again::

   make -f flow/smp_tile.mk tile-clean-place tile-place

Synthesis
---------

Yosys reads the RTL with the slang front end and keeps the module hierarchy, so every cell name starts with its unit
(``u_post``, ``g_list[0].u_list``). Adders are not mapped to the kit's full-adder cells, and the low-threshold cells come
first in the mapping, because the stock settings leave the arithmetic short of 1.111 ns at the slow corner. ``DFFHQx4``
is the only flop with a Q output and has no scan twin, so it is excluded and every register is mapped to a ``DFFHQN``
flop. The clock gates are the ``ICGx1`` cells inside ``smp_clock_gate``, and the flow adds no others.

Floorplan
---------

The tile is 77.0 um wide, so that eight tiles and seven 10 um channels span the die. Its height follows from the area.
``floorplan.tcl`` adds up the cell area of the synthesized netlist, counting each flop as the scan flop that will replace
it, and sets the core to 62% utilization:

.. math::

   h_\mathrm{core} = \frac{A_\mathrm{cells}}{0.62 \, w_\mathrm{core}}

rounded up to whole pairs of rows (0.54 um). The core is inset by 1.08 um on every side, so the die is the core plus
2.16 um in each direction. The script records the area it used in the database, and the placement check recomputes the
utilization from it.

.. list-table:: Outline of the current RTL
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cell area with scan flops
     - 4,205.9 um2
   * - Core
     - 74.790 x 90.720 um
   * - Die
     - 77.000 x 92.880 um
   * - Utilization of the core
     - 62.0%

Pins
----

Every signal pin lies on the south edge, on M5, because that edge faces the spine. The scan inputs are grouped in chain
order in the last 6 um at the east end and the scan outputs at the west end. The pin placer is given the first 6 um for
the outputs and put them at 5.3 to 7.4 um in run r20. The top threads its
chains through the tiles from the east, so the outputs of one tile face the inputs of the next column's tile across the
channel. The clock pin is fixed on the M5 track at the middle of the edge, under the centre of the tile's clock tree. The
other pins are placed by the pin placer next to the registers they feed, at least six tracks (0.288 um) apart, which
spreads them over the whole edge. The fixed clock pin is not held to that spacing: in run r20 it lies one track from
``beat_data[42]``.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Layer
     - Shape
     - Use
   * - M1, M2
     - 0.018 um rails
     - Follow the rows, one rail per row boundary
   * - M5
     - 0.12 um straps, 5.4 um pitch
     - Vertical, join the rails
   * - M6
     - 0.288 um straps, 5.4 um pitch
     - Horizontal, the tile's supply pins

The top's M7 straps land on the M6 straps, so the tile needs no ring.

Scan
----

After the floorplan, ``scan_swap.tcl`` replaces every ``DFFHQN`` flop by ``SDFHx1_ASAP7_75t_R``, keeps its name and its
clock, data and output nets, and ties its scan enable to ``scan_en``. It stops with an error if any other register is
left, except the clock gates. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_stitch.tcl`` sorts the flops by
height into eight bands of equal count, one chain per band with chain 0 at the bottom, and orders each band from east to
west (``SCAN_BAND_START``) in narrow slices, up one slice and down the next. It stitches once on the placement without
pins, so that the placer sees the chains, and again on the final global placement. The flop has only a QN output, so
each chain inverts at every flop.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Mode
     - Period
     - ``scan_en``
     - File
   * - func
     - 1111 ps
     - held at 0
     - ``constraints/smp_tile/func.sdc``
   * - shift
     - 10000 ps
     - held at 1
     - ``constraints/smp_tile/shift.sdc``

Both modes derate cells and nets by 5% early and late, with 35 ps of setup and 10 ps of hold uncertainty. Every port has
65% of the period outside the tile, counted from the mean clock arrival at the registers, with a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load. The flow times ``func.sdc`` with ``SDC_SCAN_ENABLE_FREE`` set, which leaves ``scan_en`` free, so
that the scan paths are repaired for hold at 1.111 ns. Paths from ``scan_en`` then get nine periods, as the enable only
has to settle within one shift cycle. That exception rests on the shift mode, which leaves ``scan_en`` free and times
its tree to every flop and clock gate at the 10 ns shift clock with the port budget, at SS for setup and FF for hold. Timing views of the tile are written with ``SDC_TIMING_VIEW`` set, which leaves the
drivers off the ports.

Timing views
------------

``make tile-views`` writes a Liberty view of the routed tile for each corner, each in a session of its own, since with
several corners loaded the fast view takes the slow corner's clock-to-output. ``write_timing_model`` gives each setup
and hold check a single value, at the slew that the SDC sets on the input. The top drives some tile inputs far slower
than a port buffer does: in run r08 the configuration inputs saw 288 ps, and a view written with the ``BUFx4`` driver
read those paths 50 ps too kindly against the flat timing. ``flow/common/write_views.tcl`` therefore writes the model at
input slews of 10, 40, 80, 160 and 320 ps (``VIEW_SLEWS``), and ``flow/common/merge_views.py`` merges the five into one
view whose checks are tables over the input pin's slew. The merge stops if the five views differ anywhere but in the
values of their checks.

The views still carry no derate, because ``write_timing_model`` times the tile without the SDC's 5% derates, and they
assume a sharp clock edge at the tile's clock pin. The top's layout flow covers the derate with 12 ps more setup
uncertainty on the tiles' clock pins (``SDC_TILE_SETUP_MARGIN``), and the flat timing of the hierarchy checks both.

Vt recovery
-----------

Synthesis and repair use SLVT and LVT cells freely, so the routed tile is brought to the specification's Vt mix in
``make tile-final``. ``flow/common/vt_recover.tcl`` runs in a session of its own on ``6_1_fill.odb``. It extracts the
routed wires, loads them at both corners, and moves every standard cell outside the clock tree to RVT, or an SLVT cell
to LVT, where the paths through the cell keep 15 ps of setup slack at SS (``VT_SETUP_MARGIN``). It moves all candidates
at once, reads the parasitics again, and takes back the cells whose paths miss the margin, round by round, because a new
master drops the extracted parasitics of the cell's nets. The RVT XOR2, XNOR2 and HAxp5 cells have different timing arcs
in their SS and FF views, so those cells move to LVT only. The moves go to ``vt_moves.tcl`` in the results folder, and
``flow/common/vt_apply.tcl`` applies them at the start of the final report, which then writes the database, netlist,
SPEF and GDS. The three Vt of a cell share one layout, so no routing changes. ``make vt-mix`` with
``VT_TILE_DB`` set reports the shares and the leakage at TT of any database.

Checking a placed tile
----------------------

``scripts/check_placed.py`` reads ``flow/smp_tile/targets.toml`` and holds ``3_place.odb`` and the settings in
``config.mk`` to it: utilization, core inset, pin sides and layers, supply pins, macros, the scan chains (count, coverage,
balance and placement order) and the routing and grid layers. It prints one line for each check and ends with the count
of passed and failed checks. With ``--selftest`` it runs the same checks against the wrong targets and settings in
``tests/cases/check_placed/``, and passes only if each of them fails::

   openroad -python -exit scripts/check_placed.py smp_tile build/smp_tile/results/asap7/smp_tile/base/3_place.odb --selftest

Results
-------

Figures are at SS for setup and FF for hold, with 5% derates. Run r03 gives the placement and run r02 the later stages,
where the clock tree is balanced by ``flow/common/balance_clock.tcl`` before hold repair and the timing views are written
by ``make tile-views``, one corner a session, from ``flow/common/write_views.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um2), utilization
   * - Detailed placement
     - +17.6
     - -3.3 (ideal clock)
     - 4,151, 61%
   * - Clock tree
     - +9.1
     - +11.5
     - 4,437, 65%
   * - Detailed route and final
     - +40.1
     - +9.6
     - 4,440, 65%

The finished RTL gave 30,333 cells after synthesis (3,915 um2) at ``LIST_DEPTH`` = 8.
