Run r06: Vt recovery of the routed tile
=======================================

The routed tile of run r02 came out of the flow at 24.8% SLVT, just under the specification's 25%, with its setup slack
at +39.9 ps. ``flow/common/vt_recover.tcl`` now runs on the routed database (``6_1_fill.odb``) in ``make tile-final``,
in a session of its own. It extracts the routed wires, loads them at both corners, and moves every standard cell outside
the clock tree from SLVT or LVT to RVT, or from SLVT to LVT, wherever the paths through the cell keep 15 ps of setup
slack at SS. It writes the moves to ``vt_moves.tcl``, and ``flow/common/vt_apply.tcl`` applies them at the start of the
final report. The three Vt of a cell share one layout, so the routing stands.

The run on 4 threads took under 6 minutes::

   Vt recovery before: SLVT 24.8%, LVT 9.3%, RVT 65.9% of 31978 cells, setup WNS 39.9 ps, hold WNS 9.6 ps
   Vt recovery: 10122 candidates
   Vt recovery round 1: 2934 cells taken back, 9392 moved, setup WNS 16.5 ps
   Vt recovery round 2: 0 cells taken back, 9392 moved, setup WNS 16.5 ps
   Vt recovery after: SLVT 0.6%, LVT 15.5%, RVT 83.9% of 31978 cells, setup WNS 16.5 ps, hold WNS 9.6 ps

``scripts/vt_mix.tcl`` on the database before recovery (``6_1_fill.odb``) and after it (``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Database
     - SLVT
     - LVT
     - RVT
     - Leakage at TT
   * - before recovery
     - 7,930 (24.8%)
     - 2,962 (9.3%)
     - 21,086 (65.9%)
     - 0.0791 mW
   * - after recovery
     - 189 (0.6%)
     - 4,944 (15.5%)
     - 26,845 (84.0%)
     - 0.0112 mW

Three faults were found on the way. The first version ran inside the final report and extracted the wires there.
The extraction rewrites the database's wires, and the DEF written after it held 141,003 vias in place of 334,926, so
``signoff`` failed the GDS::

   FAIL  drc          2 of 7 items passed, 452 s
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 30.663 um, ...
           fail rule/V1.M2.EN.2: 12714 of 'enclosure of V1 by M2 on one side : 5nm' at (33.67, 1.12) in smp_tile, ...

This is why the choice and the moves now run in two sessions. A new master drops the extracted parasitics of the cell's nets in OpenROAD, so a
cell-by-cell check of the worst slack read wrong figures (a swap and its undo left the worst slack at -1.2 ns). The
script now moves all candidates at once, reads the parasitics again, and takes back cells in rounds. The RVT XOR2,
XNOR2 and HAxp5 cells have different timing arcs in their SS and FF views (STA-1111), so they only move to LVT.

The tile's views were written again from the recovered database (mean clock arrival 237.9 / 176.0 / 140.8 ps at SS /
TT / FF, as before), and ``signoff run signoff/smp_tile.toml --record`` was run on it (commit 6c68e35, build tree)::

   PASS  slack        30 of 30 items passed, 70 s
   PASS  drc          3 of 3 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  ir           2 of 2 items passed, 733 s
   figures: ... power_mw=7.181 period_ns=1.111 setup_slack_ns=0.01648 hold_slack_ns=0.009583 ...
   SIGNOFF PASS smp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off reads the same setup slack as the flow (+16.5 ps) and the same hold slack (+9.6 ps), and the tile's power at
its typical corner fell from 7.44 to 7.18 mW. On the final netlist, ``scripts/scan_sim.py`` shifts through all eight
chains (9 passed, with its selftest), ``scripts/check_placed.py`` passes 28 of 28 checks (61.99% utilization of the
synthesized cells, 65.43% with taps and buffers), and ``make vt-mix`` passes both shares.
