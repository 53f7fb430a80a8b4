Store controller
================

The store controller (``u_store``, module ``dbf_store``) takes the sample words of each CTU into the working store, runs the edge loop over them, and sends the final words to SAO.
For each component of a CTU it runs a vertical pass over row words and then a horizontal pass over column words.
The vertical pass writes its final words back through a transpose as column words, in place.
The columns and rows that still wait for a neighbour CTU stay in the left-column and above-line stores.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Description
   * - ``clk``, ``rst``
     - in
     - logic
     - gated ``clk_core`` of the unit, synchronous reset from the core's registered reset
   * - ``scan_en``, ``bist``
     - in
     - logic, ``dbf_bist_bus_t``
     - to the 16 SRAM wrappers
   * - ``bist_fail``
     - out
     - logic [15:0]
     - sticky flags: bits 5:0 ``g_work[0..5]``, 13:6 ``g_above_line[0..7]``, 15:14 ``g_left_column[0..1]``
   * - ``cfg``
     - in
     - ``dbf_config_t``
     - latched picture configuration
   * - ``cfg_request``
     - out
     - logic
     - a picture start waits for its configuration (level)
   * - ``cfg_loaded``
     - in
     - logic
     - one-cycle pulse: ``cfg`` now holds the new configuration
   * - ``rec_start_seen``, ``rec_picture_number``
     - in
     - logic, logic [1:0]
     - the record input holds a picture-start record, and its number
   * - ``rec_go``, ``rec_discard``
     - out
     - logic
     - one-cycle pulses: start the held picture, or drop the held record
   * - ``smp_in_valid``, ``smp_in_ready``, ``smp_in_data``, ``smp_in_tag``
     - in, out, in, in
     - 1, 1, 256, 16 bits
     - sample input port
   * - ``smp_out_valid``, ``smp_out_ready``, ``smp_out_data``, ``smp_out_tag``
     - out, in, out, out
     - 1, 1, 256, 32 bits
     - output port to SAO
   * - ``req_valid``, ``req_ready``, ``req``
     - out, in, out
     - ``dbf_segment_request_t``
     - segment requests in issue order
   * - ``prm_valid``, ``prm``
     - in, in
     - ``dbf_segment_params_t``
     - answers, one per request, pushed into the parameter FIFO
   * - ``loop_advance``
     - out
     - logic
     - every loop register loads
   * - ``seg_valid``, ``seg_lanes_p``, ``seg_lanes_q``, ``seg_params``, ``seg_tag``
     - out
     - see Units, section Loop ports
     - segment in S2
   * - ``res_valid``, ``res_lanes_p``, ``res_lanes_q``, ``res_tag``
     - in
     - see Units, section Loop ports
     - result in S6
   * - ``sample_order``
     - out
     - logic
     - one-cycle pulse for a sample word with an unexpected tag
   * - ``busy``
     - out
     - logic
     - a picture is in progress, or a word waits in the input or output

The handshake outputs leave the unit from registers.
The top ANDs ``smp_in_ready`` with the registered port valid and the reset, and ``smp_out_valid`` with the reset.
It passes ``smp_in_valid`` to the unit only while the registered port valid is high, so the unit takes exactly the words that the port accepts (Clocks, resets and crossings, section Clock gating).
``smp_out_ready`` drives only the load enable of the output register and the read pointer of the output FIFO.
The unit supports ``ROWS`` = 4 only.

Working store
-------------

The six ``fakeram7_256x256`` macros ``g_work[0..5].u_sram`` hold one CTU.
Each component owns two macros: component c (0 Y, 1 Cb, 2 Cr) uses macro 2c for the even 4-row strips and macro 2c+1 for the odd ones.
The strips 2t and 2t+1 form tile t (8 rows), and word column k holds samples 8k to 8k+7.

.. list-table::
   :header-rows: 1

   * - Word
     - Macro
     - Address
     - Layout
   * - row word of strip s, word column k
     - 2c + (s mod 2)
     - 16 x (s div 2) + k
     - 4 rows by 8 samples, sample (r, x) at bits 8(8r + x)
   * - column word of tile t, column group g (4 samples)
     - 2c + (g mod 2)
     - 16 x t + (g div 2)
     - 8 rows by 4 samples, sample (r, x) at bits 8(8x + r)

A column word is stored with its columns as lanes, so that a row word and a column word present their samples to the lanes in the same way.
The vertical pass overwrites the two row words of a tile with the two column words of the same tile, at the same two addresses.
A 4:2:0 chroma component whose height is 4 modulo 8 has an odd strip count, and its last tile is written with an undefined lower half, which lies below the picture.
The CTU sizes give these address ranges in each of the component's macros:

.. list-table::
   :header-rows: 1

   * - Component CTU
     - Strips
     - Words a strip
     - Addresses used
   * - 128 (luma, or 4:4:4 chroma of a 128 CTU)
     - 32
     - 16
     - 0 to 255
   * - 64
     - 16
     - 8
     - 16t + k for t < 8, k < 8
   * - 32 (4:2:0 chroma of a 64 CTU)
     - 8
     - 4
     - 16t + k for t < 4, k < 4

The region of a component belongs either to the input or to the loop.
The input owns it until the last word of the component is written, and the loop owns it until the component's horizontal pass has issued its last read and the left-column move out of it is done.
The region of one component is therefore never read by the loop and written by the input at the same time.

Left-column store
-----------------

The two ``fakeram7_64x256`` macros ``g_left_column[0..1].u_sram`` hold the eight right columns of each component of the previous CTU in the row.
Word (c, t, h) is in macro h at address 16c + t, so addresses 0 to 47 are used and 48 to 63 stay free.

The word first holds a row word (strip 2t + h, columns size-8 to size-1 of the previous CTU), written by the move.
The next CTU's vertical pass reads it as the P word of its edge at x = 0, and writes the result back to the same address as column word h of tile t.
The horizontal pass then reads it as the far word of column groups 0 and 1 of its window.

Above-line store
----------------

The eight ``fakeram7_256x256`` macros ``g_above_line[0..7].u_sram`` hold the rows that wait for the CTU below.
Word n is in macro n mod 8 at address n div 8.

.. list-table::
   :header-rows: 1

   * - Component
     - Rows
     - Word n
     - Layout
     - Addresses
   * - Y
     - 4 (124 to 127 of a 128 CTU)
     - column / 8
     - 4x8, as a sample word
     - 0 to 119
   * - Cb
     - 2 (H-2 and H-1)
     - 960 + column / 16
     - 2x16, as the output word
     - 120 to 179
   * - Cr
     - 2
     - 1440 + column / 16
     - 2x16
     - 180 to 239

Columns are the component's own picture columns, so 4:2:0 chroma uses addresses 120 to 149 and 180 to 209.
Addresses 240 to 255 are free.

Before each round of a horizontal pass the store reads the words that the round's top edges need into six staging registers of 4 by 4 samples, one per slot, and the S1 near-side select takes them from there.
One read covers a pair of column groups.
The bottom rows of the pass are written back one word per pair of groups.
A write goes first and a staging read to the same macro waits a cycle.
In the top CTU row the staging reads are skipped, and in the last row the bottom rows are not written.

The eight macros span about 270 um of the north band, which one register cannot drive in a cycle.
The write enable is therefore registered once for each macro, and the write address and data once for each half of the row (macros 0 to 3 and 4 to 7).
A copy loads only for a write to its own half.
The word index of the next staging read is a register too, so every macro pin of the above-line store is driven from registers through at most one multiplexer.

Edge loop
---------

The loop has the stages of Units, section Edge loop, and the store's own stages S7 to S9 behind it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Store work
   * - S0
     - step register, macro addresses and enables, parameter pop
   * - S1
     - far word from an 8:1 select of the six working and two left-column macros into the far read-data register, and near word from the slot's near-word register, the left-column macro, a staging register or zero into the near read-data register
   * - S2
     - far and near words from the read-data or skid registers into ``seg_lanes_q`` and ``seg_lanes_p``
   * - S6
     - Q word of the result into the slot's near-word register, P word into the tile-pair register (first of the pair in the even slot, second in the odd slot)
   * - S7
     - transpose of the pair: a vertical pass loads the write registers, a horizontal pass pushes its output words and its above-line write
   * - S8, S9
     - a vertical pair writes its column word of half 0, then of half 1

Lane l of a P word is bits 64l to 64l+63 with distance i at byte 7-i, and a Q word has distance i at byte i, in both passes.
The near word of an edge is the Q result of the same slot's previous edge, six steps earlier, so the near-word register of the slot is loaded at S6 and read at S1 of the next edge.

Every loop register of the store, including S7 to S9 and the SRAM reads and writes of the loop, acts only while ``loop_advance`` is high.
``loop_advance`` is a register, and a second register with the same input drives the macro enables and grants, so that the fanout to the loop registers stays off the SRAM address paths.
The accesses of S0, S8 and S9 are decoded into one-hot macro selects one stage early, in registers that load with the step registers.
``loop_advance`` falls when:

* the output FIFO could not take the words of the next two cycles (at most three words a cycle), or
* the step that S0 will hold needs parameters and the parameter FIFO will be empty, counting only the answers already in it.

