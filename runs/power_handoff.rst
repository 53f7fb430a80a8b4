Power figures for hand-off
==========================

The hand-off needs full-load, quarter-rate and idle power split into standard cells, clock tree and macros, at the typical corner and at SS.
The power check already simulated the three runs on the routed netlist and read their activity, but it reported the typical corner only and kept the clock tree inside its standard-cell figure.
Its script now loads the SS libraries beside the typical ones, reports every run at both corners from the one reading of each activity, and writes ``power_figures.txt`` next to its own report.
The check's limits are still judged at the typical corner on the total less macros and pads.

Run ``power_handoff`` was ``make check-power`` with ``CHECK_STEM`` set to the ECO database of commit 94f22da (its netlist, database and SPEF, read in place) and two simulator threads.
The check printed its note that this database is not the final one of its own build folder, which was empty.
The six simulations took 7 minutes and the power script 5.

.. code-block:: text

   corner   run         cells mW   clock mW  macro mW*   total mW
   typical  workload       52.70      20.91      98.72     172.34
   typical  quarter        15.86      10.30      63.41      89.57
   typical  idle            0.42       0.55       3.09       4.07
   SS       workload       44.51      17.74      98.70     160.95
   SS       quarter        14.57       9.05      63.41      87.02
   SS       idle            2.07       0.90       3.09       6.06

   clock: the clock group, 1174 clock gates, 465 buffers and inverters and 0 other cells whose outputs are all clock nets, ...

Clock group
-----------

The power report puts a cell in its clock group when every output of the cell lies in the clock network.
To confirm what the group holds, we summed each such cell's own power on the same database with the idle activity and compared it with the group:

.. code-block:: text

   typical   clock gates 0.0319 mW   buffers 0.5215 mW   sum 0.5534 mW   clock group 0.553377 mW
   SS        clock gates 0.1860 mW   buffers 0.7114 mW   sum 0.8975 mW   clock group 0.897484 mW

On an earlier ECO database, used while the script was written, the workload gave 21.6985 mW for the same sum against 21.6986 mW for the group.
The registers' clock pins therefore count in the clock tree only by their capacitance, in the switching power of the clock nets.
Their internal power stays with the cells.

Propagated clocks
-----------------

The check read the clocks as ideal, and an ideal clock understates the slews along the tree (a register's clock pin at 9.7 ps against 14.8 ps propagated).
The script now propagates the clocks whenever the parasitics are extracted, and keeps them ideal on placement estimates, where no tree exists yet.
The previous script on the same activity and database gave:

.. list-table::
   :header-rows: 1

   * - Clocks
     - Full load, cells and tree (mW)
     - Clock group (mW)
     - Quarter rate, of full
     - Idle, of full
   * - ideal (previous script)
     - 72.055
     - 18.782
     - 35.0%
     - 1.3%
   * - propagated
     - 73.618
     - 20.914
     - 35.5%
     - 1.3%

Both pass the limits of 40% and 15%.

Failing input and other paths
-----------------------------

The activities of the earlier database, with the workload's dump linked as ``idle.vcd``, made the new script fail with "idle standard-cell power is 100.0% of full load, over 15.0%", as the previous one did.

Without ``CHECK_SPEF`` the script extracts a routed database itself.
That path ran once with both corners loaded and the idle activity given for all three runs, gave the idle figures of the table to two decimals, and failed on the ratios, as it must.
The placed database of the same flow run, on placement estimates, also ran to the end with both corners and ideal clocks (96.2% of pins covered by the same activity).

Not checked
-----------

* At SS the SRAMs use their typical view without scaling, so the macro column is an estimate at both corners.
* Sign-off's allowance of 1.21 mW on each 256x256 macro is not in the table, and sign-off's own power figure was not run for comparison.
* The netlist simulations run with the cells' timing off, so the activity has no glitches.
