Bradingo-DBF specification
==========================

Bradingo-DBF is the deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
The chip has two decoder cores and one filter in each.
Each core decodes one stream of up to 8K (7,680 by 4,320) at 144 Hz, 8-bit 4:4:4 or 4:2:0, in 128x128 or 64x64 CTUs.
The filter takes reconstructed sample segments and mode records CTU by CTU, filters the vertical edges and then the horizontal edges of each CTU by the rules of doc/filtering.rst, and sends the final samples to the SAO stage.

The block is one flat level (top module ``dbf``) in ASAP7 with 24 SRAM macros, about 90,000 synthesized cells at R = 4, clocked at 1.41 GHz at the slow corner (SS, 0.63 V, 100 C).
R, the rows filtered per cycle, is the top parameter ``ROWS`` and takes 2 or 4.
The product is built at R = 4 (configuration ``dbf``), and a derivative at R = 2 (configuration ``dbf_r2``), whose design description sets the define ``DBF_ROWS``.
Section Two rows per cycle gives its loop.
The first plan of about 74,000 cells was low.

The same RTL synthesizes to 88,101 cells at R = 4 and 76,201 at R = 2 (run ``cells_by_unit``).
R = 2 halves the filter array (31,167 to 15,525 cells) and adds 3,310 cells of segment hold and result assembly, and the store, the boundary-strength unit, the decision unit and the SRAM wrappers are the same at both R, so the derivative saves 13.5% of the cells rather than the third that the requirements expect.
R = 2 comes nearest the first planned 74,000 cells (2,201 over, against 14,101 at R = 4).
The product stays at R = 4 because the decoder core must filter 8K at 144 Hz, which needs 4,800 cycles a CTU, and R = 2 gives 7,470 a worst-case CTU, 8K at about 90 Hz.
Neither configuration is padded or cut to move its count.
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

Two rows per cycle
------------------

At R = 2 the store, its schedule, its macro accesses and the decision unit are those of R = 4, and only the filter array is halved to two lanes.
A step still carries one whole segment.
The store reads its far word from one macro word as at R = 4, and the decision unit sees all four rows, because the luma decisions use rows 0 and 3 of a segment.

Each step takes two cycles, its two beats.
The loop moves on only at the end of a second beat, and a freeze holds the beat.
At a core reset the beat is the first, and the hold and result registers of the filter are empty.

* For every store and decision register a first beat is a frozen cycle. The read-data register that loads in the first beat of S1 loads as after a freeze, and S2 keeps its words through both beats from the read-data or skid registers.
* The freeze rules of R = 4 are judged in every cycle for the step that S0 holds in the next cycle. Its answer is popped only when it leaves S0 at the end of its second beat, so a first beat that finds no answer waits for that same answer, which the second beat needs anyway. A first beat pushes no output word and pops nothing.
* The filter's lanes move on in every cycle that is not frozen, so each half passes the lanes' S2 to S5 in four cycles, one cycle behind the other.
* A hold register of 512 sample bits, apart from the store's, takes the segment when the loop moves it on from S2. The lanes take rows 0 and 1 in the first beat with the parameters of half 0, and rows 2 and 3 in the second with those of half 1. Outside 4:2:0 chroma both beats take half 0's parameters, as the four lanes do at R = 4.
* The decision registers hold a segment through both beats of the step in which its halves are in the lanes' S4, and each beat selects its own two lanes and its own half. The lanes register everything that S5 needs at the end of S4, so S5 reads no decision register.
* The first half's result is kept while the second is filtered, and the whole segment is registered when the loop moves on, so the store sees it at S6 as at R = 4.

.. list-table:: One segment at R = 2: the store's step n holds cycles 2n and 2n + 1
   :header-rows: 1

   * - Cycle
     - Store stage
     - Rows 0 and 1
     - Rows 2 and 3
   * - 0, 1
     - S2
     - read data to the decision unit, and to the hold register at the end of cycle 1
     -
   * - 2
     - S3
     - lanes' S2
     -
   * - 3
     - S3
     - lanes' S3
     - lanes' S2
   * - 4
     - S4
     - lanes' S4, decisions of half 0 (registered at the end of cycle 3)
     - lanes' S3
   * - 5
     - S4
     - lanes' S5
     - lanes' S4, decisions of half 1
   * - 6
     - S5
     - lane result, kept at the end of the cycle
     - lanes' S5
   * - 7
     - S5
     -
     - lane result, and the segment result register at the end of the cycle
   * - 8, 9
     - S6
     - the store reads the segment result at the end of cycle 9
     -

The near word of an edge is the Q result of the same strip's previous edge, six steps earlier, as at R = 4.
Six steps are twelve cycles at R = 2, and the result still reaches the near-word register at S6 and the next edge's S1, so the six-strip interleave, the near-word registers and the write-back stages are unchanged.

The store accesses its macros once a step as at R = 4, in the step's second beat, so every loop read and write comes at half the rate a cycle.
Bubbles, end segments, flush segments and the pair writes follow the schedule in steps, exactly as at R = 4.
The input, the move and the staging reads find every macro free of the loop in each first beat.
BIST does not use the loop, and runs as at R = 4.

At R = 3 a segment of four rows would not divide into whole beats.
Three lanes would either wait a third of the time, at the rate of R = 2, or take rows of two segments in one cycle, which would need two segments' parameters and decisions at once and would break the whole-beat distance of the near word.
The top therefore accepts only 2 and 4, and any other value stops elaboration with a message.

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
A pass of one component has 32 strips in six rounds of six, the last with four bubble slots, and each strip has 16 edges and its end segment, so a pass is 612 steps.
With the setup, gate and idle steps between passes, a CTU inside a row takes 3,732 steps (Store controller, section Throughput), one a cycle at R = 4, against the limit of 15,360 / 4 = 3,840, which leaves 108 cycles.
8K at 144 Hz is 2,040 CTUs a frame, which allows 4,800 cycles each at 1.41 GHz.

In 64x64 CTUs a pass has 16 strips in three rounds, the last with two bubble slots, and each strip 8 edges and its end segment, so a CTU inside a row takes about 1,023 steps.
8K in 64x64 CTUs then needs about 8.3 million steps a frame (120 CTUs across, 67.5 down), which is 170 Hz at R = 4 and 85 Hz at R = 2.
The testbench's ``ctu64`` run measures 1,030 cycles for a 64x64 4:4:4 CTU inside a row at R = 4 and 2,052 at R = 2 (``ctu64_cycles``), 0.7% and 0.3% above the derivation, which rates 8K in 64x64 CTUs at 169 Hz and 84.9 Hz (run ``bench_speed``).

The testbench's workload run streams worst-case CTUs back to back and prints ``ctu_cycles``, the longest interval between the last output words of successive CTUs after the first.
The goal is ``ctu_cycles x rows_per_cycle <= 15,360``.

At R = 2 the same CTU needs 2 x 3,072 = 6,144 filter cycles, and the schedule's 3,732 steps take 7,464 cycles against the limit of 15,360 / 2 = 7,680.
The 216 cycles of margin are 2.8%, against 2.8% at R = 4 on the same derivation (3,732 steps against 3,840).
At 1.41 GHz and 2,040 CTUs a frame, 7,680 cycles a CTU rate the derivative at 90 Hz for 8K in 128x128 CTUs, and at 84.9 Hz in 64x64 CTUs (above).
The ID register's field ``[11:8]`` reads R, and the testbench takes every figure that depends on R from it.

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