At R = 2 that flag becomes ``beat_advance``, the lanes' flag, and ``loop_advance`` and its copies are registered high only for a cycle that is also a step's second beat.
The beat toggles at the end of every cycle with ``beat_advance`` high, so a freeze holds it.
Every store register therefore sees a first beat as one more frozen cycle, and the read-data and skid registers keep S2's words for the second beat as they do in a freeze.

The read-data registers load in the cycle after every read, frozen or not.
A read-data register that loads while S2 is frozen first moves its word into its skid register, and S2 reads the skid until the loop moves on.
Each skid flag is kept in 16 equal registers, and each copy selects 16 bits of the lanes, because one flag for all 256 bits left too little time for the decision unit's S2 terms.

Macro accesses
--------------

A vertical pass reads at S0 the row word of half j mod 2 (j is the slot), and writes at S8 and S9.
The write of half 0 at S8 belongs to an odd slot that issued eight steps earlier, so the read of that cycle is from an odd slot and reads half 1.
In the same way the write of half 1 at S9 meets a read of half 0.
Rounds are a multiple of six steps long and a pass changes component at its end, so loop reads and writes never meet in one macro.

The input and the move come after the loop in each macro.
Because the regions are owned, the input never meets the loop, and the move meets the loop's reads in the same component at most every other cycle.
On the worst-case CTU the loop therefore waits for no macro, and the input waits for none either.
Only the move's reads wait, for at most one cycle each.
A unit simulation of a 7,680 x 256 4:4:4 picture in 128 CTUs (120 CTUs, with a stub boundary-strength unit) measured:

.. list-table::
   :header-rows: 1

   * - Requester
     - Accesses
     - Cycles waited
   * - loop reads and writes
     - every step
     - 0
   * - input writes
     - 184,320
     - 0
   * - move reads
     - 11,328
     - 116
   * - move writes
     - 11,328
     - 0
   * - staging reads
     - 2,880
     - 0

Every macro has ``ce`` high only in a cycle with a real read or write, in every mode.
The read of the P word at the picture's left edge and of the staged words in the top CTU row are skipped.

Schedule
--------

For each CTU the passes run in this order: Y vertical, Y horizontal, Cb vertical, Cb horizontal, Cr vertical, Cr horizontal.
A pass of S strips (or column groups) runs in rounds of six.
In a round, slot j handles strip 6r + j, and the round issues its steps edge by edge, slot by slot, so the edges of one strip issue exactly six steps apart.
A slot without a strip is a bubble: it sends no request and reads no macro.
An odd slot that is a bubble still writes the pair of its even partner at S8 and S9, because the pair write belongs to the odd slot, so a pass with an odd number of strips (4:2:0 chroma in a partial CTU row) writes its last strip back.

