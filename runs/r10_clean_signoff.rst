Run r10: make signoff from a clean checkout
===========================================

``make signoff`` ran in a fresh clone with an empty ``build/`` folder, at 8 threads for the flow: the tile from
synthesis to GDS and its views, the tile's ``signoff`` beside the top's build, the top from synthesis to GDS, the top's
``signoff``, then the project's own checks. The first start (commit 4b3e529) built the tile and stopped at the top's
synthesis, because make passed the placed tile's views down to the top's build (fixed in commit 6d00fe5, which touches
only ``flow/smp_top.mk``). The second start, at commit 6d00fe5, found the tile's results current and built the rest.
It contains the leaf-buffer moves of commit caf0318 but not the changes of run r11.

The tile's ``signoff`` ran before the clean clone could see the locked limits, so its lock check reads N/A; a separate
``signoff run --only lock`` at the same commit passes it. The top's run compared them.

Tile
----

.. code-block:: text

   SIGNOFF PASS smp_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=30333 die_area_um2=7151.8 cell_area_um2=4409.4 power_mw=7.1752 setup_slack_ns=0.01599
            hold_slack_ns=0.010033 timed_endpoints=16198

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - Synthesis to placement
     - 21
     -
   * - Clock tree
     - 15
     - 179 groups within 22.7 ps at SS and 22.6 ps at FF, 312 delay cells; 640 leaf buffers moved to their registers,
       41 added for far ones; setup -15.8 ps, hold +8.3 ps after 9,641 hold buffers
   * - Global route
     - 92
     - 0 overflow; the flow's own hold repair and the first repair round's (24 minutes) stalled on single endpoints;
       setup -30.5 ps, hold +15.0 ps, 3 slew violations after three rounds
   * - Detailed route
     - 76
     - 0 violations after 22 iterations, 1,116,182 um, 534,817 vias, 23.0 GB peak
   * - Vt recovery and fix
     - 9
     - setup -48.0 ps before, +11.2 ps after 251 cells made faster; SLVT 1.0%, RVT 88.7%; 1 slew violation left

``signoff run signoff/smp_top.toml --record``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 177 s
           fail slew/func/SS: 1 pins over; worst u_wgt_in/g_west[7].column_data[4]$_DFF_P_/D 0.3854 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 178 s
   FAIL  clocks       6 of 10 items passed, 794 s
           fail port_skew/func/SS/clk: 0.079709 ns (at most 0.05555), u_wgt_in/act_load$_SDFF_PN0_/CLK at 1.04,
                mean 0.9601; 1 of 1262 port registers over
           fail slew/func/TT: 76.865 ps (at most 60), scan_lockup_u_tile_12_6/CLK; 9 of 6869 pins over
   PASS  rtl          7 of 7 items passed, 1076 s

The rest of the top's checks passed, DRC among them on the 448 of 2,240 windows that the tool drew (2,650 s), and the
verdict was:

.. code-block:: text

   SIGNOFF FAIL smp_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna,
   rebuilt, faults, record
   figures: cell_area_um2=6896.3 wire_length_um=1.1162e+06 power_mw=178.86 setup_slack_ns=0.005268
            hold_slack_ns=0.007609 timed_endpoints=35104

IR drop at the bumps: VDD 0.521%, VSS 0.683% (estimate: the SRAM has a typical view only).

Against run r09
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (build tree)
     - r10 (clean)
   * - Clock pins over 60 ps at TT
     - 176, worst 168.7 ps
     - 9, worst 76.9 ps
   * - Port registers, worst distance from the mean at SS (limit 55.5 ps)
     - 47.9 ps
     - 79.7 ps (``u_wgt_in/act_load``)
   * - Pins over the 320 ps slew limit
     - 0
     - 1 (385.4 ps)
   * - Setup at global route / routed before Vt / final (ps)
     - -15.5 / -2.4 / +4.5
     - -30.5 / -48.0 / +5.3
   * - Global route time (min)
     - 35
     - 92

Own checks
----------

All ran from ``make signoff`` after the top's ``signoff``. Flat timing fails at SS on the same class of paths as in
run r09, input paths whose budgets count from a reference register inside a tile:

.. code-block:: text

   FAIL func slow   setup    -10.6 ps TNS    -161.7 (44 failing), hold    +21.0 ps
   PASS func fast   setup   +193.8 ps, hold     +7.6 ps
   PASS shift slow  setup  +4353.6 ps, hold    +33.2 ps
   PASS shift fast  setup  +4618.9 ps, hold     +8.8 ps

The worst is ``wgt_data[38]`` into ``u_wgt_in/g_west[0].column_data[38]``, with its input delay counted from
``u_tile_5/cfg_data_q[18]``. The other checks pass: the four-state reset simulation at both levels (with its
selftest), the scan shift through all 8 chains of the tile and of the top with the tiles' netlists inside (70,645
flops), ``check_placed.py`` (28 of 28 items on the tile, 54 of 54 on the top) and the Vt mix (tile 0.60% SLVT, 83.61%
RVT, 0.0113 mW at TT; top 1.01% SLVT, 88.67% RVT, 1.3092 mW at TT). ``make signoff`` took 285 minutes and exited 1.

Open
----

The slew miss is a data pin that the Vt fix could not bring under the limit. The port register ``u_wgt_in/act_load``
sits 79.7 ps after the mean clock arrival at SS; its cause is not traced. Nine clock pins over 60 ps at TT remain,
the worst on a lockup latch. No repair on the routed database was run for these.
