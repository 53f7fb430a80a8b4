Bradingo-DBF specification
==========================

Bradingo-DBF is the deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
The chip has two decoder cores and one filter in each.
Each core decodes one stream of up to 8K (7,680 by 4,320) at 144 Hz, 8-bit 4:4:4 or 4:2:0, in 128x128 or 64x64 CTUs.
The filter takes reconstructed sample segments and mode records CTU by CTU, filters the vertical edges and then the horizontal edges of each CTU by the rules of doc/filtering.rst, and sends the final samples to the SAO stage.

The block is one flat level (top module ``dbf``) in ASAP7 with 24 SRAM macros, about 90,000 synthesized cells at R = 4, clocked at 1.41 GHz at the slow corner (SS, 0.63 V, 100 C).
The first plan of about 74,000 cells was low.
The synthesis of the frozen RTL has 90,691 cells (run ``final_rtl_freeze``), of which the BIST multiplexers, compare and registers in the SRAM wrappers take about 13,600 (run ``docs_cell_count``).

The ports, word formats, tags, mode record and registers are in doc/interface.rst.
The units and their connections are in doc/units.rst.
The other notes are doc/filtering.rst (filtering rules), doc/store.rst (memories and schedule), doc/boundary_strength.rst (mode maps and edge parameters), doc/filter_array.rst (decision and filter pipeline), doc/clocks_resets.rst, doc/test.rst, doc/floorplan.rst, doc/power_grid.rst, doc/verification.rst and doc/design_review.rst.

Data flow
---------

Samples enter on the west side in 4x8 words, component by component, and are written into the working store, which holds one 128x128 4:4:4 CTU.
Mode records enter beside them, one per 4x4 luma block, and are written into the CTU mode maps.
For each component the store first runs the vertical pass over row words and writes each final word back through a transpose as two column words.
It then runs the horizontal pass over the column words.
Final words leave on the east side through an output transpose as 4x8 words, or as 2x16 words for the chroma rows at a CTU row boundary.

The boundary-strength unit derives, for every edge segment that the store will issue, its strength, side enables, lossless masks, averaged QP, offsets and filter lengths, and hands them to the store in issue order.
The decision unit turns them into beta and tC and picks a filter for each lane.
The filter array computes every candidate in parallel and picks, clips and masks the result in one cycle.

Edge loop
---------

The filter takes one edge segment a cycle at R = 4: four rows across a vertical edge, or four columns across a horizontal edge, with eight samples a side.
Successive edges of one strip share a word.
Only the far-side word is read from memory, and the near-side word is the previous edge's result.
That result must reach the strip's next edge within six cycles of the read, so six strips are interleaved round-robin and each has its own near-word register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - schedule, SRAM address, parameter pop
   * - S1
     - SRAM read, bank and transpose muxes, read-data register
   * - S2
     - near-side select, gradient sums, beta and tC
   * - S3
     - decision, tC per position, enables and masks per lane
   * - S4
     - filter candidate sums
   * - S5
     - final select (filter choice, clip, enable and mask merge)
   * - S6
     - near-word register, write-back, transpose, output

Neither S5 nor the six-cycle distance can be pipelined away.
A stall at the output freezes the whole loop.

Memories
--------

Every macro is single-port and sits behind a wrapper with the BIST mux.
A macro is selected only in a cycle in which it is read or written.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - BIST_FAIL bits
     - Content
   * - working and transpose store
     - fakeram7_256x256
     - 6
     - 5:0
     - one 128x128 4:4:4 CTU, 1,536 words
   * - above-line samples
     - fakeram7_256x256
     - 8
     - 13:6
     - four luma rows and two rows per chroma component, 7,680 samples wide
   * - previous CTU's left columns
     - fakeram7_64x256
     - 2
     - 15:14
     - eight columns of each component of the previous CTU
   * - CTU mode maps
     - fakeram_256x128
     - 4
     - 19:16
     - two CTUs of records, double-buffered
   * - above mode row
     - fakeram_256x128
     - 4
     - 23:20
     - the bottom records of the CTU row above

Throughput
----------

A worst-case CTU (128x128 4:4:4, every 8x8 edge filtered) has 3 x 16 x 32 = 1,536 vertical and 1,536 horizontal edge segments.
At R = 4 that is 3,072 filter cycles.
A pass of one component has 32 strips: five full rounds of six and one of two.
Without filling the last round from the next pass, each pass takes 6 x 16 x 6 = 576 cycles and the CTU 3,456.
The limit of 15,360 / R = 3,840 cycles leaves 384 cycles for bank conflicts, the left-column moves and boundary words.
8K at 144 Hz is 2,040 CTUs a frame, which allows 4,800 cycles each at 1.41 GHz.

The testbench's workload run streams worst-case CTUs back to back and prints ``ctu_cycles``, the longest interval between the last output words of successive CTUs after the first.
The goal is ``ctu_cycles x rows_per_cycle <= 15,360``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``clk_core``
     - 0.709 ns
     - ``func``, ``bist``
   * - ``clk_reg``
     - 5.0 ns, asynchronous to ``clk_core``
     - ``func``, ``bist``
   * - both
     - 10 ns
     - ``shift``

Setup uncertainty is 21 ps and hold uncertainty 8 ps in every mode.
Timing is signed off at SS with 5% OCV and at FF for hold.
Scan capture is timed by ``func``.
The ``func`` and ``bist`` constraints differ only in the case analysis on the wrappers' BIST select.
Resets, their minimum lengths and the crossings are in doc/clocks_resets.rst.

SRAM clocks: each macro's clock pin hangs below its unit's root gate with all its interface registers (the BIST select and the picture configuration excepted by name), and no lead over those registers is fixed.
Every path into and out of a macro is timed in sign-off with the macro's own arcs and the 10% derate on its typical-only view, so the lead is what the paths need.
``make check-clocks`` holds the structure, requires every macro signal pin to be timed, and reports each macro's lead at SS and FF with its read and write setup, its hold and its hold-repair cells.
The plan's lead of 40 to 60 ps at FF conflicts with the working store's write setup on the final netlist and was replaced by this rule at release 1.1; the reason and the per-macro figures are in Clocks, resets and crossings, section SRAM clocks.

Power
-----

``clk_core`` has one root clock gate per unit and ``clk_reg`` one for the register unit, and synthesis adds fine-grain gates below them.
A small ungated controller opens a unit's gate on input valid, a register command or the unit's own work.
Each SRAM clock pin hangs below the same root gate as the registers that address it and capture its data.

The power targets are measured on the final netlist with extracted parasitics at the typical corner, from the testbench's activity.
Full load is the workload run, quarter rate is the same CTU stream at one CTU per four times the workload's measured ``ctu_cycles``, and idle is the clock running after configuration with no CTU.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - idle standard-cell power
     - at most 15% of full load
   * - quarter-rate standard-cell power
     - at most 40% of full load
   * - flops behind clock gates
     - at least 95%
   * - SRAM selected without a read or write
     - never, in every power run
   * - SLVT cells
     - at most 35%
   * - static IR drop per rail
     - 3% at 1.25 times the workload's power, so 2.4% at the workload's power

Test
----

The block has full scan in 16 chains, 14 in ``clk_core`` and 2 in ``clk_reg``, never mixed.
Memory BIST runs a March test on every macro at core speed, started and read through the register port.
Details are in doc/test.rst.
