Power
-----

The figures below are the block's power on the testbench's own activity, read on the routed netlist with the parasitics extracted from the final layout.
We give three runs of the testbench:

* full load, the workload run;
* quarter rate, the same CTU stream at one CTU every four times the workload's measured ``ctu_cycles``;
* idle, the clocks running after configuration with no CTU.

Every run clocks ``clk_core`` at 709 ps and ``clk_reg`` at 5 ns, and its activity is read inside the run's power window only.
The typical corner is 0.7 V and 25 C, SS is 0.63 V and 100 C, both at the same clock periods and with the same extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Standard cells (mW)
     - Clock tree (mW)
     - Macros (mW, estimate)
     - Total (mW)
   * - full load
     - typical
     - 52.70
     - 20.91
     - 98.72
     - 172.34
   * - quarter rate
     - typical
     - 15.86
     - 10.30
     - 63.41
     - 89.57
   * - idle
     - typical
     - 0.42
     - 0.55
     - 3.09
     - 4.07
   * - full load
     - SS
     - 44.51
     - 17.74
     - 98.70
     - 160.95
   * - quarter rate
     - SS
     - 14.57
     - 9.05
     - 63.41
     - 87.02
   * - idle
     - SS
     - 2.07
     - 0.90
     - 3.09
     - 6.06

The table comes from run ``power_handoff``, ``make check-power`` on the ECO database of commit 94f22da (its netlist, database and SPEF).
The activity covered 100.0% of the pins in each run.

What each column holds
~~~~~~~~~~~~~~~~~~~~~~

* Standard cells are the sequential and combinational groups of the power report: registers, logic, hold buffers and tie cells.
  A register's internal power at its clock pin is counted here, not in the clock tree.
* The clock tree is the report's clock group, which holds every cell whose outputs all lie in the clock network.
  On this layout that is 1,174 clock gates and 465 tree buffers, with the switching power of the nets they drive, so the wire and the register and macro clock-pin capacitance are included.
  At idle nearly all of it is in the tree buffers (0.52 mW at the typical corner), and the clock gates take 0.03 mW.
* Macros are the 24 SRAMs, from their own Liberty views.
  A macro's clock costs the same whether the macro is selected or not, so the figure follows how long each macro's clock runs rather than its accesses.
  At idle the macros' clocks are gated off and only their leakage is left.
* Fillers, decaps and taps have no Liberty view and are not counted.

Estimates
~~~~~~~~~

* Every macro figure is an estimate, because the SRAMs have typical views only.
  At SS the same typical view is used, not scaled to 0.63 V or 100 C, so the macro figure barely changes between the corners while the cells' dynamic power falls and their leakage rises.
* Sign-off's power and IR checks add 1.21 mW to each of the 14 256x256 macros (16.9 mW in all), which brings each to its accessed 5 mW.
  The table leaves this allowance out. With it, full load at the typical corner is 189.3 mW.
* The netlist is simulated with the cells' timing off, so glitches are not in the activity.

The standard-cell figures meet the power targets: idle is 1.3% and quarter rate 35.5% of full load at the typical corner, with the clock tree counted in the standard cells as the targets count it.
