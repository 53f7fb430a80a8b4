Routing: first detailed route and hold ECO
==========================================

The clock-tree database of the flow (density 0.60, M6 straps at 5.4 um) was routed on M2 to M7 by ``make route``.
The global router left 7,997 gcell edges over their adjusted capacity, all with free tracks beyond the adjustment, and the densest spot at 132% of what detailed routing can fill, near (185.8, 83.2) um, where the working store's pins leave the south band.
Detailed routing started at 50,398 violations and ended at none after 12 passes, in 4.3 minutes on four threads.
Filler cells of all three thresholds fill the rows (the SLVT cells' implant needs its own fillers, and the first run stopped there).

The route stage repairs timing on global-route estimates, which read hold as met.
Extracted with the platform's rules, the routed block missed hold at FF at the macros' write ports:

.. code-block:: text

   u_store.u_output.above_data[15]/CLK                 99.9
   u_store.u_output.above_data[15]/QN (SDFHx4)         122.0
   NOR2x1, INVx2, INVx4, OR2x2                         152.4   data arrival
   u_store.g_above_line[3].u_sram.u_macro/clk          136.4   (one buffer later than the register)
   library hold time (55 ps with the 10% derate)       190.8   slack -38.4

The macro's own clock buffer puts its pin about one buffer after its interface registers, so the write ports need more hold than the estimate gave them.
``make eco`` now repairs hold once more on extracted wires, places only the new buffers with every standing cell locked, deletes the wires of their nets and routes those again.

.. list-table::
   :header-rows: 1

   * - Database
     - Timing wires
     - Setup WNS / TNS (ps, SS)
     - Hold WNS / TNS (ps, FF)
     - Router violations
   * - route
     - global-route estimate
     - -103.9 / -1,639
     - +8.3 / 0
     - 0
   * - route
     - extracted
     - +18.4 / 0
     - -38.4 / -35,524
     - 0
   * - eco (285 hold buffers)
     - extracted
     - -95.9 / -1,497
     - +5.8 / 0
     - 0

The setup figures of the route database disagree between the two readings by more than the wire model explains, and the eco database reads the input ``smp_in_valid`` into the store's root gate enable at -95.9 ps again.
That path, the reset synchronizer's output at -41 ps and the read skid flags at -25 to -34 ps are RTL paths.
Neither reading is sign-off's. A partial sign-off run on the eco database's DEF passed its placement, macros, grid and routing checks (no router marker, open, short or wire above M7). Its extraction, timing, clock, antenna, IR and GDS checks were not run on it.
