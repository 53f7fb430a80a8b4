Power grid
==========

The block is fed from bumps on a 50 um pitch over its whole area, VDD and VSS alternating in a checkerboard.
Each bump lands on a 16 um pad on M9, and the grid carries the current from the pads down to the M1 and M2 rails and to the macros' M4 supply stripes.
``flow/pdn.tcl`` builds it as part of the floorplan, and ``flow/ir.tcl`` proves it with a static IR run on the floorplan database before placement.

Sizing
------

The macros alone draw about 108 mW in sign-off: each macro's Liberty clock power is 2.69 pJ a cycle (3.79 mW at 1.41 GHz, selected or not), and each 256x256 macro gets 1.21 mW more to stand at its accessed 5 mW.
The cells add about 70 mW at full load, so the block draws about 180 mW, or 1.7 W/mm2 over the core.

The limit is 3% per rail at 1.25 times the worst-case stream's power, which is 2.4% at the workload's power because static drop is linear in current.
We aim at 2.0% so that the drop inside the final placement, which is not known on the floorplan, has room.
A rail fed by every other bump carries twice the current of one fed by every bump, so the upper layers are wide and dense from the start.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (each row)
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 2.7
     - takes the rails by stacked vias, and crosses the macros to take their M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - spreads M5 across the block
   * - M7
     - vertical
     - 0.544
     - 10.8
     - sparse, joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 12.5
     - carries the bump current across the block
   * - M9
     - vertical
     - 1.6
     - 12.5
     - takes the bump pads

On M8 and M9 the two nets alternate every 6.25 um.
A 16 um pad is wider than one net's pitch plus a strap (12.5 + 1.6 = 14.1 um), so every pad lands on at least one whole M9 strap of its own net, wherever the checkerboard puts it.
Signals stop at M7. Counting each strap with its spacing, the grid takes about 14% of the M5 tracks, 14% of M6 and 12% of M7 from the router.
M5 is twice as dense as the kit's own grid, because it alone takes the current down into the macros' M4 stripes.
M6 started at the same 2.7 um pitch, which took 27% of its tracks and left the horizontal routing of the middle band short, so it was doubled once the IR run had shown room (run ``route_probe``).

The macros' supply pins are M4 stripes across their full width.
A macro grid connects them to every M5 strap that crosses the macro by V4.
The cuts between M6 and M7, and between M8 and M9, are spread (cut pitch 0.34 by 0.08 um and 0.114 um) because the default via arrays there break the cut spacing rules.

The kit gives M8 and M9 no resistance, so the IR run sets them to the extraction rules' values (8.4e-3 and 8.9e-3).

Bump plan
---------

The bumps form a grid of 8 columns by 5 rows over the 414.72 x 261.36 um die of run ``final_rtl_freeze``, centred on it, 40 in all.
A bump is VDD where its column and row numbers add up to an even number and VSS otherwise, which gives 20 of each.
The pad's footprint on the M9 straps of its own net is the bump's source in the IR run (a square source of 16 um in the run's source file).
Sign-off takes the same pads as feed points, three on each M9 strap piece under a pad (60 on each net).
``flow/bumps.tcl`` writes both from the floorplan database, and ``make bumps`` copies the feed points to ``signoff/bumps.toml``, which the sign-off configuration includes.
The points follow the die size and the strap offsets, so the file must be written again whenever the outline changes.

IR on the floorplan
-------------------

The floorplan has no cell places, so the IR run spreads the cells by a quick placement that it does not save.
Cell power is taken at the typical corner, which sign-off uses for power, with every net toggling 0.2 times a cycle and every clock gate open.
Without a clock tree a gate's switching power sits in the gate itself (2 mW in the store's root gate), so the run spreads it over the gate's loads.
Each 256x256 macro is set to 5 mW and every other macro to 3.79 mW.

Run ``ir_floorplan`` (``make ir-floorplan`` on the floorplan of the full RTL, M6 straps at 5.4 um):

.. list-table::
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Worst drop (mV)
     - Worst drop
     - Aim
     - Limit
   * - VDD
     - 177
     - 8.1
     - 1.16%
     - 2.0%
     - 2.4%
   * - VSS
     - 177
     - 11.8
     - 1.69%
     - 2.0%
     - 2.4%

Both figures are estimates: the macro power rests on the macros' typical-only Liberty view, the cell power on an assumed toggle rate rather than the workload's activity, and the placement is not the final one.
Sign-off's IR check on the routed block, at the workload's power, is the figure that counts.
