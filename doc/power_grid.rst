Power grid
==========

The block is fed from bumps on a 50 um pitch over its whole area, VDD and VSS alternating in a checkerboard.
Each bump lands on a 16 um pad above M9, and the grid carries the current from the pads down to the M1 and M2 rails and to the macros' M4 supply stripes.
``flow/pdn.tcl`` builds it as part of the floorplan, and ``flow/ir.tcl`` estimates its drop on the floorplan database before placement.
Sign-off's ir check on the routed block is the figure that counts.

Sizing
------

The block draws 191.6 mW at the workload's activity, 115.1 mW of it in the macros (run ``grid_upper_straps``, new grid, typical corner).
That is 1.8 W/mm2 over the core.

The limit is 3% per rail at 1.25 times the worst-case stream's power, which is 2.4% at the workload's power because static drop is linear in current.
We aim at 2.0%, so that a later placement or a busier workload has room.
A rail fed by every other bump carries twice the current of one fed by every bump, so the upper layers are wide and dense.

Macro power
-----------

The specification estimates an accessed macro at 5 mW for a 256x256 and 3 mW for the smaller ones.
The kit's fakeram Liberty views are typical only and give each macro a clock-pin energy of 2.69 pJ a cycle, which is 3.79 mW at 1.41 GHz whether the macro is selected or not, and 0.13 mW of leakage.
Sign-off adds ``macro_mw`` of 1.21 mW to each 256x256 macro (its ``[power]`` setting), which brings the clock power of those macros up to the estimated 5 mW.
The smaller macros get nothing added, because their clock power alone is above the 3 mW estimate.

.. list-table:: Macro power in sign-off, run ``grid_upper_straps`` with the new grid (mW each)
   :header-rows: 1

   * - Macros
     - Count
     - Clock (Liberty)
     - Pins and leakage
     - Added
     - Total
     - Estimate
   * - working store, fakeram7_256x256
     - 6
     - 3.77
     - 0.45 to 0.66
     - 1.21
     - 5.43 to 5.64
     - 5
   * - above-line store, fakeram7_256x256
     - 8
     - 3.77
     - 0.13
     - 1.21
     - 5.11
     - 5
   * - mode maps, fakeram_256x128
     - 4
     - 3.78
     - 0.46 to 0.57
     -
     - 4.24 to 4.35
     - 3
   * - above mode row, fakeram_256x128
     - 4
     - 3.77
     - 0.14
     -
     - 3.90
     - 3
   * - left columns, fakeram7_64x256
     - 2
     - 3.77
     - 0.20 to 0.25
     -
     - 3.97 to 4.02
     - 3

The 24 macros total 115.1 mW against 100 mW from the estimates.
The model is therefore pessimistic for the grid: the clock energy does not fall when a macro is idle, and the ten smaller macros stand about 1 mW above their estimate each.
The figures remain estimates until the macros have views of their own.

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
     - 2.0
     - 6.25
     - carries the bump current across the block
   * - M9
     - vertical
     - 2.0
     - 6.25
     - takes the bump pads

Signals stop at M7. Counting each strap with its spacing, the grid takes about 14% of the M5 tracks, 14% of M6 and 12% of M7 from the router.
M5 is twice as dense as the kit's own grid, because it alone takes the current down into the macros' M4 stripes.
M6 started at the same 2.7 um pitch, which took 27% of its tracks and left the horizontal routing of the middle band short, so it was doubled once the IR run had shown room (run ``route_probe``).

M8 and M9 carry no signals, so they are as wide and dense as their rules allow.
A strap of 2.0 um is the widest that M8 takes, and straps of 1.0 um or more need 1.0 um of spacing, so the two nets alternate every 3.125 um with 1.125 um between them (64% of each layer).
The pitch of one net is an eighth of the bump pitch, and ``flow/pdn.tcl`` sets the offsets from the die so that every bump's column and row centre lies midway between a VSS and a VDD strap.
A 16 um pad then covers the centre lines of three M9 straps of its own net, for VDD and VSS pads alike.

