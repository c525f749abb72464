Run r16: closure at the cause, trial on run r15's tree
======================================================

Run r16 continued a copy of run r15's build tree (commit 7e5b0dd) with the changes of commits 36e1a26 and 0c5e351:
the top from its power grid on, the tile as r15 left it. It is a trial, not a sign-off run. Its purpose was to judge
the new grid, the SRAM clock leaves, the scan-hop buffers and the hold ECO before a clean ``make signoff``. The top's
sign-off was not run on it. Every figure here is the flow's own unless it names ``signoff``.

Constraints and checks on run r15's databases
---------------------------------------------

With ``scan_en`` left free in ``shift.sdc``, ``signoff run --only timing`` passed at both levels on r15's databases,
with the same worst slacks as r15 (tile +16.0 ps setup, +10.0 ps hold; top +12.0 ps, +0.5 ps). The plain hand-off SDC
of each level, mode and corner, read by ``scripts/check_plain_sdc.py`` in a fresh OpenSTA session with the hand-off
netlist, Liberty and SPEF alone, gave sign-off's worst setup and hold to 0.000 ps in all eight cases, and the
scan-enable slack:

.. list-table:: Scan-enable slack on run r15's databases (shift mode, 10 ns)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``smp_tile``
     - +2,252.3 ps (``g_row[0].g_column[0].u_dot/pair_q[13]`` SE)
     - +28.8 ps (``g_list[1].u_list/entry[349]`` SE)
   * - ``smp_top``
     - +2,404.2 ps (``u_tile_15/scan_en``)
     - +65.3 ps (``u_wgt_in/g_west[6].column_data[34]`` SE)

``signoff run signoff/smp_tile.toml --release`` on r15's tile passed every check but ``record``, whose figures no
longer match ``runs/signoff.csv`` (20,248 timed endpoints against 16,198 recorded, since shift mode now times the SE
pins, and one exception against two); a ``--record`` run writes them anew. Coverage and mutants passed the release bars
without the tile's extra bench. ``check_placed.py`` failed on r15's routed top, as it should, with
``routing/supply_width_M9: 84 supply shapes on M9, widest 3.600 um, at most 2.0``. ``make formal-mutants`` proved both
control survivors equivalent at their readers and failed on each control mutant (6 passed, 90 s).

Power grid
----------

pdngen dropped every other M9 strap with 1.5 um gaps (42 straps a rail kept of 70), so the grid has four 2 um straps
a rail under each bump column, 3 um apart: 56 straps a rail and 392 ``VDD`` and 336 ``VSS`` supply pins (r15: three of
3.6 um, 294 and 252). The project's own IR run on the placed top, at its design estimate of 49 mW a tile, gave
``VDD`` 1.39% (``u_tile_12``) and ``VSS`` 1.46% (``u_tile_14``), against 1.34% and 1.40% at 48 mW on the 3.6 um straps
of run r04. The bump feeds for sign-off (``signoff/smp_top.sources.toml``) were written again from this placement.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r15
     - r16
   * - Scan-hop buffers
     -
     - 4,057 of 6,698 bare hops cross clock leaves
   * - Hold buffers after the tree
     - 569 repair, 1,327 mend
     - 148 repair, 1,135 mend
   * - Setup after the tree
     - -21.6 ps
     - -3.6 ps
   * - Global route before repair
     - setup -414.3 ps, hold -13.9 ps, 359 slews
     - setup -360.2 ps, hold -11.1 ps, 373 slews
   * - Global route after repair
     - setup -3.2 ps, hold +15.0 ps, 644 hold buffers, 35 min
     - setup -18.2 ps, hold +15.0 ps, 1,828 hold buffers, 38 min
   * - Detailed route
     - 62 min, 0 violations
     - 70 min, 0 violations

Each SRAM pair's leaf buffer sits between its clock pins, fed from the nearest column's delay root 42.6 to 92.3 um
away. The global route kept no overflow.

Routed top
----------

On the routed top before any ECO the flow read setup -36.9 ps (``u_bitmap/u_sram_r0_b3`` ``we_in``) and hold -12.9 ps
at FF (``u_bitmap/u_sram_r1_b1`` ``wd_in[30]``, from a gated register that the tree clocks 54 ps before the mean), with
159 endpoints under 12 ps of hold (r15: -28.1 ps and -1.9 ps before its Vt stage).