.. list-table::
   :header-rows: 1

   * - Pass
     - Strips
     - Edges of a strip
     - P word of the first edge
     - Last step of a strip
   * - vertical
     - 4-row strips, ceil(h/4)
     - x = 0, 8, ..., 8(W-1), where W = ceil(w/8)
     - left-column store (zero at the picture's left edge)
     - end segment at x = 8W, or flush segment at x = picture width
   * - horizontal
     - 4-column groups of the window
     - y = 0, 8, ..., 8(T-1), where T = ceil(h/8)
     - staging register (zero at the picture's top edge)
     - end segment at y = CTU top + h

Here w and h are the part of the CTU inside the picture, in the component's samples.

The end segment of a vertical pass takes the last row word of the strip, which the next CTU's edge at x = 0 still modifies.
It sends no request, and the store gives it parameters with every enable at 0, so the filter returns it unchanged.
At S8 and S9 it is written back in row layout to its own address.
In the last CTU of a row it is a flush segment instead: it sends a request at x = picture width, its main edge is disabled, and the 4-sample grid edge at x - 4 may be filtered.
Its result is written back as column words like any other.

The end segment of a horizontal pass always sends a request, at y = CTU top + h.
Its main edge is disabled, and its P word (the last tile) carries the 4-sample grid edge at y - 4.
In every CTU row but the last, the 4-sample grid edge at the CTU height minus 4 is filtered there, because the above-line store keeps only 4 rows of it.
The boundary-strength unit must therefore treat a horizontal request whose y equals the bottom of the CTU of the last ``ctu_first`` (CTU top plus CTU size, or the picture height) as an end segment.

The window of a horizontal pass is shifted left by 8 samples.
It starts at x = -8 (the previous CTU's right columns, from the left-column store) except at the picture's left edge, and it ends at x = size - 8, except in the last CTU of a row, where it takes every column.
In a 128 CTU that is neither first nor last in its row the window has 32 column groups, as many as the vertical pass has strips.

Each pass starts with three setup steps, which register the CTU's place, the part of the picture right of and below it, and the pass geometry, and a gate step.
Between the vertical and the horizontal pass of a component the schedule inserts at least 10 idle steps, so that the last pair writes of the vertical pass are done before the first read of the horizontal pass.
A vertical pass starts only when its component's region is full.
A round of a horizontal pass starts only when its staging reads are done, and the round that starts the move only when the previous move has ended.
Between passes and between rounds the schedule issues idle steps, which keep the pipeline moving.
Inside a round it never inserts a step, and waits only by freezing the loop.

Segment requests
----------------

A second copy of the schedule runs ahead of the issue and sends one request for every step that needs parameters, in issue order.
It skips bubbles and the vertical end segments that are not flush segments.
Requests run at most 16 ahead of the parameter pops, and the parameter FIFO has 16 entries.
The count of outstanding requests rises when a request enters the request register and falls at each pop, so it covers every answer still in the boundary-strength unit and is the only flow control on the answers.
The unit pushes each answer without a ready, and a simulation check fails on a push into a full FIFO.
An answer is counted for the freeze from the cycle after its push, which keeps ``prm_valid`` off the path to ``loop_advance``.

The depth sets how far the requests run ahead, and the loop uses all of it.
In the workload run the FIFO reaches 16 entries, the count holds the request schedule back in 3,840 cycles of the run and the loop freezes for parameters in 406 (run ``fifo_params``).
With 8 entries ``ctu_cycles`` rises from 3,761 to 5,653, over the limit of 3,840, and 32 entries would save 17 cycles for 1,664 more flops (the same run).

.. list-table::
   :header-rows: 1

   * - Step
     - ``x``
     - ``y``
   * - vertical edge
     - CTU left + 8e
     - CTU top + 4s (first row of the strip)
   * - vertical flush segment
     - picture width
     - CTU top + 4s
   * - horizontal edge
     - first column of the group (CTU left - 8 + 4g, or CTU left + 4g at the picture's left edge)
     - CTU top + 8e
   * - horizontal end segment
     - as a horizontal edge
     - CTU top + h

All positions are in the component's own samples.
``ctu_first`` is set on the first request of every CTU.
After it, the only requests that need the previous CTU are the horizontal ones of column groups 0 and 1, which lie in the previous CTU's right 8 columns.

Output
------

The horizontal pass makes the final words.
Each pair of column groups (the even and odd slot of one tile) goes through the output transpose back into row words at S7.

.. list-table::
   :header-rows: 1

   * - Step of the pair
     - Luma
     - Chroma
   * - edge at y = 0 (not in the top CTU row)
     - rows -4 to -1 as one 4x8 word
     - rows -2 and -1 as half of a 2x16 word
   * - edge at y = 8e, e > 0
     - tile e-1 as two 4x8 words
     - the same
   * - end segment
     - rows 0 to 3 of the last tile as a 4x8 word, rows 4 to 7 to the above-line store
     - rows 0 to 3 as a 4x8 word, rows 4 and 5 as half of a 2x16 output word, rows 6 and 7 as half of a 2x16 above-line word

In the last CTU row nothing goes to the above-line store: luma rows 4 to 7 leave as a 4x8 word, and chroma rows 6 and 7 as a 2x16 word.
If the chroma height of such a CTU is not a multiple of 8, rows 4 to 7 of its last tile lie below the picture and only the 4x8 word of rows 0 to 3 leaves.

A 2x16 word starts at a column that is a multiple of 16.
Because the window starts at x = -8, the left half of a CTU's first 2x16 word comes from the previous CTU's last pair.
Each chroma component keeps these halves in three 128-bit registers (rows -2 and -1, rows 4 and 5, rows 6 and 7).
At the right end of a picture row a pending left half leaves alone, with an undefined right half that lies outside the picture.

A CTU's output window is therefore shifted up and left.
Columns size-8 to size-1 leave with the next CTU in the row, and the bottom rows (4 luma, 2 chroma) with the CTU below.
In the chroma rows that leave as 2x16 words, columns size-16 to size-1 leave with the next CTU, because their word is completed there.

The output FIFO has 6 entries and takes up to three words a cycle.
A word's tag follows Interface, section Output.
The first word pushed of a picture carries picture start, and the last word pushed by the picture's last step carries picture end.
The picture number in the tag is that of the picture's first sample word.

Left-column move
----------------

The vertical pass of CTU N leaves its right row words (word column W-1) in the working store.
Once the horizontal pass of the same component in CTU N has issued its first round, which reads the previous CTU's columns from the left-column store, the move copies these words into the left-column store, one word at a time (read, capture, write).
At the picture's left edge the first round reads nothing there, and the move starts with it.
A 128 CTU moves 32 words a component, and the move ends long before the pass does.
It moves one word per strip of the CTU, so a short CTU of the last row moves only its own strips.
The component's region is released to the input only when the move is done.
The last CTU of a row has no move.

Input
-----

The input port goes into a two-entry buffer, and the unit's ``smp_in_ready`` is a register.
The head word is checked against the next expected position: picture start bit, component, strip and column (tag bits 15 and 12:2).
The reserved bits 1:0 are not checked.

.. list-table::
   :header-rows: 1

   * - State
     - Head word
     - Action
   * - seek
     - without picture start
     - dropped
   * - seek
     - with picture start
     - kept, state hold
   * - hold
     - with picture start
     - waits for the picture start (below), then state run
   * - run
     - expected tag
     - written into the working store once its region is free
   * - run
     - other tag
     - dropped, ``sample_order`` pulses, state pad
   * - pad
     - without picture start
     - dropped
   * - pad
     - with picture start
     - kept until the pad ends
   * - next
     - with picture start
     - kept, state hold
   * - next
     - without picture start
     - dropped, ``sample_order`` pulses, state seek

In pad, the store writes zero words in place of the rest of the picture, at the rate at which the regions free.
The loop, the requests and the boundary-strength unit therefore finish the picture in step, and the next picture starts cleanly.
SAO receives the broken picture whole, with zero samples (filtered) from the first wrong word on.
A core reset leaves the input in seek.

Picture start
-------------

A picture starts only after the previous picture's last output word has left.

#. The input holds a picture-start word (state hold).
#. The store raises ``cfg_request`` until ``cfg_loaded`` pulses.
#. The store waits until ``rec_start_seen`` is high, and compares the two picture numbers d = (sample number - record number) mod 4.
#. If d = 0, ``rec_go`` pulses and both inputs start the picture.
   If d = 3, the sample input is behind. It drops its word and returns to seek, and the configuration is requested again at its next start.
   If d = 1 or 2, the record input is behind. ``rec_discard`` pulses and the store waits for the next record start.

The boundary-strength unit must drop ``rec_start_seen`` at the clock edge that ends a ``rec_go`` or ``rec_discard`` pulse, because the store decides again in the next cycle.
``cfg`` must stay stable from ``cfg_loaded`` until the picture's last word has left.

Throughput
----------

A pass of a 128 4:4:4 CTU that is neither first nor last in its row has 32 strips or groups, so 6 rounds of 6 x 17 steps: 16 edges and the end segment.
That is 612 steps, and 3,672 steps for the six passes.
The idle steps per CTU are:

* 3 setup steps and 1 gate step before each vertical pass (12),
* 11 steps between the vertical and the horizontal pass of each component, which cover the setup of the horizontal pass (33),
* one gate step before each of the 5 later rounds of a horizontal pass (15),

which gives 3,732 steps.
Bank conflicts cost the loop nothing, and the move runs beside the loop.
While SAO takes a word every cycle, the output freezes the loop only in the last CTU row (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
   * - derived, worst-case 128 4:4:4 CTU
     - 3,732
   * - measured in a unit simulation, 7,680 x 256 4:4:4 in 128 CTUs: steps of a CTU inside a row (3,672 in passes, 60 idle, no freeze)
     - 3,732
   * - the same run, longest interval between the last issues of successive CTUs (at a change of CTU row)
     - 3,738
   * - measured in a unit simulation, one 7,680 x 4,320 4:4:4 picture in 128 CTUs (7,541,120 cycles, 5.35 ms), mean per CTU
     - 3,697
   * - block testbench, workload run, 512 x 256 4:4:4 in 128 CTUs: ``ctu_cycles``
     - 3,761
   * - limit 15,360 / R at R = 4
     - 3,840

The block measures 23 cycles more than the unit simulation, for two reasons:

* In each CTU but the first and the last, the loop freezes 22 to 30 cycles for parameters, because the boundary-strength unit holds requests to write the next CTU's records (Boundary-strength unit, section Throughput).
* In the last CTU row the loop freezes 4 to 6 cycles a CTU for output room, in the chroma horizontal passes, where the bottom rows leave as output words instead of going to the above-line store.

The remaining margin is 79 cycles.
The last round of each pass has four bubble slots (408 steps a CTU), which the schedule could fill from the next pass if more margin is needed.