The macros' supply pins are M4 stripes across their full width.
A macro grid connects them to every M5 strap that crosses the macro by V4.
The cuts between M6 and M7, and between M8 and M9, are spread (cut pitch 0.34 by 0.08 um and 0.114 um) because the default via arrays there break the cut spacing rules.

The kit gives M8 and M9 no resistance, so the IR run on the floorplan sets them to the extraction rules' values (8.4e-3 and 8.9e-3).

Bump plan
---------

The bumps form a grid of 8 columns by 5 rows over the frozen 414.72 x 261.36 um die, centred on it, 40 in all.
A bump is VDD where its column and row numbers add up to an even number and VSS otherwise, which gives 20 of each.
Sign-off takes each pad as three feed points on every M9 strap of its own net under it, 6 um apart along the strap, which makes 9 points a pad and 180 on each net.
The IR run on the floorplan takes the pad's footprint on those straps instead (a square source of 16 um).
``flow/bumps.tcl`` writes both from the floorplan database, and ``make bumps`` copies the feed points to the bumps file that the sign-off configuration includes (``signoff/bumps.toml`` for the product).
The generator stops if the pads of one net cover different numbers of straps, or if a VDD pad and a VSS pad differ, so that the grid and the bump plan cannot drift apart unnoticed.
The points follow the die size and the strap offsets, so the file must be written again whenever the outline changes.

The derivative at R = 2 has a die of 406.944 x 257.04 um (Floorplan, section Derivative at R = 2).
The same rules give it a grid of 8 columns by 5 rows, 40 bumps, on the same 50 um pitch, with the strap offsets computed from its own die, so that again three M9 straps of its own net lie under every pad and each net has 180 feed points.
``make DBF_CONFIG=dbf_r2 bumps`` writes them to ``signoff/bumps_r2.toml``, which the derivative's sign-off configuration includes (run ``r2_first_pass``).

Static drop
-----------

Sign-off's ir check on the routed layout, at the workload's power (run ``grid_upper_straps``, new grid):

.. list-table::
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Worst drop (mV)
     - Worst drop
     - Aim
     - Limit
     - Worst point
   * - VDD
     - 191.6
     - 6.9
     - 0.98%
     - 2.0%
     - 2.4%
     - clkbuf_0__027382_ (260.2, 118.5)
   * - VSS
     - 191.6
     - 6.7
     - 0.96%
     - 2.0%
     - 2.4%
     - sram_clock_5_1 (49.4, 86.4)

At 1.25 times the power this is 1.23% against the 3% limit.
Both worst points are clock buffers, which carry the tree's 23 mW.
With three straps under every pad the bumps no longer decide where the worst point lies: the VSS one is 19 um from a VSS bump.
With one strap under a pad the worst points of both rails lay beside bumps of the other net (run ``grid_upper_straps``, old grid: 2.35% on VDD and 2.43% on VSS).

IR on the floorplan
-------------------

The floorplan has no cell places, so the IR run spreads the cells by a quick placement that it does not save.
Cell power is taken at the typical corner, which sign-off uses for power, with every net toggling 0.2 times a cycle and every clock gate open.
Without a clock tree a gate's switching power sits in the gate itself (2 mW in the store's root gate), so the run spreads it over the gate's loads.
Each 256x256 macro is set to 5 mW and every other macro to 3.79 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD
     - VSS
     - Run
   * - M8 and M9 of 1.6 um at 12.5 um, one strap under a pad
     - 180
     - 1.40%
     - 1.57%
     - ``grid_upper_straps``, old grid
   * - M8 and M9 of 2.0 um at 6.25 um, three straps under a pad
     - 180
     - 0.63%
     - 0.62%
     - ``grid_upper_straps``, new grid

The estimate reads lower than sign-off by 0.4 to 1.0 points, for these reasons:

* it has no clock tree, while both of sign-off's worst points are tree buffers, and the 24 first buffers of the macro clock chains stand together beside their root gates;
* the pad is an ideal 16 um source, where sign-off has three points on each strap;
* the activity is an assumed 0.2 toggles a cycle, not the workload's;
* the placement is a quick one, not the final one.

The estimate is therefore used to compare grids on one floorplan, and sign-off's check to judge the drop.
