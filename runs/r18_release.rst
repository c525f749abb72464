Run r18: make signoff of commit 0ebc3a6 from a clean checkout, the release run of release 1.0
=============================================================================================

``make signoff`` ran in a fresh clone of commit 0ebc3a6 with an empty ``build/`` folder, at 8 threads for the flow:
the tile from synthesis to GDS and its views, the tile's ``signoff --record`` and ``signoff --release`` runs at 4
threads beside the top's build, the top from synthesis to GDS with its SRAM clock tuning, hold ECO and Vt stage, the
top's ``signoff --record`` and ``signoff --release`` runs at 10 threads, then the project's own checks. It ran in
293.6 minutes and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS smp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: smp_tile exit 0
   SIGNOFF PASS smp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: exit 0 (0 only when both levels pass and every own check passes)
   make signoff exit 0

Both ``SIGNOFF PASS`` lines are those of the ``--release`` runs (``report.json``: verdict PASS, release true), each
after the level's ``--record`` run.

``runs/signoff.csv`` holds the figures that both ``--record`` runs wrote; they equal run r17's. The locked limits were
compared at both levels (``lock`` passed).

Repeatability
-------------

The tile's ``6_final.odb`` and the top's ``4_1_cts.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb`` and
``6_final.odb`` are byte-identical to run r17's, the SRAM clock tuning and the hold ECO logged the same lines, and
``runs/signoff.csv`` as written by this run's two ``--record`` runs equals r17's byte for byte. The stages ran 10 to 20%
faster than in r17 (detailed route 61 against 73 minutes, the fill stage 47 against 58), on the same thread counts;
in the first hour a trial (t18) ran beside the tile's build at 6 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Tile, synthesis to views
     - 18:15 (46 minutes from the start at 17:29)
     - detailed route 24 minutes; views one corner a session
   * - Tile ``signoff --record`` (9 checks) and ``signoff --release``
     - 18:37 (22 minutes at 4 threads, beside the top's build)
     - SIGNOFF PASS, 28 checks; ``record`` 18 of 18
   * - Top, synthesis to placement
     - 18:30
     - global placement 9 minutes
   * - Top clock tree
     - 18:40 (10 minutes)
     - scan-hop buffers, pair leaves for the SRAMs, balance, hold repair and mend
   * - Top global route
     - 19:10 (30 minutes)
     - 0 overflow; after repair setup -18.2 ps, hold +15.0 ps, 0 slew violations
   * - Top detailed route
     - 20:11 (61 minutes)
     - 0 violations
   * - Top fill stage: extraction, SRAM clock tuning, hold ECO
     - 20:58 (47 minutes)
     - 189 buffers ahead of 148 endpoints
   * - Top Vt stage, final report, GDS
     - 21:16 (18 minutes)
     - setup +11.4 ps, hold +7.1 ps (flow)
   * - Top ``signoff --record`` (9 checks)
     - 21:29 (13 minutes at 10 threads)
     - 17 figures written
   * - Top ``signoff --release``
     - 22:07 (38 minutes at 10 threads; ``drc`` 2,296 s)
     - SIGNOFF PASS, 30 checks; ``levels`` read the tile's release report, ``record`` 19 of 19
   * - Own checks
     - 22:23 (16 minutes)
     - all pass: reset simulation, formal mutant proofs, flat timing, scan shift, ``check_placed.py``, Vt mix

Figures
-------

Every figure of run r17's record is this run's too; the main ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
   * - Tile setup at SS, hold at FF; power at TT
     - +16.0 ps, +10.0 ps; 7.18 mW
   * - Top setup at SS, hold at FF; power at TT (estimate)
     - +11.4 ps, +7.07 ps at ``u_bitmap/u_sram_r1_b1`` ``wd_in[24]``; 178.69 mW
   * - Top IR drop at the bumps, ``VDD`` and ``VSS`` (estimate)
     - 0.532%, 1.156%
   * - Top clock slew at TT; port skew at SS, TT, FF; worst data slew at SS
     - 29.3 ps; 35.0, 33.1, 33.1 ps; 298.7 ps
   * - Flat timing (own check), func setup at SS and hold at FF; shift
     - +10.6 ps, +7.1 ps (149,497 endpoints); shift +2,360.4 ps, +7.1 ps, ``scan_en`` +2,360.4 ps and +36.5 ps
   * - Vt mix of the top after recovery, TT leakage (own check)
     - tile SLVT 0.60%, RVT 83.61%; top SLVT 0.91%, RVT 88.77% of 53,013 cells, 1.3089 mW
   * - Scan shift (own check)
     - tile 8 chains, 3,994 flops; top with the tiles' netlists 8 chains, 70,645 flops

Hand-off
--------

``make handoff`` ran on this tree after the make (15.9 minutes, exit 0, beside a CI run). Each plain SDC, read in a
fresh OpenSTA session with the hand-off netlist, Liberty and SPEF alone, gave sign-off's worst setup and hold to
0.000 ps (8 of 8): tile +15.990 / +10.033 ps, top +11.386 / +7.069 ps, scan enable at SS tile +2,252.320 ps and top
+2,421.885 ps. The views (Liberty of each corner, LEF, netlist, plain SDC) and both Vt-mix reports are byte-identical
to run r17's, so ``runs/r17_vt_mix.rst`` is this run's excerpt too; the GDS and SPEF differ in their bytes, as in r17
(not compared further).

What was not run
----------------

The layout pictures are r17's and r15's, since the databases are the same.
