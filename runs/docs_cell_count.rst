Cell count by unit at R = 4
===========================

The specification planned about 74,000 cells, and the synthesis of the frozen RTL gave 90,691 (run ``final_rtl_freeze``).
We counted the cells of two synthesized netlists by unit to see where the difference lies, and corrected the planned size instead of changing the design.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area by synthesis
     - Estimated slack (ps)
   * - frozen RTL, flow of commit 9ebbdd8 (the clean clone of run ``final_rtl_freeze``)
     - 90,691
     - 22,559
     - 66,921
     - 0
   * - RTL of commit d17189e, flow in the main build folder (started 16:13 UTC)
     - 89,812
     - 21,288
     - 66,509
     - +1

The netlists are flat.
Only the registers keep their hierarchical names, and the gates are numbered.
A script of ours (not committed) therefore gives each register the unit of its name and each macro pin its SRAM wrapper, and then walks back from those pins through the gates.
A gate takes the unit of the nearest register or macro input that it feeds, and the majority where several are equally near.
An inverter that only drives an output port takes the unit of its driver.
Every one of the 90,667 standard cells of the frozen netlist got a unit, and the 24 macros are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Frozen RTL, cells
     - Frozen RTL, flops
     - Commit d17189e, cells
     - Commit d17189e, flops
   * - ``u_filter``
     - 31,152
     - 5,212
     - 31,056
     - 5,212
   * - ``u_store``, without the wrappers
     - 29,667
     - 12,064
     - 29,281
     - 11,272
   * - wrappers, port multiplexers at the macro pins
     - 7,673
     - 0
     - 7,744
     - 0
   * - wrappers, BIST compare and fail flags
     - 4,936
     - 416
     - 4,922
     - 416
   * - wrappers, BIST bus and pattern registers
     - 1,004
     - 952
     - 528
     - 472
   * - ``u_bs``, without the wrappers
     - 9,368
     - 2,673
     - 9,332
     - 2,673
   * - ``u_decision``
     - 5,603
     - 850
     - 5,656
     - 850
   * - ``u_csr``, ``u_bist``, synchronizers and top
     - 1,264
     - 392
     - 1,269
     - 393
   * - SRAM macros
     - 24
     -
     - 24
     -
   * - total
     - 90,691
     - 22,559
     - 89,812
     - 21,288

The BIST logic in the 24 wrappers is 13,613 cells in the frozen netlist and 13,194 at commit d17189e, where the pattern registers are kept once for every 64 bits.
The port multiplexers are BIST cost too, because without BIST each macro pin would take its functional signal directly.
A filter lane is about 7,800 cells here, against about 6,000 in the units' own synthesis estimate (Filter array, section Timing), which predates the timing changes after the clock tree.

The split is by connectivity, so a gate shared between units is counted once, in the unit nearest to it.
The totals are exact, but a gate on the border between two units can fall either way under that rule.
We did not compare the figures with a synthesis that keeps the hierarchy, because that changes the netlist being counted.

The same reading showed that the outline still follows the synthesis.
The flow of commit d17189e gave ``OUTLINE ... core 409.10 x 257.04 um`` and a die of 413.42 x 261.36 um, against 414.72 x 261.36 um at the freeze.
The feed points of the sign-off configuration were written for the frozen die.

For the floorplan notes we also took the utilization at the floorplan of the frozen RTL from its scan database, with the cell sizes of the kit's LEF: 53,450 um2 of macros, 15,996 um2 of cells and 350 um2 of taps in a core of 105,489 um2, which is 66.2% (65.8% without the taps).
