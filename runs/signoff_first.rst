Sign-off: first whole run on the routed layout
==============================================

The first whole ``signoff run`` judged the routed database of the flow's first full run (the ``route`` stage, before the hold ECO) with the synthesized netlist of commit 1372394's RTL.
It took 50 minutes.
The verdict was SIGNOFF FAIL: 19 checks passed, 8 failed and 2 were open.

.. code-block:: text

   PASS  size, placement, design, grid, bench, coverage, equiv, macros, lvs,
         parasitics, corners, drc, rtl, routing, exceptions, constrained, sdc, goals, lock
   FAIL  structure    constant outputs smp_out_tag[2:0], unread inputs smp_in_tag[1:0], csr_wdata[31:30]
   FAIL  crossings    120 crossings with no [[crossing]] entry
   FAIL  gatesim      final/test=*: csr_ack high at clk_reg cycle 12 without a request two edges before
                      synth/test=resets seed1, seed3: no output word for 40000 cycles
   ERROR power, ir    the workload fails on the final netlist (same cause as gatesim)
   FAIL  electrical   slew at SS on 52 pins, worst rebuffer100/A 0.538 ns (limit 0.32)
   FAIL  clocks       clock-pin slew at TT 92.3 ps (limit 60), 104 of 20,428 pins
   OPEN  slack        setup func/SS -53.1 ps (smp_in_valid to u_store_clock_gate ENA)
                      setup bist/SS -370.9 ps (BIST pattern to the macros' wd_in)
                      hold func/FF -6.6 ps, shift/FF and bist/FF -24.6 ps (BIST address to the macros)
   OPEN  mutants      24 of 30 caught over all modules (26 needed)
   ERROR record       runs/signoff.csv has no row yet

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 88,273
   * - placed cells (taps and fill aside)
     - 113,704
   * - core
     - 407.81 x 254.88 um, utilization 68.5%
   * - ctu_cycles x rows_per_cycle
     - 3,761 x 4 = 15,044 (goal at most 15,360)
   * - lines and branches covered
     - 98.5% and 97.5%
   * - router violations, DRC markers judged
     - 0 and 0
   * - clock latency and skew at SS
     - 356 ps and 80 ps

Diagnosis and what followed:

* The structure and crossings items were configuration: the reserved port bits are now allowed with their reason, and every crossing is named by scheme in ``signoff/dbf.toml``.
* The final netlist fails every testbench run in the first register cycles, while the synthesized netlist passes and the two are proved equal with scan held off, so the fault lies in what the layout netlist does from its start state. It is being traced in a gate-level simulation with waveforms.
* The port valids reach the root clock-gate enables without a register, and the gate is clocked about 200 ps before the mean register arrival that the port budget counts from. The valids are being registered in the RTL.
* The flow repairs in func mode only, so the BIST paths into the macros were never repaired. The BIST write pattern is being registered in each wrapper, and the flow is gaining repair passes for the bist and shift constraints.
* The mutant survivors were answered with new testbench cases; the next mutants run caught 27 of 30.

Not run in this pass: the project's own checks on this database (they ran later on the ECO database, see doc/own_checks.rst).
