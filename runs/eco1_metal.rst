Metal revision eco1: pictures done
==================================

The revision adds ``STATUS.pictures_done`` and ``ID`` version 2 (doc/interface.rst, section Pictures done) in metal alone, on the base layout of release 1.4.
The patched RTL (eco/eco1/rtl.patch) is synthesized in build/dbf_eco1, flow/eco_patch.py maps the cones that differ from the base onto spare cells, and flow/metal_eco.tcl wires them, stitches the used spare flops into the scan chains and routes the touched nets on M2 to M7.

How the change is mapped
------------------------

Registers pair by name between the base layout's netlist and the patched synthesis, without synthesis's suffix for the flop kind.
A register's data input has changed when its function differs on 6,144 random patterns, a third of them with each input at 1 one time in 16 and a third at 0 one time in 16, or when it reads a new register.
Random patterns seldom reach a register read behind the 16-bit address compare, so the SMT solver z3 gives eight inputs on which each changed register's data differs, and each of them with every input flipped in turn joins the patterns (1,392 patterns from 142 queries).

A changed register keeps its old data net and takes only the difference.
The difference must be a function G of base nets, alone or ANDed with one new register, which the solver shows by the difference vanishing when that register is held at the other value.
G is looked for among the base nets by signature, and else as the AND of nets driven within 60 um of the register or in the old cones: the net that is 0 on most of the remaining zeros of G is taken first.
Every candidate is proved by the solver, and a failed proof's counterexample joins the patterns for another round (one round here, with two counterexamples).
Where the difference only sets the old value an AND-OR takes it, where it only clears it an AND with the complement, and else an XOR, and the solver proves the whole new function before it is built.
A select that fits several registers is built once.

The new registers' data inputs are walked back to the nets that the base already has: a patched net stands for a base net when both have the same inputs and the same function, proved over all input values up to 20 inputs and on the patterns above that.
The patched gates above those nets are rebuilt from the spare mix, each from the smaller of its function and its complement, and every rebuilt gate is checked row by row against its function.

Cells whose signal reaches a ``clk_core`` register are placed first, beside the bank.
Each cell takes the nearest free spare of its kind, or of a stand-in 10 um further: an AO22 with its B pins joined for an AO21, and a NAND2 or NOR2 with its inputs joined for an inverter.
In eight rounds each cell then moves to a spare nearer the mean of what it connects to, free or held by a cell that can take its spare in exchange, where that shortens the wires.
The stage stops when a cell's spare is not of the master that its pins belong to.
Each driver takes at most four loads within 45 um (core period) or 60 um (``clk_reg``), a base net at most two within 30 um, and a spare buffer on the way to the farthest remaining load, or else beside the driver, drives the rest in turn; the nets with the most wire take the buffers first.

Attempts
--------

The first five rows were routed and timed on the same base (the first base of runs/spares_base.rst), in one session with both corners loaded; the later rows on the base of release 1.4 by ``make DBF_CONFIG=dbf_eco1 eco``, with the slew of the metal stage's report at SS.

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
     - 100 pins over the slew limit at SS, worst 791 ps: the spare groups within 30 um of the register unit hold about 84 logic cells and 14 buffers, so the rest of the 232 cells spread 100 to 180 um, and 87 wires found no free buffer on their way. The read multiplexer of the six changed bits is rebuilt from the patched synthesis (31 of the 54 patched gates), since its inner nets match none of the base's: each changed register now keeps its old cone and takes the difference alone
   * - rectification of the six changed registers, the solver's witnesses in the patterns
     - 66 gates (15 of them for the six registers), 30 buffers, 13 flops
     - the block's worst stays +5.08 ps
     - 10 pins over at SS, worst 412.8 ps. The kit's mix has one AO21 a group, so the four ``STATUS`` bits' cells stood in four groups up to 52 um from their registers, and the select that they share sat on a NOR2x1 at ``spare_g05_03``, driving 150 um. An AO22 or a NAND2 or NOR2 with joined inputs now stands in, and the cells move towards their connections
   * - stand-ins and placement rounds
     - 63 gates, 22 buffers, 13 flops
     - +5.08 ps
     - 4 pins over, worst 341.5 ps: the base net ``_043483_`` of an AO21x1 in ``u_csr`` took 83 um of new wire, part of it through a buffer 58 um away on the far side of its load. A base net now takes at most 30 um, and a buffer must lie on the way
   * - cells exchange spares where the wire gets shorter
     - 63 gates, 13 buffers
     - +5.08 ps
     - 5 pins over, worst 341.2 ps, all on one AO21x1 net of 103 um: the buffer that took its far loads was not counted in its reach
   * - the buffer's wire counted, direct loads moved to the buffer until one fits
     - 63 gates, 20 buffers
     - -0.52 ps at SS, core reset into ``picture_request_q``
     - the core reset ran through seven spare buffers out to ``spare_g05_04`` and back, since its near loads had been moved to the buffer's net. Near loads now stay, and a buffer beside the driver takes the rest where none lies on the way
   * - buffers on the way or beside the driver
     - 63 gates, 14 buffers
     - +5.08 ps
     - 13 pins over, worst 331.8 ps, on two nets: the bank flop of ``pictures_done_q[1]`` drove six loads over 142 um, and an AO21x1 four over 108 um, because nets handled before them had taken the buffers near the bank. The nets with the most wire now take the buffers first
   * - the longest nets buffered first, taken (release 1.4, second build)
     - 63 gates (NAND2 14, inverters 21, NOR2 15, AO21 9, AO22 3, XOR2 1; four of them stand-ins), 16 buffers, 13 flops
     - +70.27 ps (output register to the bank); the block's worst stays +5.08 ps
     - no pin over the slew limit in the metal stage's report. The first build of this row wired one inverter's NOR2 spare as a NAND2 after an exchange, because the rounds took a spare's master from its pins; equivalence would have failed it, and the stage now reads the master from the base layout and stops on a mismatch

