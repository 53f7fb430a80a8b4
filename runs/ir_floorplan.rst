IR drop on the floorplan
========================

The grid of the Power grid notes was proved on the floorplan database of the full RTL (``make ir-floorplan``), before placement.
The cells were spread by a quick placement that is not saved, cell power was taken at the typical corner with every net toggling 0.2 a cycle, and the macros were set to 5 mW (256x256) and 3.79 mW (the others).
The bumps were 40 sources of 16 um on M9, in an 8 by 5 checkerboard at 50 um.

The first run read 20.3% on VDD and 16.7% on VSS.
Both worst points were the root clock gates, which on a floorplan drive their whole unit's clock net alone:

.. code-block:: text

   Instance                    Layer   X         Y         Voltage
   u_store_clock_gate.u_cell   M1      109.593   113.130   0.557776
   u_bs_clock_gate.u_cell      M1      109.377   113.130   0.576774
   u_filter_clock_gate.u_cell  M1      120.231   113.130   0.660637

The store's gate alone was charged 2.1 mW of switching power, all of it entering one cell's rails.
A clock tree spreads that power over its buffers, so the run now moves each clock gate's switching power onto the gate's loads (9.3 mW in all) and keeps the total.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - VDD drop
     - VSS drop
   * - gate power in the gates
     - 180
     - 20.32%
     - 16.67%
   * - gate power on the loads
     - 180
     - 1.43%
     - 1.50%
   * - same, on the floorplan of run ``place_full``
     - 177
     - 1.04%
     - 1.68%
   * - same, M6 straps at 5.4 um in place of 2.7 um
     - 177
     - 1.16%
     - 1.69%

The last row is the figure in the Power grid notes, within the 2.0% aim and the 2.4% limit. Halving the M6 straps for routing (run ``route_probe``) cost 0.12 points on VDD.
All three rest on assumed activity, the macros' typical-only Liberty view and a placement that is not the final one, so they are estimates.
Current density was not checked, since ASAP7 gives no limits, and the drop inside the final placement and at the workload's activity is left to sign-off's ir check.
