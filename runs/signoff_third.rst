Sign-off: third whole run, on the integration layout
====================================================

The third whole run (``make signoff``, so ``signoff run --record`` and then the own checks) judged the layout of commit 0bf6391: the final RTL, the frozen outline, the upper straps of runs/grid_upper_straps.rst, the read repeaters and gate copies of runs/clock_read_lead.rst and the threshold-swap ECO.
The flow ran from synthesis in the same build folder at four threads, and sign-off took 30 minutes.

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, grid, bench, design, crossings, equiv, coverage
   PASS  lvs, macros, electrical, parasitics, corners, power, drc, ir, mutants, rtl, routing
   PASS  exceptions, constrained, sdc, goals
   FAIL  gatesim   nothing fails under the pending row dbf:gatesim: remove the row
   FAIL  slack     nothing fails under the pending row dbf:slack: remove the row
   OPEN  clocks    slew/func/TT: 61.586 ps (at most 60), u_store.u_move.write_data[87]$_DFFE_PP_/CLK; 11 of 20602 pins over
   FAIL  record    nothing fails under the pending row dbf:record: remove the row
   figures: synth_cells=88077 die_area_um2=1.0839e+05 power_mw=185.67 setup_slack_ns=0.007844 hold_slack_ns=0.009238
   SIGNOFF FAIL dbf (not signed off): 26 passed; failed: gatesim, slack, record; open: clocks

Every target but the clock-pin slew was met: setup +7.8 ps at SS in ``func`` and ``bist`` (``u_decision.dec_tc[1]`` to ``s5_weak_p1[8]``), hold +9.2 ps at FF, the static drop 0.94% on each rail, no router, DRC or LVS fault, port skew within its limit at every corner, and the bench passing on both netlists.
The flow's own extraction had read setup +0.18 ps on a write path into ``g_work[1]``, which sign-off times at +85 ps at TT and does not list among the worst at SS, so the flow's view stays the more pessimistic one here.
The three failures are pending rows under which nothing failed, and they were removed.

Eleven register clock pins stay over 60 ps at the typical corner, all below three inferred gates whose 16 or 17 flops lie far apart (``clockgate$_67`` ICGx5p33DC, ``clockgate$_531`` ICGx4 and ``clockgate$_534`` ICGx8DC, the largest size).
A session of our own on the same database read them at 77 to 86 ps at SS and 64.8 ps at the typical corner.
Sizing cannot help the largest gate, because the wire to the far flops dominates, so the ECO now splits such a gate (runs/closure_final.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (layout of 9ebbdd8)
     - This run
   * - setup, SS, func and bist (ps)
     - -8.2
     - +7.8
   * - hold, FF (ps)
     - met
     - +9.2
   * - static drop VDD / VSS
     - passed / 2.56%
     - 0.94% / 0.94%
   * - LVS shorts
     - 16
     - 0
   * - register clock pins over 60 ps at TT
     - 104 (92.3 ps)
     - 11 (61.6 ps)
   * - power in sign-off (mW)
     - not recorded
     - 185.7
