Revision eco2: the BIST result crossing
========================================

Two faults lay in the crossing that carries the BIST result from ``u_bist`` to the register unit, in every configuration.
A register reset cleared ``u_csr.bist_busy_seen_q``, so a test whose synchronized busy fell while the register unit was in reset was never captured, and ``BIST_STATUS`` stayed at 0 for good.
A core reset cleared ``u_bist.complete`` and ``u_bist.fail``, the held word of the crossing, so a core reset within about 15 ns after a passing test had ended gave done 1 and pass 0, and one inside the capture's setup window could give a mixed word.

The repair (eco/eco2/rtl.patch) keeps the held word through a core reset, carries a test seen running across a register reset, and captures it once the reset and three ``clk_reg`` cycles after it have passed, unless the register unit sees the core in reset in that span; start stays low until the capture.
The testbench cases (eco/eco2/tb.patch, doc/verification.rst, section Revision eco2) fail on the released RTL and on eco1 and pass with the patch.
The product takes it as the metal revision eco2 on eco1, and the derivative as eco2_r2 on its release 1.4 layout.

Product: metal revision on eco1
-------------------------------

The mapper first rectified each of the 53 changed registers on its own.
That took 58 gates (inv 14, mux 5, nand2 27, nor2 12), 21 buffers and 3 flops, and rebuilt ``u_csr.bist_pass_q``'s AND of the 25 result bits from spares across the die, with new wires up to 94 um long.
The 26 result registers of ``u_csr`` all read one capture net, and the 25 result flops of ``u_bist`` one load net and its inverse, so the mapper now first looks for a base net whose change alone gives every pin that it reaches its patched function (flow/eco_patch.py, section SHARED RECTIFICATION).
Each change is N AND NOT G or N OR G, with G a base net, a new register or an AND of up to three of them, and is proved by z3 for every pin that N reaches; a clock gate's enable is a target too.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Spares used
     - Metal change, SS setup and FF hold (ps)
   * - each register alone
     - 58 gates, 21 buffers, 3 flops
     - not built
   * - shared nets, first
     - 20 gates, 8 buffers, 3 flops
     - -86.86, +8.79
   * - shared nets, inverter input and grouped buffers
     - 19 gates, 12 buffers, 3 flops
     - +5.08, +8.80

The first shared mapping missed setup on ``u_bist.fail[15]``.
The load net's new value was built from a NOR2 used as an inverter of ``_077050_`` and a NAND2, and its 26 loads hung behind two spare buffers in series, which added 226 ps to a reset path of about 140 ps slack:

.. code-block:: text

   30.89  673.72 ^ _143380_/Y (INVx3_ASAP7_75t_L)
   60.52  734.23 v spare_g04_05_nor2_0/Y (NOR2x1_ASAP7_75t_R)
   79.03  813.26 ^ spare_g04_04_nand2_0/Y (NAND2x1_ASAP7_75t_R)
   42.46  855.72 ^ spare_g04_04_buf_1/Y (BUFx4f_ASAP7_75t_L)
   45.00  900.72 ^ spare_g04_04_buf_0/Y (BUFx4f_ASAP7_75t_L)
         -86.86   slack (VIOLATED)

The inverter's input (``_077049_``) is that net's other polarity, so the NAND2 now takes it directly, and a new net of more than eight loads drives one spare buffer for each group of up to 16 loads, each buffer driving its group directly (``--fanout-buffers``).
The final metal change's worst setup path is a base path (+5.08 ps at SS, as eco1's), hold is +8.80 ps at FF, the metal stage lists no slew or capacitance violator, and the router left no marker.
Both options are on for eco2 alone; with the new mapper eco1's plan is byte for byte the old one, and eco1 rebuilt with it gives ECO DEF 07471e1cdd852cfe0c026fdcc60a72a3, release 1.4's.

The shared changes of the final mapping:

.. code-block:: text

   shared: _043228_ becomes _043228_ and not !reg_reset_tail_q[2]$_DFF_P_/QN for 26 targets of 26 pins (proved)
   shared: _077050_ becomes _077050_ or !_045836_ for 25 targets of 25 pins (proved)
   shared: _043605_ becomes _043605_ or !reg_reset_tail_q[2]$_DFF_P_/QN for 1 targets of 1 pins (proved)
   rectified u_csr.bist_start_q$_DFFE_PP_: old data _042980_, clear by _042980_ and _043228_ (proved)
   cone of u_csr.bist_busy_seen_q$_DFF_P_: 5 new gates
   spare cells used: 19 gates (inv 8, mux 2, nand2 9), 12 buffers, 3 flops