.. list-table:: SRAM clock pins against the register mean after routing, ps
   :header-rows: 1

   * - Run
     - SS
     - FF
   * - r15 (one leaf buffer an SRAM, fed from a register leaf's feed)
     - -13.5 to +19.1
     - -2.6 to +14.5
   * - r16, pair leaves as balanced on placement parasitics
     - -15.4 to +37.0
     - -16.7 to +6.1
   * - r16, after the Vt tuning of ``sram_clock.tcl`` (means of each pair)
     - -2.5 to +12.0
     - -12.4 to -1.7

The pair leaves alone did not cure the routed drift: the feed wires of up to 92 um still moved on routing. The Vt
tuning on the routed wires, in eight rounds, brought each pair within 12.4 ps, and on this database took setup from
-36.9 to -25.3 ps and hold from -12.9 to -7.2 ps (148 endpoints under 12 ps).

Hold ECO
--------

The first form of the ECO ran in the detailed route's own session after its passes. It missed 30 of its 159 buffers,
which the resizer had named inside their modules, so these stayed unplaced. Its second detailed route, with every net's
guides, worked through the whole die at the pace of the first (4,320 violations after its first pass, 3,508 halfway
through its second, 52 minutes in), and was stopped.

The ECO then moved to the fill stage. Given only the changed nets' guides, so as to keep every other wire, the router
found 1,877 violations after its first pass, 599 after its second and 584 after its third, and was stopped: it could
move no other net out of the way of the 189 new buffers. With every net's guides the same round routed clean:

.. code-block:: text

   Hold ECO round 1 after the clock tune: setup WNS -25.3 ps, hold WNS -7.2 ps, 148 endpoints under 12 ps of hold
   Hold ECO: 189 buffers ahead of 148 endpoints
       Completing 100% with 1672 violations.      (first pass)
       Completing 100% with 593 violations.
       Completing 100% with 577 violations.
       Completing 100% with 2 violations.
       Completing 100% with 0 violations.
   Hold ECO: 336 nets routed again
   Hold ECO after: setup WNS -26.4 ps, hold WNS 7.1 ps, 3 endpoints under 12 ps of hold

The detailed route took about 45 minutes, most of it in its first two passes over the whole die. Three endpoints came
out under the 12 ps margin, and the round does not repeat. None of the three carries an ECO buffer (sign-off's hold
paths below), so none was on the round's list of 148: each had 12 ps or more before the ECO and lost it in the ECO's
placement and detailed route, which may move any net.

Vt stage
--------

.. code-block:: text

   Vt recovery before: SLVT 13.0%, LVT 17.7%, RVT 69.3% of 53013 cells, setup WNS -26.4 ps, hold WNS 7.1 ps
   Vt port skew round 1: 1326 port registers, worst u_wgt_in/act_load$_SDFF_PN0_ at +59.8 ps, 1 outside 40.0 ps
   Vt port skew round 2: 1326 port registers, worst u_wgt_in/g_west\[5\].column_data\[13\]$_DFF_P_ at +35.0 ps, 0 outside 40.0 ps
   Vt fix round 1: 72 cells faster, 0 slower, 0 clock cells faster, 0 taken back, setup WNS 11.4 ps, hold WNS 7.1 ps, 0 slew violations
   Vt recovery after: SLVT 0.9%, LVT 10.3%, RVT 88.8% of 53013 cells, setup WNS 11.4 ps, hold WNS 7.1 ps

.. list-table:: Before and after, flow figures after the Vt stage
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Setup at SS
     - +10.7 ps
     - +11.4 ps
   * - Hold at FF
     - +0.5 ps, with one clock leaf buffer one Vt faster
     - +7.1 ps, no clock cell moved for hold
   * - Hold buffers on the routed top
     - 0
     - 189 ahead of 148 endpoints
   * - Cells of the top, Vt mix
     - 51,837, SLVT 0.9%, RVT 89.3%
     - 53,013, SLVT 0.9%, RVT 88.8%
   * - M9 strap width
     - 3.6 um
     - 2.0 um
   * - SRAM pairs from the register mean, routed
     - -13.5 to +19.1 ps (SS), -2.6 to +14.5 ps (FF), one SRAM each
     - within 12.4 ps at both corners, a pair each, after the Vt tuning

Hold stays 2.9 ps short of the 10 ps aimed at, on the three endpoints that came out under the ECO's margin. The final
report, which reads the parasitics once for both corners, names the worst: the write data of ``u_bitmap/u_sram_r1_b1``
from the gated register ``u_bitmap/g_row[1].row_word[24]``, at +3.2 ps there, with setup +11.4 ps.

Sign-off of the trial's final top
---------------------------------

``signoff run signoff/smp_top.toml --release`` (signoff 1.6d, 5 threads, 96 minutes, 86 of them in ``drc``) on the
trial's final top, with the tile of run r15, passed 28 checks and failed two: ``levels``, since the tile's last
sign-off report in that tree was the ``--release`` run that failed ``record``, and ``record`` itself (2 exceptions
against 3 recorded, 41,916 timed endpoints against 35,104, both from the shift mode that now times ``scan_en``).
Every other check passed, ``drc`` on its 448 windows, ``ir`` and ``goals`` among them. Its figures: setup +11.4 ps at
SS, hold +7.07 ps at FF, 178.69 mW at TT and IR drop ``VDD`` 0.532%, ``VSS`` 1.156% at the bumps (estimates: the SRAM
has a typical view only; r15 on 3.6 um straps: 0.627% and 1.029%), 1,100,940 um of wire.

.. list-table:: Sign-off's hold paths at FF under 12 ps on the trial's final top (func and shift alike)
   :header-rows: 1

   * - Slack
     - Start
     - End
     - ECO buffer on the path
   * - +7.1 ps
     - ``u_bitmap/g_row[1].row_word[24]``
     - ``u_bitmap/u_sram_r1_b1`` ``wd_in[24]``
     - none
   * - +7.8 ps
     - ``u_bitmap/g_row[1].row_word[29]``
     - ``u_bitmap/u_sram_r1_b1`` ``wd_in[29]``
     - none
   * - +11.5 ps
     - ``u_wgt_in/g_east[0].column_data[63]``
     - ``u_wgt_in/g_west[4].column_data[6]``
     - none

On the same parasitics the write-data pin ``wd_in[24]`` keeps 167.6 ps of setup at SS, so a buffer chain would fit:
the endpoint is short of margin because the one ECO round did not see it, not because setup binds. The SRAM's clock
arrives 86 ps after the launching gated register's at FF on this path (0.619 against 0.533 ns).

What was not run
----------------

No own check ran on the trial's final database.
Run r15's sign-off stands for commit 7e5b0dd; the commits since then need a clean ``make signoff`` with ``--release``.
