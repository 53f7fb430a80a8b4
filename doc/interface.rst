Interface
=========

Bradingo-DBF takes reconstructed sample segments and mode records of one decoder core, and sends deblocked segments to the SAO stage.
Every transfer uses a valid/ready handshake in ``clk_core``, and the register port uses a request/acknowledge handshake in ``clk_reg``.
A transfer happens on a rising clock edge at which both valid and ready are high.
A source may lower valid before its word is taken; only transfers count.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.41 GHz
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 200 MHz or slower, asynchronous to ``clk_core``; below about 28 MHz ``pictures_done`` can miss a picture (Clocks, resets and crossings, section Pending bound)
   * - ``rst_reg_n``
     - in
     - 1
     - ``clk_reg``
     - register reset, active low
   * - ``smp_in_valid``
     - in
     - 1
     - ``clk_core``
     - sample segment valid
   * - ``smp_in_ready``
     - out
     - 1
     - ``clk_core``
     - sample segment accepted
   * - ``smp_in_data``
     - in
     - 256
     - ``clk_core``
     - one 4x8 segment of one component
   * - ``smp_in_tag``
     - in
     - 16
     - ``clk_core``
     - place of the segment (see below)
   * - ``mode_in_valid``
     - in
     - 1
     - ``clk_core``
     - mode record valid
   * - ``mode_in_ready``
     - out
     - 1
     - ``clk_core``
     - mode record accepted
   * - ``mode_in_data``
     - in
     - 64
     - ``clk_core``
     - mode record of one 4x4 luma block
   * - ``smp_out_valid``
     - out
     - 1
     - ``clk_core``
     - filtered segment valid
   * - ``smp_out_ready``
     - in
     - 1
     - ``clk_core``
     - SAO accepts the segment
   * - ``smp_out_data``
     - out
     - 256
     - ``clk_core``
     - filtered segment
   * - ``smp_out_tag``
     - out
     - 32
     - ``clk_core``
     - shape and place of the segment (see below)
   * - ``csr_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``csr_ack``
     - out
     - 1
     - ``clk_reg``
     - register acknowledge
   * - ``csr_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address, a multiple of 4
   * - ``csr_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: resets from the ports, clock gates open
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

Every input is registered before it is used, and every output comes from a register.
The handshake outputs ``smp_in_ready``, ``mode_in_ready``, ``smp_out_valid`` and ``csr_ack`` are the AND of registers, one of them the domain's registered reset, so they change only on their own clock edge.
Chains 0 to 13 hold ``clk_core`` flops and chains 14 and 15 hold ``clk_reg`` flops.

``smp_in_ready`` and ``mode_in_ready`` wait for valid.
Each is high only in a cycle that follows an edge at which its own valid was high, so a source must raise valid without waiting for ready.
After a cycle without valid the first word is taken one cycle after valid rises at the earliest, and while valid stays high this costs no further cycle.

Sample words
------------

A segment word holds 4 rows of 8 samples of one component.
Sample (row r, column c) is in bits ``8*(8r+c)+7`` to ``8*(8r+c)``, so sample (0, 0) is in bits 7 to 0.
Samples are 8-bit unsigned.

Picture sizes are multiples of 8 luma samples, at most 7,680 by 4,320.
In 4:2:0 a chroma component is half as wide and half as tall, so its words can reach past the picture's right or bottom edge.
The samples of a word that lie outside the picture are free on input and undefined on output.

Input order
-----------

A picture is sent CTU by CTU in raster order.
Within a CTU the sample words arrive component by component (Y, Cb, Cr).
Within a component they arrive strip by strip from the top, where a strip is 4 rows, and from left to right within a strip.
A partial CTU at the right or bottom edge of the picture sends only the words that start inside the picture.
The working store holds one CTU, so this order is an integration requirement on the reconstruction stage.
A source must offer each input's next word or record without waiting for a transfer on the other input.

.. list-table:: Input tag ``smp_in_tag``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - picture start
     - 1 on the first word of a picture
   * - 14:13
     - picture number
     - picture count modulo 4, valid with picture start
   * - 12:11
     - component
     - 0 Y, 1 Cb, 2 Cr
   * - 10:6
     - strip
     - row of the word within the CTU component, in units of 4 rows
   * - 5:2
     - column
     - column of the word within the CTU component, in units of 8 samples
   * - 1:0
     - reserved
     - 0

The block checks each tag against the position that it expects next.
A word with an unexpected tag is dropped, sets ``STATUS.sample_order``, and the sample input then drops words, without setting it again, until the next picture start.

Mode records
------------

One 64-bit record describes one 4x4 luma block and the chroma blocks at the same place.
Records of a CTU arrive in raster order of its 4x4 blocks, 32 a row in a 128 CTU and 16 in a 64 CTU.
A partial CTU sends only the blocks inside the picture.
The first record of a picture carries the picture start bit.

