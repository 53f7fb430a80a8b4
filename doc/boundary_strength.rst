Boundary-strength unit
======================

The boundary-strength unit (``u_bs``, module ``dbf_bs``) writes the mode records of each CTU into the CTU mode maps and answers the store's segment requests, in order, with the parameters of each edge segment.
It keeps two CTU maps, the above mode row and a copy of the previous CTU's right block columns, so that the records of CTU N+1 are written while CTU N is filtered.
The rules that turn two records into parameters are those of the filtering rules document, section Parameters from the mode records.
This note covers where the records are kept and how they reach those rules.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Description
   * - ``clk``
     - in
     - logic
     - gated ``clk_core`` of the unit
   * - ``rst``
     - in
     - logic
     - synchronous reset, active high, from the core's registered reset
   * - ``scan_en``
     - in
     - logic
     - to the SRAM wrappers
   * - ``cfg``
     - in
     - ``dbf_config_t``
     - latched picture configuration
   * - ``mode_in_valid``
     - in
     - logic
     - block port, registered in the unit
   * - ``mode_in_ready``
     - out
     - logic
     - from a register, qualified in the top by the reset and the gate enable
   * - ``mode_in_data``
     - in
     - logic [63:0]
     - block port, registered in the unit
   * - ``rec_start_seen``
     - out
     - logic
     - a picture-start record waits for ``rec_go`` or ``rec_discard``
   * - ``rec_picture_number``
     - out
     - logic [1:0]
     - picture number of that record, 0 while ``rec_start_seen`` is low
   * - ``rec_go``
     - in
     - logic
     - one-cycle pulse that takes the waiting picture
   * - ``rec_discard``
     - in
     - logic
     - one-cycle pulse that drops the waiting picture
   * - ``req_valid``
     - in
     - logic
     - segment request valid
   * - ``req_ready``
     - out
     - logic
     - low while two requests wait in the unit, and in reset
   * - ``req``
     - in
     - ``dbf_segment_request_t``
     - segment request
   * - ``prm_valid``
     - out
     - logic
     - an answer leaves stage F, one cycle per request
   * - ``prm``
     - out
     - ``dbf_segment_params_t``
     - parameters of the oldest unanswered request, from the stage F registers
   * - ``bist``
     - in
     - ``dbf_bist_bus_t``
     - broadcast BIST bus, passed to the eight wrappers
   * - ``bist_fail``
     - out
     - logic [7:0]
     - sticky fail flags, bits 3:0 from ``g_mode_map[0..3]`` and bits 7:4 from ``g_above_mode[0..3]``
   * - ``busy``
     - out
     - logic
     - the unit holds a record, a request, a copy or a read whose answer has not left
   * - ``record_order``
     - out
     - logic
     - one-cycle pulse for a picture start in the wrong place

``mode_in_ready`` and ``req_ready`` stay high while the unit is idle, so the root gate of the unit must be open in every cycle in which either handshake can complete.
The top opens it on ``busy``, on the registered ``mode_in_valid`` and on ``req_valid``, and it ANDs ``mode_in_ready`` with the gate enable.

Record input
------------

``mode_in_valid`` and ``mode_in_data`` go straight into an input register, and ``mode_in_ready`` comes from a register.
A four-entry FIFO behind the input register covers the cycle that ``mode_in_ready`` takes to fall, so the input takes one record a cycle.
The head of the FIFO passes an order check:

.. list-table::
   :header-rows: 1

   * - State
     - Head record
     - Action
   * - seek
     - without picture start
     - dropped
   * - seek
     - with picture start
     - kept, next state hold
   * - hold
     - with picture start
     - ``rec_start_seen`` is high, ``rec_go`` gives run, ``rec_discard`` drops the record and gives seek
   * - run
     - any
     - written into the map, and a picture start after the first record pulses ``record_order``
   * - next
     - with picture start
     - kept, next state hold
   * - next
     - without picture start
     - dropped, ``record_order`` pulses, next state seek

The unit counts the records of every CTU from the configuration, partial CTUs included, and moves to next after the picture's last record.
A core reset leaves the check in seek, so the input discards records until the next picture-start mark.

A picture start inside a picture means that records were lost before it.
We keep such a record as an ordinary record of the current picture, with its start bit ignored, because the store still waits for the rest of that picture and would otherwise stall until the next core reset.
Software sees the event in ``STATUS.record_order``.

The store compares the picture numbers.
The unit registers ``rec_go`` before it starts the picture, so ``rec_start_seen`` falls in the cycle after the pulse and the unit's counters restart one cycle later.
``cfg`` must hold the new picture's configuration from at least one cycle before ``rec_go`` until the picture's last request is answered, because the unit works from its own copy of ``cfg``, registered one cycle behind.
A ``rec_go`` or ``rec_discard`` without ``rec_start_seen`` is ignored, and ``rec_go`` wins if both come together.

CTU mode maps
-------------

The four ``fakeram_256x128`` macros ``g_mode_map[0..3].u_sram`` hold two CTU maps, double-buffered.
A word holds two horizontally adjacent records, the even block column in bits 63:0.
CTU k of the picture, counted from 0 in raster order, goes into buffer k mod 2.