The pending count became one flag because the bound in doc/clocks_resets.rst (155 cycles between last words, 48 for the round trip) leaves no picture waiting at the nominal clocks, and one flag keeps every picture up to a round trip of 310 cycles.
Registering the last word twice adds one ``clk_core`` cycle to the latency and moves the core-reset window to d = -2 to 6 (doc/clocks_resets.rst, section Pictures done).

Result
------

Figures of the second build of the revision on the release 1.4 base (commit 7a1f861, ECO DEF 07471e1cdd852cfe0c026fdcc60a72a3, the same in CI's build and in the release build); the sign-off figures are those of ``make DBF_CONFIG=dbf_eco1 signoff-config`` on the development build, which ran ``signoff run signoff/dbf_eco1.toml -j 8 --record`` and the own checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - sign-off
     - ``SIGNOFF PASS dbf_eco1: 30 passed; not applicable: antenna, levels, faults, record``, in 83 min beside a CI run
   * - router DRC markers, setup, hold
     - 0; +6.6 ps at SS (``g_work[5]``'s read data to its BIST compare, as in the base) and +8.6 ps at FF for the block, +70.27 ps on the revision's core paths in the metal stage's timing
   * - slew and capacitance
     - no pin over in any mode and corner; worst slew 290.1 ps at SS, at ``rebuffer39/A``, a base cell (at the first build: 67 spare pins over at SS, worst 705.5 ps)
   * - frozen and goals
     - base layers, pins, pin order, outline, ports, M8, V8 and M9: 0 changes; cells added, moved, removed and resized 0; 256 nets rerouted (1,718 at the first build)
   * - registers changed in the base
     - 6, ``u_csr.csr_rdata`` bits 0, 1 and 4 to 7, each rectified on its old data net
   * - registers added, on bank flops
     - 13, 6 on ``clk_core`` and 7 on ``clk_reg``
   * - spare cells used
     - 63 gates (15 rectifying the six registers with two shared selects, 43 for the new registers' 29 patched gates, 5 inverters at register inputs; four of the 63 on stand-ins), 16 buffers, 13 bank flops
   * - pins connected by the plan
     - 251
   * - base nets routed again (wires taken off because a pin left or joined them)
     - 44
   * - cells added, moved, removed or resized
     - 0 (the stage stops otherwise)
   * - LEF
     - equal to the base's
   * - equivalence (``make DBF_CONFIG=dbf_eco1 equivalence``)
     - the revision's netlist against the patched synthesis, and that against the patched RTL: both EQUIVALENT
   * - own checks
     - all pass: scan 16 of 16 chains with the 13 flops stitched in, BIST 24 of 24 macros, four-state reset, SLVT 14.87%, gating 99.37%, idle 1.3% and quarter rate 35.2% of full load, SRAM selects, clocks, timing model within 0.62 ps

The used spare flops keep their names: ``picture_request_q`` is ``spare_core_bank_flop_3``, ``u_picture_request_sync.meta_q`` ``spare_reg_bank_flop_5``, ``picture_ack_q`` ``spare_reg_bank_flop_0`` and ``u_picture_ack_sync.meta_q`` ``spare_core_bank_flop_4`` (build/dbf_eco1/reports/eco_patch.txt lists all 13).
Each went into the chain of its domain ahead of its nearest chained flop, 0.3 to 3.3 um away, and the chain description in build/dbf_eco1/reports/scan_chains_eco.txt follows.

For equivalence, the revision's netlist goes to the checker without the 1,704 unused spare cells and with the used spare flops under their registers' names (tools/equivalence/drop_spares.py).
Registers paired one to one gave no answer, because the base's nine clock gate copies do not pair with the new synthesis's gates, so the revision's layout job frees the registers (mode replace), as the RTL job does.

What was not done
-----------------

The mapper's rectification covers a difference that is a base function, alone or gating one new register; a change whose difference reads two new registers at once gets its patched cone, as before.
The AND of nearby nets is found greedily and is not the smallest.
The new registers' cones are still rebuilt gate by gate from the patched synthesis, so the counter and the handshake take 43 gates, and a mapper over whole cones would take fewer.
The placement rounds and the buffer rules were judged by the metal stage's slew report on this one revision; they are rules of thumb for the spare grid of 25 um and the kit's x1 gates, not a slew estimate.