.. list-table:: Mode record ``mode_in_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - picture start
     - 1 on the first record of a picture
   * - 2:1
     - picture number
     - picture count modulo 4, valid with picture start
   * - 4:3
     - prediction mode
     - 0 intra, 1 inter, 2 intra block copy, 3 palette
   * - 5
     - BDPCM luma
     - luma coded with BDPCM
   * - 6
     - BDPCM chroma
     - chroma coded with BDPCM
   * - 9:7
     - transform skip
     - per component, bit 7 for Y, 8 for Cb, 9 for Cr
   * - 12:10
     - coded
     - nonzero coefficients per component, bit 10 for Y
   * - 13
     - lossless
     - lossless bypass: the block's samples are never modified
   * - 19:14
     - QP
     - luma QP of the block, 0 to 63
   * - 24:20
     - beta offset
     - slice_beta_offset_div2 of the block's slice, signed
   * - 29:25
     - tC offset
     - slice_tc_offset_div2 of the block's slice, signed
   * - 30
     - transform edge left
     - the block's left side is a transform block edge
   * - 31
     - transform edge top
     - the block's top side is a transform block edge
   * - 32
     - prediction edge left
     - the block's left side is a coding or prediction block edge
   * - 33
     - prediction edge top
     - the block's top side is a coding or prediction block edge
   * - 35:34
     - transform width
     - width of the block's transform block: 0 is 4, 1 is 8, 2 is 16, 3 is 32 or more luma samples
   * - 37:36
     - transform height
     - height, coded as the width
   * - 41:38
     - reference
     - reference picture identifier of an inter block
   * - 52:42
     - vector x
     - motion or block vector, 1/16 sample, low 11 bits
   * - 63:53
     - vector y
     - as vector x

Vector differences are taken modulo 2^11, so two vectors that differ by a multiple of 128 samples compare as equal.
Bi-prediction is not described by the record: the reconstruction stage sends one vector and one reference per block.

Output
------

Output words are 4x8 segments in the sample word layout, except chroma rows H-4 and H-3 of each CTU, where H is the chroma height of the CTU's part inside the picture, which leave as words of 2 rows by 16 samples.
Where H is 4 modulo 8, rows H-4 to H-1 leave as one 4x8 word.
Chroma rows H-2 and H-1 wait for the CTU below and also leave as 2x16 words.
In those words sample (r, c) is in bits ``8*(16r+c)+7`` to ``8*(16r+c)``.
Every sample of the picture leaves exactly once.
Only words that start inside the picture are sent.
The order of output words is free within a picture, and the tag gives each word's place.
Every word of a picture leaves before any word of the next picture.

.. list-table:: Output tag ``smp_out_tag``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - picture start
     - 1 on the first word of a picture
   * - 30
     - picture end
     - 1 on the last word of a picture
   * - 29:28
     - picture number
     - as received with the picture's start
   * - 27:26
     - component
     - 0 Y, 1 Cb, 2 Cr
   * - 25
     - shape
     - 0 for 4x8, 1 for 2x16
   * - 24:13
     - row
     - first row of the word in the component, in units of 2 rows
   * - 12:3
     - column
     - first column of the word in the component, in units of 8 samples
   * - 2:0
     - reserved
     - 0

Latency
-------

The latency of a CTU is counted in ``clk_core`` cycles from the later of its last sample word and its last mode record to the last output word of its window.
The window is the CTU less the samples that may leave with a later CTU: the last 8 columns (16 in the 2x16 rows) when a CTU lies to its right, and the last 4 rows when a CTU lies below.
No input of a later CTU is needed for the window, so the latency is finite for every CTU, also for the last CTU of a picture, whose window is the whole CTU.
Cycles in which ``smp_out_valid`` is high and ``smp_out_ready`` is low are not counted, because the SAO stage holds the output then.
A window that is complete before the CTU's last input word counts as 0.

The latency of every CTU must stay within the bound for the block's R.
The bound is the longest latency that the testbench measures at that R, which is the workload run's, plus a margin of 10%.

.. list-table::
   :header-rows: 1

   * - R
     - Measured latency
     - Bound
     - Margin
     - Run
   * - 4
     - 3,257 cycles (2.31 us)
     - 3,582 cycles
     - 325 cycles (10%)
     - ``bench_latency``
   * - 2
     - 6,966 cycles (4.94 us)
     - 7,662 cycles
     - 696 cycles (10%)
     - ``r2_function``

At R = 4 the first CTU of a picture, which meets an empty block, takes 2,660 cycles in the same run, and the longest latency comes from CTUs that wait behind the one before.

Registers
---------