For the record at block row r and block column c of its CTU, with the word's pair index p = c div 2:

* the macro is (r + 2p) mod 4,
* the address is 128 x buffer + 8 x (r div 2) + (p div 2).

A 128 CTU fills 128 words of each macro per buffer and a 64 CTU fills 32.
The rotation places the words that one request reads in different macros:

.. list-table::
   :header-rows: 1

   * - Request
     - Words read (row, pair)
     - Macros
   * - luma or 4:4:4 chroma, vertical
     - (r, p-1), (r, p)
     - differ by 2
   * - luma, horizontal
     - (r-2, p), (r-1, p), (r, p)
     - all different
   * - 4:4:4 chroma, horizontal
     - (r-1, p), (r, p)
     - differ by 1
   * - 4:2:0 chroma, vertical
     - (r, p-1), (r, p), (r+1, p-1), (r+1, p)
     - all four
   * - 4:2:0 chroma, horizontal
     - (r-1, p), (r, p)
     - differ by 1

Every request therefore reads its words in one cycle.
At a vertical CTU edge the P words come from pair 15 (or 7) of the previous CTU, which also lands in other macros than the Q words.

Above mode row and right-column copy
------------------------------------

The four ``fakeram_256x128`` macros ``g_above_mode[0..3].u_sram`` hold the bottom block row of the CTU row above, 1,920 records for 7,680 luma samples.
The word at picture pair P (luma x div 8) is in macro P mod 4 at address P div 4, which uses addresses 0 to 239.

Addresses 240 to 255 of the four macros (64 words, 128 records) hold one copy of the previous CTU's right block columns.
These are the blocks that the next CTU's requests still read:

* the last 8 luma columns of the CTU, for the vertical edge at x = 0 of the next CTU and for the horizontal pass of those columns, which the store runs during the next CTU,
* in 4:2:0, the luma columns under the last chroma word, which are 16 luma columns when the CTU's width is a multiple of 16.

The copy thus holds n = 1 pair per block row, or n = 2 pairs in 4:2:0 when the CTU's width in blocks is a multiple of 4.
A 128 CTU in 4:2:0 fills all 64 words.
With w the CTU's width in blocks, pair p of block row r is kept as s = p - (w/2 - 2), in macro (r + p + 1) mod 4 at address 240 + 2 x (r div 4) + s.
The offset of 1 keeps the copy and the above row in different macros for a top edge at the right columns, and the three rows of a luma horizontal edge still fall in three macros.

Copy at the start of a CTU
--------------------------

When the first request of CTU k is issued, the unit moves the records that must outlive CTU k-1's map buffer:

1. The bottom row of CTU k-2 goes from the copy to the above row (n words).
2. The bottom row of CTU k-1 goes from its map to the above row, except the right pairs (w/2 - n words).
3. The right pairs of every block row of CTU k-1 go from its map to the copy (h x n words, with h the CTU's height in blocks).

Each word takes four cycles (address, read, read-data register, write).
A 128 CTU thus takes 48 words, about 192 cycles, in 4:4:4, and 80 words, about 320 cycles, in 4:2:0.
The order of the steps matters.
Step 3 overwrites the copy that step 1 empties, and the above-row words that steps 1 and 2 fill belong to CTUs whose top edges were all requested before CTU k.

The copy starts only when every record of CTU k-1 is written and no read of the earlier requests still waits to issue.
While it runs, CTU k-1's buffer stays held:

* requests for CTU k-1's right pairs read its map,
* requests that read the above row wait for steps 1 and 2,
* records of CTU k+1, which go into the same buffer, wait.

The buffer is released after step 3, once no waiting request points at it, and later requests for CTU k-1's right pairs read the copy.
The next CTU starts only after the release, so one copy at a time is in flight.

Record sources
--------------

A request gives the component, the direction and the position of the first Q-side sample in the component's samples.
The unit converts it to luma 4x4 blocks (bx, by), doubling a 4:2:0 chroma position, and reads these records:

.. list-table::
   :header-rows: 1

   * - Request
     - Half 0
     - Half 1
     - 4-grid P side
   * - luma, vertical
     - P (by, bx-1), Q (by, bx)
     - as half 0
     - (by, bx-2)
   * - luma, horizontal
     - P (by-1, bx), Q (by, bx)
     - as half 0
     - (by-2, bx)
   * - 4:4:4 chroma
     - as luma
     - as half 0
     - none
   * - 4:2:0 chroma, vertical
     - P (by, bx-1), Q (by, bx)
     - P (by+1, bx-1), Q (by+1, bx)
     - none
   * - 4:2:0 chroma, horizontal
     - P (by-1, bx), Q (by, bx)
     - P (by-1, bx+1), Q (by, bx+1)
     - none

The 4-grid edge's Q side is the main edge's P block, and HEVC-SCC reads no 4-grid block.

Each block is read from one of three places:

* a block of the current CTU (the CTU of the last ``ctu_first``) from its map,
* a block in the previous CTU's right pairs from that CTU's map while it is held, and from the copy after the release,
* any other block from the above row, since it can only be the bottom row of the CTU row above.

Some requests read fewer blocks:

* A segment at x = 0 or y = 0 has no P side and reads nothing.
* A flush segment (x or y equal to the component's width or height) has no Q side, and only luma reads its P words, for the 4-grid edge inside them.
* A horizontal segment on a CTU row boundary whose Q block is in neither the current CTU nor the previous CTU's right pairs is the upper CTU's end segment. Its main edge is off, and it reads only the P and 4-grid words.
* On a real top edge of a CTU the 4-grid P block lies two rows up in the CTU above and is not kept, so that edge is off. The upper CTU's end segment filters it instead.

A read of the current map waits until the record writes have passed the last word that the request needs.
With streaming records this happens only in the first CTU of a picture, or when the records fall behind.
``ctu_boundary`` is 1 for a horizontal request at a luma row that is a multiple of the CTU size, strictly inside the picture, and so also for the upper CTU's end segment.

The unit relies on the request order of the store's schedule:

* ``ctu_first`` is set on the first request of every CTU, and every CTU has a request,
* after the first request of CTU k, the only requests that need CTU k-1 read its right pairs,
* no request needs CTU k+1 before the first request of CTU k+1.

Request pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work, registered at the end of the stage
   * - A
     - request FIFO of two entries, block position
   * - P
     - words, CTU positions of the words, flags of the segment
   * - G
     - record sources, macros and addresses, CTU context switch
   * - B
     - wait for written records and for the above row
   * - C
     - read issue
   * - R
     - macro read in flight
   * - D
     - read-data register with the five records (P and Q of both halves, 4-grid P)
   * - E
     - record comparisons, QP sum, offsets
   * - F
     - strength, QP, lengths, sent to the store

A request that enters A at a clock edge has its parameters in the store's parameter FIFO 9 edges later, when nothing waits.
The macro output is lost after one cycle, so stages R to F never stall and every read needs a place for its answer.
That place is an entry of the store's parameter FIFO.
The store sends at most 16 requests ahead of its pops into a FIFO of 16 entries (Store, section Segment requests), so each answer finds a free entry and ``prm_valid`` needs no ready.
The unit answers one request a cycle and keeps no FIFO or credit of its own.

A FIFO of the unit's own at F would add nothing, because every request in the unit, from the store's request register to stage F, is already counted against the store's 16 entries.
Such a FIFO passes each answer on in the cycle after it arrives.
In run ``fifo_params`` an 8-entry FIFO with a credit counter at F held at most one answer in all 12 testbench runs, and its credit never fell below 3, so we removed it with its 846 flops (686 registers in the block's synthesis).

Record writes
-------------

Two records make one word, which waits in a write register until its macro is free.
Request reads come first on every macro, then the copy, then the record writes.
A copy or write word that has waited 8 cycles holds the next request read for one cycle, so that a long run of reads cannot starve it.
The writer starts CTU k only when buffer k mod 2 is free.
Both buffers are free at the start of a picture, and buffer k mod 2 is released by the copy at the start of CTU k-1.

Throughput
----------

A worst-case CTU (128x128 4:4:4) has 3,072 requests, and the store issues them over at least 3,456 cycles.
The unit answers one request a cycle, so it sets the rate only through the reads that it holds back:

* one request for each copy or write word that waits 8 cycles,
* requests that read the above row while steps 1 and 2 of the copy run, which only happens in CTUs with very few strips, because the first top edge comes after the whole vertical luma pass.

The first of these is not rare.
A luma horizontal request on the 8-sample grid has an even block row r, and rows r-2 and r of its pair fall in macros 0 and 2.
During the luma horizontal pass only macro 1 or 3 is free, so a record word for macro 0 or 2 gets its macro only through the hold.
In the workload run (worst-case 128 4:4:4 CTUs, 4 by 2) the hold acts 228 times, 30 to 37 times in each CTU but the last, always for a record word of macro 0 or 2.
Most holds freeze the loop for a cycle, because the store has no lead of requests left in a full round.

Records arrive at up to one a cycle, so the 1,024 records of a 128 CTU need at least 1,024 cycles.
The records of CTU k+1 are written during CTU k, after about 192 cycles of copy, which leaves about 3,250 cycles for them in the worst case.

In 4:2:0 a chroma vertical request reads all four map macros, so the record writes wait more, and the copy takes about 320 cycles.
A 128 CTU in 4:2:0 has 1,536 requests, and the unit keeps well inside the 3,840 cycles there as well.

Memories and BIST
-----------------

Every macro is behind ``dbf_sram_256x128``, and ``ce`` is high only in a cycle with a real read or write.
Every read has a free entry for its answer in the store's parameter FIFO, as described above.
The BIST bus goes to all eight wrappers unchanged.
While ``bist.select`` is high the wrappers ignore the functional ports, so BIST must run while the unit is idle, and it leaves the maps and the above row with test patterns.
