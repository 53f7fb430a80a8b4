Release 1.1: sign-off from a clean checkout
===========================================

``make signoff`` on a fresh clone of commit 813a3ed, with ``build/`` a link to an empty folder, rebuilt every stage from synthesis to the ECO, the GDS, the floorplan IR run and the hand-off views, then ran ``signoff run signoff/dbf.toml --record`` and the own checks (``make -k checks``).
The whole target took 52 min 18 s at four flow threads (exit 0; 15.2 GB peak resident memory in its largest process), with the CI run of the same commit beside it for its first 14 minutes (runs/ci_release.rst).

.. code-block:: text

   PASS  rebuilt, size, structure, design, placement, bench, grid, crossings, coverage, equiv, gatesim, lvs
   PASS  electrical, parasitics, macros, corners, slack, power, drc, mutants, ir, rtl, routing, exceptions
   PASS  constrained, clocks, sdc, goals
   N/A   frozen, lock, antenna, levels, faults, record (19 figures written)
   figures: synth_cells=88077 die_area_um2=1.0839e+05 power_mw=185.78 setup_slack_ns=0.007829 hold_slack_ns=0.009238
   SIGNOFF PASS dbf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check found no locked copy of the limits where that clone stood, and so compared nothing.
The release run below, from a second clone of the same commit on the same build, compared them and passed.
The ECO DEF is byte for byte that of release 1.0 and of the closing run (md5 490f3322d5e62217988a6574a1e0713e), and the ``--record`` run wrote runs/signoff.csv with the content it already had, so the file did not change.
The rebuilt check found the committed LEF abstract and Liberty models equal to the fresh ones.

Own checks in the same target, every one passing:

.. code-block:: text

   check-scan        SCAN PASS, 16 chains as the description gives them
   check-bist        BIST PASS, 24 of 24 macros, done within 5317 clk_core cycles of the start
   check-xprop       XPROP PASS on the netlist and the RTL
   check-slvt        16.18% SLVT (limit 35.0%)
   check-gating      99.52% of 20,602 flops behind a working gate (limit 95.0%)
   check-power       idle 1.3%, quarter rate 35.1% of full load at the typical corner
   check-sram-select 24 macros, every select a write or a captured read, none selected while idle
   check-clocks      PASS: 24 macros below the root gates of their interface registers, every macro pin timed
   check-model       SS worst -0.92 ps, FF worst -0.54 ps, tolerance 2.0 ps, MODEL PASS

The per-macro tables of ``check-clocks`` are line for line those of runs/macro_clock_rule.rst.

Floorplan check on the same build
---------------------------------

.. code-block:: text

   make check-floorplan                                         core 410.40 x 257.04 um, utilization 66.4%, aspect 1.60
   DBF_CHECK_DEF=build/dbf/final/dbf.def make check-floorplan   core 410.40 x 257.04 um, utilization 67.9%, aspect 1.60

Both passed (``FLOORPLAN CHECK PASSED``).
The floorplan stage's log gives ``starting utilization 65.0%`` for the released netlist in the frozen core, which the flow's starting figure of 66% sized at RTL freeze.

Release run
-----------

``signoff run signoff/dbf.toml --release --out build/s-release`` on the same build, from a second clone of 813a3ed at a place where the locked limits stand beside it, started after the target ended, took 34 min 20 s (exit 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held every main figure within 2% of runs/signoff.csv (21 of 21), and the figures line is that of the target above.