The register port takes one request at a time.
The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises.
It then lowers ``csr_req``.
Because ``csr_req`` is registered first, ``csr_ack`` rises at the second ``clk_reg`` edge after ``csr_req`` rises and falls at the second edge after ``csr_req`` falls.
A read returns ``csr_rdata`` while ``csr_ack`` is high.
A request that a register reset catches before ``csr_ack`` rises is answered after the reset, and a write then takes effect.
Addresses not in the table read as 0 and ignore writes.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - [7:0] version (1, or 2 in revision eco1), [11:8] rows per cycle R
   * - 0x0004
     - ``PICTURE_SIZE``
     - read, write
     - [12:0] width, [28:16] height, luma samples
   * - 0x0008
     - ``PICTURE_FORMAT``
     - read, write
     - [0] 4:2:0, [1] 64x64 CTU, [2] HEVC-SCC rules
   * - 0x000C
     - ``CHROMA_OFFSETS``
     - read, write
     - [4:0] Cb QP offset, [9:5] Cr QP offset, [14:10] Cb beta offset, [19:15] Cb tC offset, [24:20] Cr beta offset, [29:25] Cr tC offset, all signed, offsets div 2
   * - 0x0010
     - ``CONTROL``
     - read, write
     - [0] enable: the core takes pictures
   * - 0x0014
     - ``STATUS``
     - read, write 1 to clear bits 1 and 2
     - [0] core busy (a picture in progress, a word or record held in the core, or a BIST running), [1] sample_order, [2] record_order, [3] core in reset, [7:4] ``pictures_done`` (revisions eco1 and eco2, 0 in the base)
   * - 0x0020
     - ``BIST_CONTROL``
     - read, write
     - [0] start, cleared by the block when the test begins
   * - 0x0024
     - ``BIST_STATUS``
     - read
     - [0] done, [1] pass
   * - 0x0028
     - ``BIST_FAIL``
     - read
     - [23:0] one bit a macro, in the order of the memory table of the specification

The reset values are 0, except ``PICTURE_SIZE``, which resets to 7,680 by 4,320.

The core acknowledges a configuration request only while ``CONTROL.enable`` is 1.
With enable at 0 the core waits at the next picture start, and a picture in flight is never stopped.
``STATUS`` bits 0 and 3 are live through a synchronizer and lag the core by two or three ``clk_reg`` cycles.
For ``STATUS`` bits 1 and 2 a new event wins over a write of 1 in the same cycle.
A write of 1 to ``BIST_CONTROL.start`` requests a test, and start reads 1 until the test begins.
A write while a test runs, or before its result has reached ``BIST_STATUS``, is ignored.
``BIST_STATUS.done`` clears when a test begins, and pass is 1 only if the test ran to its end with no fail flag.
A core reset during the test gives done 1 and pass 0.
A core reset that overlaps a register reset leaves ``BIST_STATUS`` at 0.
A core reset after the end of a test keeps its result.
A register reset alone does not stop a test: ``BIST_STATUS`` reads 0 during the reset, and the result appears when the test ends, at the earliest three ``clk_reg`` cycles after the reset (Clocks, resets and crossings, section BIST start and result).
The base layout and eco1 lose the result of a test that ends during a register reset, and can report pass 0 for a passing test that a core reset follows within about 15 ns.

Pictures done (revision eco1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision eco1 (``ID`` version 2) counts finished pictures in ``STATUS.pictures_done``, modulo 16.
The base layout (``ID`` version 1) reads these bits as 0.

A picture is finished when SAO takes its last output word, the word with picture end (tag bit 30), at a ``clk_core`` edge at which ``smp_out_valid`` and ``smp_out_ready`` are both high.
The count steps once for each such word.
It never steps earlier, so a picture whose last word is still offered, or any other word of it still to be sent, is not yet counted.

The event crosses into ``clk_reg`` by a four-phase handshake (Clocks, resets and crossings, section Pictures done).
The count changes at the third or fourth rising ``clk_reg`` edge after the ``clk_core`` edge that took the last word.
A read of ``STATUS`` whose ``csr_ack`` rises at the fifth such edge or later therefore returns the new count, a read whose ``csr_ack`` rises at the third or earlier returns the old one, and a read at the fourth may return either.
This holds whenever no earlier picture is still crossing, which is always the case at the nominal clocks.

Writes to bits 7 to 4 are ignored, and bits 1 and 2 keep their write 1 to clear.
A register reset clears the count.
A picture that a core reset stops before its last word is taken is never counted, and a picture whose last word is taken just before a core reset may or may not be (Clocks, resets and crossings, section Pictures done, for both resets).
A BIST run sends no output word, so it never steps the count.
Scan shift leaves the count undefined, as it leaves every register, until the next register reset.
