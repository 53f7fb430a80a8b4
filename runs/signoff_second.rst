Sign-off: second whole run, on the layout of the frozen RTL
==========================================================

The second whole ``signoff run -j 3 --record`` judged the ECO layout of commit 9ebbdd8 (runs/final_rtl_freeze.rst) from a clean clone.
The session ended before the run did, so only the checks below had finished; gatesim, mutants, ir, drc, rtl, routing and the timing group had not, and runs/signoff.csv was not written.

.. code-block:: text

   PASS  lock, size, structure, design, grid, equiv, placement, coverage, bench, macros
   FAIL  crossings   rst_core_n to u_core_reset_sync.meta_q: stage 1 feeds u_core_reset_sync.q[0], q[1], q[2] and 1 more
   FAIL  lvs         16 shorts (the router's 16 short markers after the ECO)
   FAIL  power       only the pending row dbf:power, under which nothing failed any more

Diagnosis and what followed:

* The workload now runs on the routed netlist, so power passed; the first run's gate-level failures were testbench races, fixed in the testbench. The pending row was removed.
* The reset copies of commit a27c2d5 shared one first stage. Commit e6082c2 gives each copy a two-flop synchronizer of its own, with the same latency, and all twelve runs pass on it; sign-off has not judged that RTL yet.
* The LVS shorts are the router's short markers in one 40 x 20 um area and stay open with dbf:routing.
