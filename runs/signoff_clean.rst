Sign-off from a clean checkout
==============================

``make signoff`` on a fresh clone of commit bf6a782, with ``build/`` an empty folder, rebuilt every stage from synthesis to the ECO, the GDS, the floorplan IR run and the hand-off views, then ran ``signoff run signoff/dbf.toml --record`` and the own checks.
The flow's scripts at bf6a782 are those of the closing run at 50e16c0; only flow/flow.mk changed, so that a failing stage prints the end of its log.
The whole target took 50 min 21 s at four flow threads, with nothing else running on the machine.

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, grid, bench, equiv, coverage, crossings
   PASS  gatesim, macros, lvs, mutants, parasitics, electrical, slack, corners, power, drc, ir, rtl
   PASS  routing, exceptions, constrained, clocks, sdc, goals
   N/A   frozen, antenna, levels, faults, record (figures written)
   figures: synth_cells=88077 die_area_um2=1.0839e+05 power_mw=185.78 setup_slack_ns=0.007829 hold_slack_ns=0.009238
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO DEF is byte for byte that of the closing run (md5 490f3322d5e62217988a6574a1e0713e), and the ``--record`` run wrote runs/signoff.csv with the same content as the closing run, so the file did not change.
The rebuilt check found the committed LEF abstract and Liberty models equal to the fresh ones.

Own checks in the same target (``make -k checks``):

.. code-block:: text

   check-scan        SCAN PASS, 16 chains as the description gives them
   check-bist        BIST PASS, 24 of 24 macros, done within 5317 clk_core cycles of the start
   check-xprop       XPROP PASS on the netlist and the RTL
   check-slvt        16.18% SLVT (limit 35.0%)
   check-gating      99.52% of 20,602 flops behind a working gate (limit 95.0%)
   check-power       idle 1.3%, quarter rate 35.1% of full load at the typical corner
   check-sram-select 24 macros, every select a write or a captured read, none selected while idle
   check-clocks      FAIL, 22 found: 2 of 24 macros inside the 40 to 60 ps lead at FF, the other 22 from -40.6 to +32.1 ps
   check-model       SS worst -0.92 ps, FF worst -0.54 ps, tolerance 2.0 ps, MODEL PASS

``check-clocks`` fails as in the closing run and stays in ``signoff/pending`` (runs/clock_lead_copies.rst), so the target's exit status is 1.

Release run
-----------

``signoff run signoff/dbf.toml --release --out build/s-release`` on the same build, started after the target ended, took 31 min 33 s:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults
