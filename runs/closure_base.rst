Closure base: the final RTL through the flow as it stood
========================================================

The RTL of commit d17189e (above-line write copies once per half row, BIST pattern registers once per 64 bits, one core reset synchronizer with a replicated third stage) was taken through the flow of that commit at four threads, from synthesis to the ECO, and then through sign-off's crossings, routing and LVS checks.
It took 16 minutes to the ECO.

The router finished with no marker after the ECO, and sign-off's routing and LVS checks passed, so the 46 markers and 16 shorts at the channel mouth of the earlier layout are gone with the RTL change.
The crossings check passed with the new reset synchronizer.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   PASS  crossings    10 of 10 items passed, 152 s
   FAIL  lvs          7 of 8 items passed, 258 s
           fail pending/*: nothing fails under the pending row dbf:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 851 s
           fail pending/*: nothing fails under the pending row dbf:routing: remove the row

Setup at SS missed by 31.3 ps in the flow's extraction, on the read data of the working store and the left columns into ``u_store.u_read.far_q``.
The macro clock arrives 9 ps after the register's (352.7 ps against 343.1 ps), where the specification asks for 40 to 60 ps ahead, and the 8:1 far select starts with an ``AO22x1`` that drives the wire across the band (421 ps, 179 ps slew).

.. code-block:: text

   u_store.g_work[0].u_sram.u_macro/clk          352.69
   u_store.g_work[0].u_sram.u_macro/rd_out[48]   592.49
   remap33800/Y (AO22x1_ASAP7_75t_L)             1013.48
   u_store.u_read.far_q[48]/D                    1068.27
   slack (VIOLATED)                              -31.28

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 9ebbdd8
     - This run
   * - router markers after the ECO
     - 46
     - 0
   * - LVS shorts in sign-off
     - 16
     - 0
   * - setup, SS, func and bist, flow extraction (ps)
     - -8.6
     - -31.3
   * - hold, every mode (ps)
     - +7.8
     - +9.9
   * - design area (um2)
     - 73,307
     - 71,833

The pending rows for routing and LVS were removed, and the setup miss goes to the clock tree's SRAM lead.
