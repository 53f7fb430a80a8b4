Verification
============

The block is verified at its ports by one self-checking testbench, ``dbf_tb`` in ``tb/``.
It drives pictures into the two inputs in the order of Interface, section Input order, rebuilds every output picture from the output tags, and compares it sample by sample with the reference model (``model/dbf_model_pkg.sv``).
It also checks the handshake and reset rules of every port in every cycle, and it runs the register port, the memory BIST and the resets.
The testbench was first written from the specification only, without reading the RTL below the top's port list.
The cases added later for the mutant check were chosen by reading the RTL around each surviving mutant, but their checks still use only the ports.

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` only if every check passed.
The first failing check prints ``BENCH FAIL:`` with its reason and ends the run.
A picture whose samples differ from the model is reported once it is complete, with the number of differing samples and the first of them (component, x, y, expected and received value, tag and cycle).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/dbf_tb.sv``
     - top: clocks, resets, the port rules, the port monitor, the figures by R, the watchdog and the twelve runs
   * - ``tb/dbf_tb_source.sv``
     - valid/ready source for the sample and mode-record inputs, with random or fixed gaps and timed release of words
   * - ``tb/dbf_tb_sink.sv``
     - ``smp_out_ready`` with random and periodic stalls, and the output hold rule
   * - ``tb/dbf_tb_csr_master.sv``
     - register port master in ``clk_reg`` and the request/acknowledge rules
   * - ``tb/dbf_tb_pkg.sv``
     - picture object, input words and tags, register values, output shapes and CTU windows
   * - ``tb/dbf_tb_generator_pkg.sv``
     - random partitions, mode records and textures, the directed layout, and a census of the edges
   * - ``tb/dbf_tb_scoreboard_pkg.sv``
     - output check, CTU timing and CTU latency
   * - ``tb/dbf_tb_reference_pkg.sv``
     - calls the reference model for a whole picture, and counts the filters that it applies

Pictures come from a seed (``+seed=N``, 1 by default) through the testbench's own random generator, so that both simulators and every start state give the same pictures.
No input data is committed, and ``tests/cases/`` holds nothing for the testbench.

Pictures
--------

Every picture has a consistent set of mode records built from a partition of each CTU:

* VVC pictures use quadtree splits followed by binary and ternary splits down to 4-sample sides, so 4-wide and 4-tall CUs occur.
  HEVC pictures use quadtree CUs from 64 down to 8.
* Transform blocks follow the largest transform size (64, or 32 in HEVC), with optional extra splits into halves or quarters.
  Inter CUs may carry 8x8 subblock motion (VVC) or two prediction blocks (HEVC).
* Prediction mode, BDPCM, transform skip, coded flags, lossless, QP and the slice offsets are drawn per CU, one slice per CTU row.
  QP is drawn from 22 to 47, the slice offsets from -4 to 4, the chroma QP offsets from -6 to 6 and the chroma beta and tC offsets from -4 to 4, unless a run sets other ranges.
  Vectors are often copied from a neighbour and changed by less or more than the threshold, so bS 0 and 1 both occur.
* Each CU gets a texture (flat, ramp, fine or medium noise, busy, or textured in alternate pairs of rows or columns) and a small step against its neighbours, with a further step per transform block.

The worst-case picture has 8x8 intra CUs everywhere, flat textures with small steps and QP 37, so every 8x8 edge of every component is filtered.
The generator checks this by counting the edges.

The SCC and 4:2:0 runs place a fixed layout in luma samples 0 to 95 by 0 to 63 of the first 128 CTU:

* a BDPCM CU beside intra CUs,
* 4-wide CUs side by side and 4-tall CUs stacked,
* a palette CU, two block-copy CUs with different vectors and a lossless CU,
* two flat 32x32 intra CUs for the long filter,
* at x = 80 a chroma edge whose upper half is intra (bS 2) and lower half inter with coded residue (bS 1), with different QPs and textures in the two halves.

For each picture the testbench prints how many samples the model changes, a census of the edges (intra, palette, BDPCM beside intra, block copy, lossless, 4-sample grid, 4:2:0 halves that differ), and the filters that the model applies on the vertical edges (long, strong, weak with and without p1 or q1, 4-sample grid, chroma strong and normal).
A run fails when its picture lacks a feature that the run claims to test.

Output check
------------

The output monitor places every word at the row and column of its tag, in the shape that the tag gives.

* Every sample of the picture must arrive exactly once and equal the model.
  Samples of a word that lie outside the picture are ignored.
* The first word of a picture carries picture start, the word that completes it carries picture end, and no other word carries either.
* Every word carries the picture number of its picture, and every word of a picture leaves before any word of the next.
* Luma words are 4x8.
  Chroma rows H-4 to H-1 of each CTU leave as 2x16 words and every other row as 4x8.
* An unknown bit in a transferred tag or data word, or a nonzero reserved tag bit, fails the run.

A sample tag out of order makes the block drop the word and write zero words in place of the rest of the picture (Store controller, section Input).
The expected output of such a picture is the model's result for a source whose samples are zero from the first wrong word on, so that picture is also checked exactly.

The CTU timing counts, for each CTU, the samples whose whole output word lies in the CTU's own window, which is the CTU less the 8 columns (16 in the 2x16 chroma rows) that leave with the CTU to its right and the 4 rows that leave with the CTU below.
A CTU is done when its last such word has left, and ``ctu_cycles`` is the longest interval between successive CTUs of the workload after the first.

The CTU latency of Interface, section Latency, is counted on the same window.
The port monitor notes the cycle at which each CTU's last sample word and last mode record are taken, and when the CTU's window is complete the scoreboard takes the cycles since the later of the two, less the cycles in which a word was offered on the output and ``smp_out_ready`` was low.
Every CTU of every complete picture is checked against the bound for R as soon as its window is complete, and the first CTU over the bound fails the run.
A picture dropped by a core reset has no latency.
At R = 4 no window was complete before its input in any run (run ``bench_latency``).

Port rules
----------

Each domain has a two-flop reset synchronizer that follows its port within three edges (Clocks, resets and crossings, section Resets).
The testbench therefore counts a domain as in reset from the fourth edge after its port is first seen low until the second edge after its port is seen high again.
The third edge after the release is allowed a transfer, because a ready register that resets to 1 can be high then.

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
   * - ``smp_in_ready``, ``mode_in_ready`` and ``smp_out_valid`` are 0 while the core is in reset, and ``csr_ack`` is 0 while the register side is in reset
     - every ``clk_core`` and ``clk_reg`` edge
   * - the handshake outputs change only at an edge of their own clock, also when a reset asserts
     - at every change
   * - no handshake output is unknown once its reset has acted
     - every edge
   * - a word offered on the output stays, unchanged, until it is taken
     - every ``clk_core`` edge outside a core reset
   * - ``csr_ack`` is high at an edge only if ``csr_req`` was high two edges before
     - every ``clk_reg`` edge
   * - ``csr_ack`` is seen by the fourth edge after ``csr_req`` rises and is low by the third edge after it falls
     - every transfer that starts at least 8 edges after a register reset
   * - ``csr_rdata`` holds while ``csr_ack`` is high on a read
     - every ``clk_reg`` edge

Each reset is asserted a quarter period after an edge of its own clock and lasts exactly its minimum length: 6 ``clk_core`` and 3 ``clk_reg`` cycles for ``rst_core_n`` (15 ns at the nominal clocks), and 6 ``clk_reg`` cycles for ``rst_reg_n`` (30 ns).
Every run starts with both resets at their minimum lengths.

After a core reset each input holds at its next picture-start mark and the input that is behind moves on to its next mark (Store controller, section Picture start).
Once the ports are quiet the testbench works out the picture of the later of the two marks still waiting in its sources, drops every picture before it, and expects that picture and those after it exactly.
The picture in flight may have left any number of words before the reset, and none may follow it.

The watchdog ends a run after 4,000,000 / R ``clk_core`` cycles (``+watchdog_cycles``), or after 160,000 / R cycles without an output word while a picture is due, which is 1,000,000 and 40,000 cycles at R = 4.
Until the run has read ``ID`` both limits are 10,000 cycles, which covers the power-on resets and one register read.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it does
     - Design review
   * - ``workload``
     - worst-case 128x128 4:4:4 VVC CTUs back to back, 4 by 2 CTUs; prints ``ctu_cycles``, ``rows_per_cycle`` from ``ID`` and the power window
     - R1, R4, R12, S3
   * - ``quarter``
     - one row of the same CTUs (3 CTUs), each released on both inputs ``+ctu_interval`` cycles after the one before; prints the power window
     - R14
   * - ``idle``
     - configured and enabled, 4,000 cycles with no CTU; no output word, ``STATUS`` clear; prints the power window
     -
   * - ``format420``
     - two 4:2:0 VVC pictures with 128 CTUs, the directed layout and textures that differ between halves
     - R2, R12
   * - ``partial``
     - six pictures with partial CTUs at the right and bottom edges: 4:4:4 and 4:2:0 with 128 CTUs, 4:2:0 with 64 CTUs, HEVC 4:4:4 with 64 CTUs, a single column of 64 CTUs (56x144), and 4:2:0 with 64 CTUs at the full width of 7,680 with a second CTU row of 8 rows
     - R1
   * - ``ctu64``
     - 4:4:4 and 4:2:0 VVC pictures with 64x64 CTUs, the 4:2:0 one with QP from 0 to 63 and every offset from -12 to 12
     -
   * - ``scc``
     - 4:4:4 and 4:2:0 VVC pictures with the directed layout and many palette, BDPCM, block-copy, lossless and 4-wide CUs; requires every luma and chroma filter type
     - R2, R3, R15, S3
   * - ``hevc``
     - HEVC-SCC pictures: 4:4:4 and 4:2:0 with 64 CTUs, 4:4:4 with 128 CTUs, and 4:4:4 with 64 CTUs, QP from 46 to 51 and slice offsets from 1 to 3, so that the beta and tC indices pass the ends of the HEVC tables
     -
   * - ``stalls``
     - random gaps on both inputs and output stalls that change every 1,500 cycles between random bursts and periods of 5, 6, 7, 11 and 13 cycles, so stalls meet every phase of the six-cycle loop; then a 256x128 4:4:4 picture with samples at full rate and one record every 16 / R cycles, without stalls
     - R5, R6
   * - ``bist``
     - register reset values, writable fields and unmapped addresses; a passing BIST with a second start written during the test; a core reset during a test (done, pass low); a register reset during a test (result when it ends); a picture afterwards; a passing test must take at least the 5,120 cycles of March C-
     - R11
   * - ``resets``
     - both resets at power-on with words waiting and a register read at the first ``clk_reg`` edge after the reset; a core reset alone in mid-picture followed by an exact picture; records ahead of samples and samples ahead of records; a register reset alone in mid-picture; both resets overlapping in mid-picture; ``STATUS`` core in reset during a long core reset; a register reset in each cycle of a write, with the request withdrawn or held; a core reset, a register reset and both in each ``clk_core`` cycle of the configuration handshake (36, 36 and 4 positions)
     - R7, R8, R10, S1, S2
   * - ``pictures``
     - five back-to-back pictures that change format, CTU size and rules; a record after the last one and a start bit in mid-picture (``STATUS`` record order, write 1 to clear); two sample words swapped (``STATUS`` sample order) and the picture after them
     - R4, R9

Every bit-exact run also covers R5, and every run checks the port rules of R8 and S2.
R13 is covered by the layout flow, not by the testbench.
The assertion that no left-column word is overwritten before it is read (R1) belongs to the RTL, because the testbench does not look inside the block.

In the records-ahead case the sample input is held after ten words of a one-CTU picture while the records run on, until the block has taken the next picture's first record.
The core reset then hits, and both inputs must restart on the picture after that one.
The samples-ahead case is the same with the roles swapped, so the block must drop the record input's picture instead of the sample input's.
Either case fails if the block does not take the next picture's first word within 4,000 cycles, because the reset would then not test what it claims to.

The BIST run times each passing test from the write of ``BIST_CONTROL`` to the poll that reads done.
A result before 5,120 ``clk_core`` cycles means that operations were skipped, and with them the reads that would find a faulty macro.

The records-behind picture at the end of the ``stalls`` run checks that the block starts on the rows whose records are in.
Its 1,024 records a CTU take 4,096 x 4 / R cycles, more than the loop needs for the CTU, so the last record arrives when most of the CTU could already be filtered.
A block that waits for a CTU's whole record set needs the full CTU time after that record, and its latency then exceeds the bound.
A word after a gap is taken one cycle after valid rises, so the source's gap is 16 / R - 2 cycles.

Every run checks the CTU latency in the form that its traffic allows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Latency check
   * - ``workload``
     - eight CTUs back to back, each against the bound; the longest must also lie within 1% of the table's entry
   * - ``quarter``
     - three CTUs, each meeting an empty block
   * - ``idle``
     - no CTU, so only the table entry for R (the run fails at its read of ``ID`` without one) and no output word
   * - ``format420``, ``partial``, ``ctu64``, ``scc``, ``hevc``, ``bist``, ``pictures``
     - every CTU of every picture, with the output never stalled
   * - ``stalls``
     - the two stalled pictures less the cycles in which the sink held a word, then the records-behind picture in full
   * - ``resets``
     - every picture that completes; a picture dropped by a core reset has no latency

Rows per cycle
--------------

The testbench and the model serve every R.
Each run reads ``ID`` after the power-on resets and before it waits on the block, and every figure that depends on R follows the rows field from then on.
A run at an R for which the testbench's tables have no entry fails at that read, and a run that never reads ``ID`` fails at its end.
The model filters whole four-row segments, as the filtering rules decide them, and holds no figure that depends on R.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - At R = 4
   * - ``ctu_cycles`` of the workload
     - table of measured values by R; the workload fails if its figure is more than 1% off
     - 3,761
   * - quarter-rate interval
     - four times the table's ``ctu_cycles``, or ``+ctu_interval``
     - 15,044
   * - longest CTU latency
     - table of measured values by R; the workload fails if its figure is more than 1% off
     - 3,257
   * - latency bound
     - the table's latency plus 10%
     - 3,582
   * - watchdog
     - 4,000,000 / R cycles, or ``+watchdog_cycles``
     - 1,000,000
   * - cycles without an output word while a picture is due
     - 160,000 / R, plus twice the interval in the quarter-rate run
     - 40,000 and 70,088
   * - record period of the records-behind picture
     - 16 / R cycles
     - 4

The quarter-rate run fixes its start cycle before it reads ``ID``, so its first CTU leaves the source one register read late, and the power window, which starts with the second CTU, stays where the interval puts it.

The other limits do not depend on R.
A BIST takes 5,120 cycles on the 256-word macros at any R.
While one input is held in the records-ahead and samples-ahead cases no segment is filtered, so the 4,000 cycles for the other input to reach the next picture count only input transfers.
The register port's limits are counted in ``clk_reg`` edges.
The stall periods of 5, 7, 11 and 13 cycles are prime to the six-step loop, which takes 6 cycles at R = 4 and 12 at R = 2.

Figures
-------

The workload prints ``FIGURE ctu_cycles`` and ``FIGURE rows_per_cycle``, which sign-off multiplies for the goal of at most 15,360.
The three power runs print ``FIGURE window_from_ns`` and ``FIGURE window_to_ns``: from the first to the last output word (workload), over the second and third CTU periods (quarter rate), and over the 4,000 idle cycles (idle).
The quarter-rate run prints ``FIGURE quarter_interval``, four times the table's ``ctu_cycles`` for R unless ``+ctu_interval=N`` gives another.
Every run with a CTU prints ``FIGURE ctu_latency``, its longest CTU latency, and sign-off records the workload's.
The 64x64 CTU run prints ``FIGURE ctu64_cycles``, the longest interval between the last output words of successive CTUs over its two pictures, which sign-off records as ``bench_ctu64_cycles`` (1,030 at R = 4 and 2,052 at R = 2, run ``bench_speed``).

Results from a zero start state in Verilator, with the testbench as it now stands (run ``bench_latency``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``ctu_cycles``
     - 3,761 (3,460 to 3,761 between CTUs)
   * - ``rows_per_cycle``
     - 4
   * - ``ctu_cycles`` x ``rows_per_cycle``
     - 15,044, goal at most 15,360
   * - ``quarter_interval``
     - 15,044
   * - ``ctu_latency``
     - 3,257, bound 3,582

The cycles, seconds and latencies come from sign-off's bench check at R = 4 on commit 494d982 (run ``bench_latency``), where the seconds are the processor time that Verilator reports for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Pictures checked
     - ``clk_core`` cycles
     - Seconds
     - Longest CTU latency
   * - ``workload``
     - 1
     - 30,474
     - 1.4
     - 3,257
   * - ``quarter``
     - 1
     - 45,336
     - 1.5
     - 2,966
   * - ``idle``
     - 0
     - 4,463
     - 0.1
     - none
   * - ``format420``
     - 2
     - 17,189
     - 0.7
     - 1,885
   * - ``partial``
     - 6
     - 134,468
     - 5.9
     - 3,244
   * - ``ctu64``
     - 2
     - 16,059
     - 0.7
     - 910
   * - ``scc``
     - 2
     - 20,010
     - 0.9
     - 3,249
   * - ``hevc``
     - 4
     - 27,962
     - 1.6
     - 3,235
   * - ``stalls``
     - 3
     - 41,920
     - 1.8
     - 3,152
   * - ``bist``
     - 1
     - 15,545
     - 0.5
     - 592
   * - ``resets``
     - 118
     - 105,547
     - 4.1
     - 3,235
   * - ``pictures``
     - 9
     - 30,147
     - 1.3
     - 3,235

The twelve runs take 20.5 seconds together, against a limit of 40.
The records-behind picture adds 11,631 cycles and 0.5 seconds to the ``stalls`` run, and the read of ``ID`` adds 42 cycles to each run that did not read it before, the quarter-rate run aside.
The full-width picture costs about 105,000 cycles and 5.6 seconds of the ``partial`` run.
All of them also passed from an unknown start state in the four-state simulator, and with the latency check they passed there again with the same figures, and in Verilator with seeds 2 to 5 with the same latencies (run ``bench_latency``).
``ctu64`` also passed with seeds 1 to 10, and ``partial``, ``resets`` and ``bist`` with seeds 2 to 4.
Before the cases for the mutant check were added, ``format420`` and ``scc`` passed with seeds 1 to 10, and ``partial``, ``ctu64``, ``hevc``, ``stalls``, ``resets`` and ``pictures`` with seeds 2 to 8.
The block's assertions are held off until both resets have acted, and with that every run also passed from a random start state in Verilator on commit d17189e (run ``mutants_gatesim``, with the bench check's build).

Netlist simulation
------------------

Sign-off's gatesim check runs all twelve runs on the synthesized netlist and on the final netlist, each from three random start states and from all ones.
Two testbench races failed it in an earlier whole run, and both are closed in the testbench.
The register master drives and samples the port 0.1 ns after each ``clk_reg`` edge, and no input word is offered before the core reset has acted.

On the synthesized netlist of commit d17189e (run ``mutants_gatesim``) all 48 runs passed, before and after the high-QP HEVC picture was added.
The ``partial`` run is the longest, at 29 to 31 seconds of processor time from each start, against 6.3 on the RTL.
The final netlist was not simulated, because that run had no routed database, so the check stays open until a run that has one.

Coverage
--------

Sign-off's coverage check counts the lines and branches of the RTL that the twelve runs reach, with a bar of 90% for each.
On commit d17189e (run ``mutants_survivors``) they reached 98.8% of the lines and 97.6% of the branches, with no exclusion, before and after the high-QP HEVC picture was added.
With the latency check and the records-behind picture the figures are the same at R = 4 on commit 494d982 (run ``bench_latency``).

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught when a run fails or hangs.
With the runs as first written it caught 24 of the 30, where 26 are needed, and 14 of the 20, where 14 are needed.
We added a case for each survivor that a port can show:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Case that catches it
   * - ``dbf_store_above.sv`` line 45, bit 12 of the staging column stuck at 0
     - ``partial``
     - the full-width picture, whose second CTU row stages above-line words from column 4,096 on
   * - ``dbf_store_control.sv`` line 48, every picture-number mismatch taken as samples behind, so the record input is never dropped
     - ``resets``
     - samples ahead of records, where the block then hangs
   * - ``dbf_bist.sv`` line 99, the read-write March elements reduced to writes, so no read is compared
     - ``bist``
     - the test-length check, which sees done after 3,321 cycles
   * - ``dbf_bs_ctu_walk.sv`` line 40 (request side), the first CTU of a row never the last in it
     - ``partial``
     - the single-column picture, where the block then hangs

Each was first checked by running the bench on sign-off's mutated netlist with that mutant on.
The full check then caught 27 of 30 over all modules and 15 of 20 in control logic, with the same draw and with every earlier catch kept.

The reset synchronizer and BIST pattern register changes of the closure moved part of the draw.
On commit d17189e (run ``mutants_survivors``) the check caught 26 of 30 over all modules and 15 of 20 in control logic, against bars of 26 and 14, with the same verdict for every mutant before and after the high-QP HEVC picture was added.
The store-control and CTU-walk cases above still catch their mutants (numbers 15 and 94 in that run), and the staging-column mutant was not drawn.
One survivor is new, number 31 in the filter.
Every survivor was undecided by sign-off's proof within its time limit, and every run passed with each of them on.

To judge the runs beyond one draw, we also ran the check with ``--seed 2`` before the case below was added (run ``mutants_survivors``).
It caught only 23 of 30 over all modules, under the bar, and 17 of 20 in control logic.
One of its survivors was a real gap: ``dbf_decision_table.sv`` line 173 with bit 2 of the beta index sum stuck at 0 in the compare with the table's end, so that in HEVC a sum of 52 to 55 is not clipped to 51.
No run had put an HEVC edge there, because the QP and the slice offsets were drawn around the middle of their ranges.
The ``hevc`` run therefore has a fourth picture with QP from 46 to 51 and slice offsets from 1 to 3, where that mutant changes 377 samples with seed 1, and with seeds 1 to 6 the run fails with it on and passes without it.
The other survivors of that draw are:

* the BIST compare held at no mismatch in two wrappers, which only a faulty macro could show,
* a scan-enable term of a BIST read flag, which functional mode holds at 0,
* a compare with an unused state code in the sample input,
* the request walker's round counter, which that walker reads only at the start of a pass, where it is 0 with or without the mutant,
* a write-back register loaded in cycles whose data is never read,
* a write flag of the record input, which a complete buffer overrides,
* bit 0 of the long filter's p0 bound in the lower half, which changes a sample only when tC is odd and the long filter moves p0 by 3 x tC or more,
* the luma flag of a request, which we did not analyse.

The nine survivors of the check's own draw change nothing that the ports can show, or only the latency, which the specification did not bound at the time.
With the latency check the same draw on commit 494d982 at R = 4 catches 27 of 30 over all modules and 16 of 20 in control logic, because the ``stalls`` run now catches 13 and 101 (run ``bench_latency``).
The draw of the derivative at R = 2 catches 28 of 30 and 16 of 20 (run ``r2_function``).
Both draws leave the same mutants, apart from 31, which is drawn only at R = 4, and number them differently:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - R = 4
     - R = 2
   * - ``dbf_bs_copy.sv`` line 191
     - bit 35 of the above-row read into ``above_write_data`` inverted
     - 10
     - 10
   * - ``dbf_decision_table.sv`` line 193
     - bit 3 of ``tc_entry`` held at 1 in ``g_table[1]``
     - 30
     - 31
   * - ``dbf_filter.sv`` line 51
     - ``res_valid`` held at 0
     - 31
     - not drawn
   * - ``dbf_csr.sv`` line 173
     - condition of the shadow load inverted
     - 96
     - 95
   * - ``dbf_bs_request.sv`` line 163
     - ``p_exists`` held at 1 in ``row_boundary``
     - 99
     - 98
   * - ``dbf_bs_request.sv`` line 502
     - ``word_valid[3]`` held at 1 in ``g_uses_above``
     - 106
     - 106
   * - ``dbf_sram_256x128.sv`` line 26
     - ``bist_we_q`` inverted in ``u_bs.g_mode_map[0].u_sram``
     - 108
     - 107

We applied each of them by hand to a scratch copy of the RTL, built the testbench at each R as the bench check does, and ran the twelve runs (run ``mutants_r2``).
Every run passed at both R, and apart from the file paths every line of every run log was the same as without the mutant.
That includes each picture's completion cycle, every interval between CTUs and every CTU latency, so none of them moves an output word by a cycle in these runs.
No test at the ports can catch any of them, for the reasons below, so no case was added for them.
With the testbench unchanged, the check on the same RTL again caught 27 of 30 and 16 of 20 at R = 4, and 28 of 30 and 16 of 20 at R = 2, with the same survivors (run ``mutants_r2``).
They are listed by their number at R = 4, with the number at R = 2 in parentheses:

* 10 (10), ``dbf_bs_copy.sv`` line 191, inverts bit 35 of the record words that the copy reads from the above-row macros.
  That bit is the upper bit of the transform width class of the even block of a pair.
  Only the copy's first step reads there, when it moves the bottom right pairs of the CTU before the previous one from the copy slots into the above mode row.
  The slots themselves, which the vertical edges on a CTU's left side read, are not changed.
  The above mode row is read only by horizontal edges on a CTU row boundary, which take the height class, and their 4-grid P word two rows up is switched off there, so the width class written into that row is never used.
  The ``format420``, ``partial``, ``ctu64`` and ``scc`` runs with seeds 1 to 4 did not show it either.
* 13 and 101, ``dbf_bs_record_input.sv`` lines 275 and 291, keep the written-row position at 0.
  A read of the current map then waits for the whole CTU's records instead of the rows that it needs.
  The position is only ever behind the true one, so no read comes early.
  With either mutant on, the workload's first output word left 279 cycles later (1,363.1 ns against 1,165.2 ns), and every interval between CTUs was unchanged, so ``ctu_cycles`` stayed 3,761.
  The latency bound of Interface, section Latency, does not see this in the workload, because its longest latency belongs to CTUs that wait behind the one before, whose records are already in, and its first CTU only rises from 2,660 to 2,938 cycles.
  The records-behind picture of the ``stalls`` run catches both.
  With mutant 101 applied by hand to a copy of the RTL, sign-off's bench check fails that run with the line below, and the mutant check fails it with the same line for 13 and for 101 (run ``bench_latency``).

  .. code-block:: text

     BENCH FAIL: CTU 0 of records behind left its last window word 4123 cycles after its last input word, the bound is 3582

* 30 (31), ``dbf_decision_table.sv`` line 193, holds bit 3 of 10 x tC at 1 in the table of half 1.
  The decision unit takes half 1's tC and bounds from that table only for 4:2:0 chroma with split halves, and from the table of half 0 otherwise.
  The filter lanes use 10 x tC only in the luma weak-filter decision, so the changed bit reaches no sample.
  At R = 2 the second beat of a segment takes half 1's value, which for luma is still half 0's table.
* 31, ``dbf_filter.sv`` line 51, holds the filter's ``res_valid`` at 0, and no test at the ports can catch it.
  ``res_valid`` has two readers.
  The store's check that the result tag matches its own step at S6 is an assertion, which the mutant check leaves out.
  The other is the filter's ``busy`` term, which the top ORs with the store's and the decision unit's busy flags into ``loop_enable``.
  ``loop_enable`` opens the decision and filter clock gates, keeps the store and boundary-strength gates open, and feeds ``STATUS`` core busy through a synchronizer, and nothing else that reaches a port depends on ``res_valid``.
  ``res_valid`` follows the store's own step registers, and is high only while an active step is at S6.
  Steps are issued only in the store control's run state, which it leaves only when the picture's last output word has left, and that word is written back after every step of the picture has passed S6.
  A core reset clears the control state and ``res_valid`` in the same cycle.
  So the store's busy flag is high in every cycle in which ``res_valid`` is, ``loop_enable`` is the same with the mutant as without it in every cycle, and every register and port follows.
  In the twelve runs at R = 4 on the release 1.1 RTL with a probe added, ``res_valid`` was high in 298,430 cycles, in 12,422 of them as the filter's only busy term, and the store's busy flag was high in every one, with no step in the loop at any of the 149 picture ends (run ``bench_latency``).
* 96 (95), ``dbf_csr.sv`` line 173, loads the configuration shadow in every ``clk_reg`` cycle except the load itself, reset cycles included.
  At the load edge the shadow therefore keeps the registers as they were one edge before, and from the next edge on it follows the registers.
  The core loads ``picture_config_q`` at the third ``clk_core`` edge after the acknowledge rises at the latest, within 2.13 ns, which is before the next ``clk_reg`` edge at 5.0 ns, so it never sees the shadow follow.
  It gets one consistent set of register values, which differs from the right one only if a configuration register was written at the edge before the load.
  While ``CONTROL`` enable is low a request waits, and the load comes one edge after the write of enable, which is not in the shadow.
  A request that arrives with enable high is placed by the core's own progress, and the specification gives no port event from which that edge follows, so the testbench cannot place a write there.
  Only a ``clk_reg`` period of less than about three core cycles would let the core see the shadow follow the registers, and the specification fixes both periods.
* 99 (98), ``dbf_bs_request.sv`` line 163, marks horizontal segments at y = 0 as lying on a CTU row boundary.
  At y = 0 none of the four record words of a horizontal segment is valid, because each needs a P side, so the request reads nothing and both its main and its 4-grid edge are off.
  The boundary flag then changes only the filter lengths of an edge of strength 0, which no lane uses.
* 106 (106), ``dbf_bs_request.sv`` line 502, counts word 3 of every request as an above-row word when it lies outside the current and previous CTU.
  Word 3 is one block row down, so the requests of a CTU's bottom block row then wait until the copy for the previous CTU has written the above mode row.
  That copy starts when the CTU becomes current, and its two above-row steps are over long before the walk reaches the CTU's bottom row, and in the runs at either R the wait moved no output word by a cycle.
  A wait can only delay an issue and never lets a read come early, so no sample can change, and the delay is at most those two steps, far inside the latency margin (325 cycles at R = 4, 696 at R = 2).
* 108 (107), ``dbf_sram_256x128.sv`` line 26, inverts the registered BIST write enable inside the wrapper of mode map 0.
  The macro then reads where the BIST writes and writes the expected pattern where it reads.
  The wrapper compares only when the BIST's check flag, which is set on reads, and its own read flag, which now is set on writes, are high together, so it never compares and the test passes on a good macro.
  Only a faulty macro would differ, and no fault can be put into a macro from the ports.
  In functional mode the wrapper's port select passes the core's own enables, so the mutant has no effect there.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the testbench takes these readings:

* For a CTU cut by the bottom of the picture, H in the 2x16 rule is its chroma height inside the picture rounded up to a whole 8-row tile, as Store controller, section Output, describes.
  A 4:2:0 CTU whose last tile is half outside the picture sends its last four chroma rows as a 4x8 word.
* The registers may change for the next picture only after the block has latched the current picture's configuration, which happens after the previous picture's last output word has left.
  The testbench writes a picture's configuration once the picture two places before it has left and the previous picture's start words were taken, plus 10 ``clk_reg`` cycles for the handshake.
  Writing it as soon as the previous picture's start words are taken is not safe, because the block holds those words in its input buffer before it requests the configuration.
* After a register reset the testbench writes the configuration and ``CONTROL`` enable again.
* A write held through a register reset is taken after the reset only if ``csr_ack`` comes after the release, and then the register holds the written value.
  A write acknowledged within the first edges of the reset is cleared by it.
* Unmapped addresses read 0 and ignore writes.
  The reserved bits of mapped registers are not checked.
* The record and tag picture numbers are sent on every word, not only with picture start.

Revision eco1
-------------

The revision's testbench is the frozen one with the patch eco/eco1/tb.patch, applied in build/dbf_eco1 by ``make DBF_CONFIG=dbf_eco1 patched-sources``.
A checker in the scoreboard judges every read of ``STATUS`` in every run against the picture-end words that SAO took, with the latency and reset windows of Clocks, resets and crossings, section Pictures done, and every run ends with an exact read of the count.
The new cases run inside three of the twelve runs (``pictures,picture_count``, ``resets,count_resets`` and ``bist,count_bist``), since sign-off takes at most twelve:

* the first access after power-on, a last word held by SAO for 300 cycles while ``STATUS`` is read nine times, writes to ``STATUS`` that must leave the count, and 18 pictures back to back, which wrap the count;
* a picture that must wait in the pending flag, made by stretching two ``clk_reg`` cycles after a last word, since at the nominal clocks none waits;
* a core reset alone in every ``clk_core`` cycle from -6 to +52 around a last word, a register reset alone from -72 to +52 in steps of 2, both together, and a ``clk_reg`` edge placed 10 to 699 ps after the last word with a core reset at d = 6, 7 and 8, with either outcome accepted inside the windows and exactly one outside them;
* a BIST run that passes and one stopped by a core reset, neither of which may step the count, and ``ID`` version 2.

With the increment broken in a scratch copy of the patched RTL, 11 of the 12 runs failed (``idle`` has no picture); counting a last word when offered rather than taken failed only the new cases.
Three pictures ending within one handshake cannot be made at the ports, because each picture starts with its own configuration handshake, so the pending flag's limit of one is not exercised, and the simulation has no metastability, so the window ends are reached through clock phase alone.

Revision eco2
-------------

The revisions eco2 (the product) and eco2_r2 (the derivative) take the patch eco/eco2/tb.patch after their RTL patches, so eco2's testbench is eco1's with it, and eco2_r2's the frozen one with it.
The new cases are in the run ``bist``, which then simulates 318,112 ``clk_core`` cycles (58 tests) instead of 15,545.
Each test ends at a fixed ``clk_core`` edge after the ``csr_ack`` of its start write, the start synchronizer's two cycles and the unit's 5,135 (Test, section Run time), and the first test checks at the ports that its result is captured two to ten ``clk_reg`` cycles after that edge, so the other cases are placed by it:

* a register reset of the minimum length, and one of 1,500 ``clk_core`` cycles, released at every ``clk_reg`` edge from three before the end of a test to seven after it, each read back to back: done may not read 1 before the earliest capture, and then must read done 1, pass 1 and ``BIST_FAIL`` 0 on ten further reads, with start at 0;
* a core reset alone asserted in every ``clk_core`` cycle from the end of a test to three past the capture, 23 tests, each keeping done 1 and pass 1;
* both resets overlapping, core first, register first and one inside the other, once in the middle of a test and once a cycle after its end, each leaving ``BIST_STATUS`` and ``BIST_FAIL`` at 0;
* a write of start at the second ``clk_reg`` edge after the end and at the capture edge, which must be ignored while the result is kept;
* the power-on resets over a captured result, after which ``BIST_STATUS`` and ``BIST_FAIL`` read 0 and the next test runs normally.

On the released RTL and on eco1 the first register-reset case fails (done reads 1 before the earliest capture when the release comes at the end), and in a copy that does not stop at the first failure 32 cases fail: the register resets released 1 to 7 edges after the end lose the result, the core resets 0 to 14 cycles after the end give pass 0, and the write at the capture edge starts a second test.
With the patch every case passes, also with other seeds and other clock periods, and from random start states: ``make DBF_CONFIG=dbf_eco2 bist-random-start`` (and the same for ``dbf_eco2_r2``) runs ``bist`` with every register of the block starting from each of four random two-state values instead of X, so that the power-on resets meet a test that seems to be running, and fails unless each run ends in ``BENCH PASS``. With the released RTL under the same testbench it failed on its first state, at the first register-reset case.
A register reset that reaches the register unit after the capture clears the result, and a core reset that reaches ``u_bist`` after its last cycle keeps it, as Clocks, resets and crossings, section BIST start and result, states; the sweeps stop short of both.

Seven mutants of the new logic were applied by hand in scratch copies and run with ``+test=bist``.
Five fail it: a carry that ignores the core reset, a capture inside the three cycles after the reset, start taken in the capture cycle, a core reset that clears the held result, and a carry that the register reset clears.
Two pass, and both differ from the design only where a synchronizer resolves late, which a simulation without metastability never does: a tail of two cycles instead of three, and a register-unit clock that may stop during the tail.
In the simulation ``core_in_reset_q`` and ``u_bist.busy`` change at the same ``clk_core`` edge and cross in the same two ``clk_reg`` edges, so the register unit sees a core reset at the end of its own at the second cycle of the tail at the latest, and sees busy fall in the same cycle.

Not covered
-----------

* A reset in each cycle of the BIST start handshake, and of the order-error and status crossings.
  Each BIST case costs a full test of 5,135 cycles; the result handshake is swept only in eco2's cases.
* Scan shift and capture, and ``test_mode``; these are checked by their own scripts on the netlist.
* ``STATUS`` core busy during a picture, which only lags the core by design.
* The testbench overrides no parameter, so each configuration runs only at its own R.
* A configuration write at the ``clk_reg`` edge just before the shadow load, whose place the core's progress decides and the ports do not show.
* Under output stalls the latency is judged less the cycles in which the sink held a word, so a loop that lost a few extra cycles at each restart after a stall would pass within the margin.

Running
-------

``make bench`` runs sign-off's bench check, which builds the testbench in Verilator and runs the twelve runs listed in ``design.json``.
One run can be built and run by hand:

.. code-block:: text

   verilator --binary --timing -j 2 -Wno-fatal --top-module dbf_tb -f FILES.f -Mdir build/bench
   build/bench/Vdbf_tb +test=resets +seed=3

where ``FILES.f`` lists the design files, the macro models, ``model/dbf_model_pkg.sv`` and the testbench files in the order of ``design.json``.
The simulator's own command for the same runs is in ``tools/README.rst``.
