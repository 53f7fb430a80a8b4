Metal revision eco1: pictures done
==================================

The revision adds ``STATUS.pictures_done`` and ``ID`` version 2 (doc/interface.rst, section Pictures done) in metal alone, on the base layout of release 1.4.
The patched RTL (eco/eco1/rtl.patch) is synthesized in build/dbf_eco1, flow/eco_patch.py maps the cones that differ from the base onto spare cells, and flow/metal_eco.tcl wires them, stitches the used spare flops into the scan chains and routes the touched nets on M2 to M7.

How the change is mapped
------------------------

Registers pair by name between the base layout's netlist and the patched synthesis, without synthesis's suffix for the flop kind.
A register's data input has changed when its function differs on 6,144 random patterns, a third of them with each input at 1 one time in 16 and a third at 0 one time in 16 (the ID version hides behind the address decode), or when it reads a new register.
Each changed cone is walked back to the nets that the base already has: a patched net stands for a base net when both have the same inputs and the same function, proved over all input values up to 20 inputs and on the random patterns above that.
The patched gates above those nets are rebuilt from the spare mix, each from the smaller of its function and its complement, and every rebuilt gate is checked row by row against its function.
Cells whose signal reaches a ``clk_core`` register are placed first, beside the bank.
Each driver then takes at most four loads within 45 um (core period) or 60 um (``clk_reg``), a base net at most two, and a spare buffer towards the farthest remaining load drives the rest in turn.

Attempts
--------

Each row was routed and timed on the same base (the first base of runs/spares_base.rst), in one session with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells used
     - Worst setup on the revision's paths, SS
     - Cause found, and the fix taken into the next
   * - RTL as first written: the end registered from ``smp_out_ready``, two-bit pending count
     - 154 gates, 73 buffers
     - -597.27 ps, pending count to pending count
     - core cells shared groups with the register unit's and spread 100 um; cells on core paths are placed first, and only core wires are buffered
   * - the same, placed by domain
     - 150 gates, 25 buffers
     - -289.96 ps, ``smp_out_ready`` to the end register
     - the port enters at 320 ps of 709 and crosses 300 um through 10 spare buffers (each 30 to 45 ps); the RTL now reads the end from the output register instead of the port
   * - end read as the last word leaving the output register, two-bit then one-bit pending flag
     - 143 gates, 13 to 17 buffers
     - -1,363 ps, then -97.03 ps and -169.17 ps
     - the output register is 120 to 170 um from the bank, and the count logic behind it was 5 levels of x1 gates spread over four groups; the RTL now registers the last word twice beside the bank
   * - last word registered twice, event between the two copies
     - 143 gates, 17 buffers
     - +104.94 ps
     - taken
   * - the same on the base of release 1.4 (``make DBF_CONFIG=dbf_eco1 eco``)
     - 143 gates, 19 buffers, 13 flops
     - +131.60 ps (bank to bank); the block's worst stays +5.08 ps
     - 222 pins over the slew limit of 320 ps at SS (up to 1.2 ns), and 79 fF on a base AO21 whose net took 10 new loads; ``clk_reg`` wires were buffered only beyond 150 um. Buffers now from 60 um, at most four loads a driver and two on a base net, and a buffer towards the farthest load
   * - fanout limits and buffer trees, taken (release 1.4)
     - 143 gates (NAND2 52, inverters 39, NOR2 26, AO22 14, AO21 11, XOR2 1), 89 buffers, 13 flops
     - +113.50 ps (bank to bank); the block's worst stays +5.08 ps
     - 100 pins over the slew limit at SS, worst 791 ps: the spare groups within 30 um of the register unit hold about 84 logic cells and 14 buffers, so the rest of the 232 cells spread 100 to 180 um, and 87 wires found no free buffer on their way

The pending count became one flag because the bound in doc/clocks_resets.rst (155 cycles between last words, 48 for the round trip) leaves no picture waiting at the nominal clocks, and one flag keeps every picture up to a round trip of 310 cycles.
Registering the last word twice adds one ``clk_core`` cycle to the latency and moves the core-reset window to d = -2 to 6 (doc/clocks_resets.rst, section Pictures done).

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - router DRC markers, setup, hold
     - 0; +5.08 ps at SS and +8.80 ps at FF for the block, +113.5 ps on the revision's core paths
   * - slew on the revision's nets
     - in the metal stage's report 100 pins over 320 ps at SS, worst 791 ps; in sign-off (release run) 67 pins at SS, worst 705.5 ps at ``spare_g06_03_inv_0/A``, 6 at TT and 4 at FF: open, listed in signoff/pending
   * - sign-off of the revision, release build
     - ``SIGNOFF OPEN dbf_eco1 (not signed off): 29 passed; open: electrical``, frozen 8 of 8 (base layers, pins, pin order, outline, ports, M8, V8, M9: 0 changes), goals 7 of 7 (cells added, moved and removed 0), 1,718 nets rerouted (runs/release14.rst)
   * - registers changed in the base
     - 6, ``u_csr.csr_rdata`` bits 0, 1 and 4 to 7
   * - registers added, on bank flops
     - 13, 6 on ``clk_core`` and 7 on ``clk_reg``
   * - patched gates rebuilt
     - 54
   * - pins connected by the plan
     - 639
   * - base nets routed again (wires taken off because a pin left or joined them)
     - 121
   * - cells added, moved, removed or resized
     - 0 (the stage stops otherwise)
   * - LEF
     - equal to the base's
   * - equivalence (``make DBF_CONFIG=dbf_eco1 equivalence``)
     - the revision's netlist against the patched synthesis, and that against the patched RTL: both EQUIVALENT

The used spare flops keep their names: ``picture_request_q`` is ``spare_core_bank_flop_3``, ``u_picture_request_sync.meta_q`` ``spare_reg_bank_flop_5``, ``picture_ack_q`` ``spare_reg_bank_flop_0`` and ``u_picture_ack_sync.meta_q`` ``spare_core_bank_flop_4`` (build/dbf_eco1/reports/eco_patch.txt lists all 13).
Each went into the chain of its domain ahead of its nearest chained flop, 0.3 to 3.3 um away, and the chain description in build/dbf_eco1/reports/scan_chains_eco.txt follows.

For equivalence, the revision's netlist goes to the checker without the 1,621 unused spare cells and with the used spare flops under their registers' names (tools/equivalence/drop_spares.py).
Registers paired one to one gave no answer, because the base's nine clock gate copies do not pair with the new synthesis's gates, so the revision's layout job frees the registers (mode replace), as the RTL job does.

Open
----

The revision misses the slew limit on 67 of its own pins at SS (4 at FF), and sign-off's electrical check is listed in signoff/pending for ``dbf_eco1``.
The cause is the number of spare cells that the change takes near the register unit, not the mix: the mapping rebuilds gates one by one from NAND2, NOR2 and inverters where the mix has no better cell, so 54 patched gates take 143 spare gates, and the register unit's read multiplexer for six bits is rebuilt from the patched synthesis (31 of the 54 gates) because its intermediate nets match none of the base's.
Two ways would take far fewer cells and were not made in this release: a rectification that keeps each changed register's old data cone and adds only the difference (for ``STATUS`` bits 7 to 4, one AO21 a bit on the old data and a decode of the status read), and a mapper over whole cones.