With each candidate's proof made on the opposite form in a scratch copy of the mapper, no change was proved and the stage stopped with "the patch changes clock gate pins that no shared change gives: ['u_csr_clock_gate.u_cell/ENA']".

The revision's layout netlist is equivalent to its synthesized netlist, and that to the patched RTL (``make DBF_CONFIG=dbf_eco2 equivalence``, both jobs exit 0).

Derivative
----------

A new layout of the derivative from the patched RTL was tried first, with the derivative's flow unchanged.
Its route stage read -132.95 ps of setup at SS (TNS -66.5 ns) and left two router markers; the worst path ran from ``u_store.write_second_q`` to the write data of working-store macro 0, the path that is tight at R = 2 (release 1.3 read -10.25 ps there at the route stage, runs/r2_wake_closure.rst).
The run was stopped in its ECO stage and not kept.

The derivative's release 1.4 layout was rebuilt instead (ECO DEF 9bfd655a5db091964b3ac27a33e6ce11, release 1.4's), and eco2_r2 is made on it.
It has no spares, so the cells stage (flow/eco_cells.tcl) places six groups of the spare mix and a bank of 16 flops on each ungated clock in the fill, 130 cells of 23.82 um2, with every standing cell locked; 25 new cells went up to 12 rows from their targets for a free site.
With the standing cells left unlocked in a scratch copy, the stage stopped with "placing the revision's cells moved 118 standing cells".

.. list-table::
   :header-rows: 1

   * - Bank and stitching
     - Metal change, SS setup and FF hold (ps)
   * - bank on the leaf of the nearest ungated register, used flops beside the nearest chained flop
     - +5.08, -21.75
   * - the same leaf, used flops beside a chained flop of the same leaf
     - stopped: "no chain of clk_reg for spare_reg_bank_flop_0"
   * - bank on the leaf of the nearest ungated scan flop, used flops beside a chained flop of the same leaf
     - +5.08, +6.71

The first hold misses were scan paths from the used bank flops to the ``u_csr`` flops that they were stitched ahead of (``spare_reg_bank_flop_1`` to ``u_csr.wdata_q[6]/SI``), whose gated clock arrives about 55 ps before the bank's leaf.
The bank's flops now share the leaf of a scan flop and join the chain beside a flop of that leaf (``u_reg_reset_sync.q`` and ``meta_q`` in chain 15).
The derivative's own ECO read +5.11 ps and +6.70 ps on the same layout.
The mapping takes 22 gates (inv 9, mux 2, nand2 9, nor2 2), 5 buffers and 3 flops, with the same three shared changes (24 of the 25 result flops of ``u_bist`` through the load net, and ``u_bist.fail[10]`` on its own).

The project's own equivalence of the revision's layout netlist to its synthesized netlist did not decide within its budget of 120 s with registers free (exit 2), and with registers paired it stopped on a register behind a clock gate that the new synthesis grouped otherwise (exit 2); sign-off's equiv and rtl checks compare it (section Sign-off).

Sign-off
--------

Both runs were made on the development build, whose base, eco1 and derivative ECO DEFs are release 1.4's, with ``-j 8 --record``; their rows are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2
     - eco2_r2
   * - verdict
     - ``SIGNOFF PASS dbf_eco2: 30 passed``
     - ``SIGNOFF PASS dbf_eco2_r2: 30 passed``
   * - frozen
     - 8 of 8 against eco1 (base layers, pins, pin order, outline, ports, M8, V8, M9)
     - 8 of 8 against the derivative (placement, pins, pin order, outline, ports, M8, V8, M9)
   * - cells added, moved, removed
     - 0, 0, 0
     - 124, 0, 0
   * - nets rerouted
     - 109
     - 135
   * - setup (SS), hold (FF)
     - +6.6 ps, +8.6 ps
     - +9.7 ps, +4.9 ps
   * - worst slew at SS (limit 320 ps)
     - 297 ps, ``spare_g02_04_nor2_1/A``
     - 296.6 ps, ``clkbuf_split_11/A``
   * - port skew, clock slew at TT
     - 18.0 ps, 56.4 ps
     - 23.9 ps, 58.8 ps
   * - coverage, mutants
     - 98.8% and 97.6%, 27 of 30 and 16 of 20
     - 98.8% and 97.5%, 28 of 30 and 16 of 20
   * - IR drop, power at TT
     - 1.02%, 184.9 mW
     - 1.01%, 162.3 mW

The first run of eco2_r2 failed only its frozen check, on ``except = ["FILLER_*"]``, which matched no change, since the fill placed again around the new cells is no change that the check counts; the exception was taken out and the whole run made again.
An earlier run of eco2 was ended by the kernel's out-of-memory killer when a second sign-off run shared the machine with it, and was made again alone.
Every own check of both passed (``make -k checks``).
