Sign-off: the closing run
=========================

The closing run is ``make signoff`` at commit 50e16c0: the views, ``signoff run signoff/dbf.toml --record`` and the own checks, on the layout of the flow at that commit (runs/closure_final.rst).
The flow's stages had been made in the same build folder by that commit's scripts, at four threads; the ECO stage was run by its script on the routed database of that build and its outputs placed under the build's content stamps, so ``make`` found every stage up to date.
Sign-off took 37 minutes, with a clean-clone CI run of the same commit beside it.

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, grid, bench, coverage, equiv, crossings
   PASS  lvs, gatesim, macros, parasitics, electrical, slack, corners, power, drc, mutants, ir, rtl
   PASS  routing, exceptions, clocks, constrained, sdc, goals
   N/A   frozen, antenna (the kit has no antenna rules), levels, faults, record (figures written)
   figures: synth_cells=88077 die_area_um2=1.0839e+05 power_mw=185.78 setup_slack_ns=0.007829 hold_slack_ns=0.009238
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (0bf6391)
     - Closing run (50e16c0)
   * - setup, SS, func and bist (ps)
     - +7.8
     - +7.8 (``u_decision.dec_tc[1]`` to ``s5_weak_p1[8]``)
   * - hold, FF, every mode (ps)
     - +9.2
     - +9.2
   * - register clock-pin slew at TT
     - 61.6 ps, 11 of 20,602 over 60
     - 56.7 ps, none over
   * - port skew, clk_core, worst corner (ps)
     - 16.8 (limit 35.5)
     - 16.8
   * - static drop VDD / VSS
     - 0.94% / 0.94%
     - 0.94% / 0.94%
   * - power on the workload at TT (mW)
     - 185.7
     - 185.8
   * - coverage, lines / branches
     - 98.8% / 97.6%
     - 98.8% / 97.6%
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
   * - router, DRC deck, LVS
     - clean
     - clean

The DRC deck ran on 258 rules over the windows that sign-off draws, and its markers in the 14 rule classes that stock blocks also break were not judged, as sign-off reports.
The power and IR figures take the macros from their typical-only models and the ``[power]`` macro allowance, so they are estimates.

Release run
-----------

``signoff run signoff/dbf.toml --release`` on the same build, started once the closing run had ended, took 32 minutes:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the closing run all passed but ``check-clocks``, whose SRAM lead misses on 22 of 24 macros (-40.6 to +32.1 ps at FF) and stands in ``signoff/pending``.
