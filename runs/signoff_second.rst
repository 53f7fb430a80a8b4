Sign-off: second whole run, on the layout of the frozen RTL
==========================================================

The second whole ``signoff run -j 3 --record`` judged the ECO layout of commit 9ebbdd8 (runs/final_rtl_freeze.rst) from a clean clone.
The session ended before the run did, so only the checks below had finished; gatesim, mutants, drc, rtl, routing, clocks, sdc, constrained and exceptions had not, and runs/signoff.csv was not written.

.. code-block:: text

   PASS  lock, size, structure, design, grid, equiv, placement, coverage, bench, macros
   FAIL  crossings   rst_core_n to u_core_reset_sync.meta_q: stage 1 feeds u_core_reset_sync.q[0], q[1], q[2] and 1 more
   FAIL  lvs         16 shorts (the router's 16 short markers after the ECO)
   FAIL  power       only the pending row dbf:power, under which nothing failed any more
   FAIL  electrical  only the pending row dbf:electrical, under which nothing failed any more
   PASS  parasitics, corners
   OPEN  slack       setup -8.2 ps func/SS and bist/SS, left-column rd_out[142] to u_store.u_read.far_q[142], 3 endpoints; hold met
   OPEN  ir          drop/VSS 2.5603 % (at most 2.4), 17.9 mV at (176.337, 86.94); VDD passed

Diagnosis and what followed:

* The workload now runs on the routed netlist, so power passed; the first run's gate-level failures were testbench races, fixed in the testbench. The pending row was removed.
* The reset copies of commit a27c2d5 shared one first stage. Commit e6082c2 gives each copy a two-flop synchronizer of its own, with the same latency, and all twelve runs pass on it; sign-off has not judged that RTL yet.
* The electrical misses of the first run are gone, so that pending row was removed too.
* The VSS drop of 2.56% lies at the same spot as the router markers, in the middle band above a south-band channel; VSS is fed from 60 bump points, and that area needs more strap or a bump nearer.
* The LVS shorts are the router's short markers in one 40 x 20 um area and stay open with dbf:routing.
