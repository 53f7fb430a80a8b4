Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who were given only the requirements and the plan.
Each finding below has a failing case, worked step by step through the plan.
A second review of the plan gave the cases S1 to S3, S4 and S5 came from the review of the reset synchronizers and of the parameter FIFOs after RTL freeze, and S6 from the per-macro timing table of the signed-off layout at release 1.1.
E1 to E5 came from the review of the plan for spare cells and the first metal-only change (release 1.4). T1 to T8 came from the review of the R = 2 architecture, and M1 from the mutant check (Specification, sections Two rows per cycle and Throughput), given only the requirements and the specification's loop, memory and throughput sections, which worked the loop with freezes, 4:2:0 halves, 64 and partial CTUs, a picture change, a reset and BIST.
Four of its five serious cases were faults of the text, where the RTL already did what the fixed text says, and the bench at R = 2 (its twelve runs, bit-exact against the model) covers them.
No requirement was eased by any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In 4:4:4 128 CTUs the left-column store overflows: the old Y, Cb and Cr columns and the deferred parameters fill all 128 words when edge x = 120 produces 32 new Y words.
     - serious
     - Columns 120 to 127 stay in their working-store words and move to the left-column store after that component's horizontal pass has read the old ones. The next CTU's words for those addresses enter after the move.
     - bench runs ``workload`` (4 by 2 CTUs) and ``partial``, bit-exact
   * - R2
     - A 4:2:0 chroma segment decided as one 4-row unit filters flat rows 0 and 1 with the decision of textured rows 2 and 3. The standard decides per 2-row half.
     - serious
     - Every segment parameter is given per half, with its own bS, tC and decision.
     - bench run ``scc`` (4:2:0 halves that differ), ``format420``
   * - R3
     - VVC luma edges on the 4-sample grid are never filtered, so two 4x8 intra CUs side by side keep their x = 4 edge.
     - serious
     - One-sample lanes filter the 4-grid edge inside the near-side word in the same segment as the 8-grid edge after it, from the same samples (doc/filtering.rst).
     - bench run ``scc`` (4-wide and 4-tall CUs)
   * - R4
     - With samples interleaved by component in coding-unit order the single-CTU working store takes 3,850 to 4,310 cycles a CTU.
     - serious
     - The input order is fixed (Y, Cb, Cr, each strip by strip), checked by tag, and stated as an integration requirement.
     - bench run ``workload`` (``ctu_cycles``), ``pictures`` (out-of-order tag)
   * - R5
     - The bypass taken from the result register gives the wrong strip's word, because two cycles after S6 it holds strips s+1 and s+2.
     - minor
     - One near-word register per slot, loaded from S6.
     - every bit-exact run
   * - R6
     - A loop freeze loses a read word, because the macro's output is X after a cycle with ``ce_in`` low.
     - serious
     - The read-data register always loads after a read, a skid register per read port holds it during a freeze, and the boundary-strength unit reads only with room in the store's parameter FIFO.
     - bench run ``stalls``, with the project's macro models
   * - R7
     - Root clock gates stay shut during reset, so the flops behind them never reset.
     - serious
     - Each domain's reset forces its root gates open, and the minimum reset length covers the synchronizer, the gate enable and two edges.
     - bench run ``resets`` from random start states; the four-state simulation after reset
   * - R8
     - A handshake output is still high at the edge where a reset takes effect, so the source counts a transfer that the block drops.
     - serious
     - The handshake outputs pass an AND with the domain's registered reset.
     - bench run ``resets`` (port assertions)
   * - R9
     - One latched configuration serves the last CTU of one picture and the first CTU of the next, which has another format, CTU size or codec.
     - serious
     - A picture drains before the next picture's configuration is latched, and the inputs stall meanwhile.
     - bench run ``pictures``
   * - R10
     - After a core reset alone the core loses its place in the stream.
     - serious
     - Picture-start marks in the sample tag and the mode record, and each input discards until its next mark.
     - bench run ``resets``
   * - R11
     - The kit's SRAM models OR a write into the old word, and the 64x256 has no model.
     - minor
     - One project model per macro type: a write replaces the word, and the output is X after a cycle with ``ce_in`` low.
     - bench run ``bist``, RTL and final netlist
   * - R12
     - With 4x8 output words four chroma rows per component would wait for the CTU below, 2,880 words against 2,048.
     - serious
     - Chroma rows at a CTU row boundary leave as 2x16 words, so only two chroma rows wait.
     - bench runs ``workload`` and ``format420``, with the output shapes checked
   * - R13
     - Alternating bumps with one feed point each cannot hold the drop to 2.4% when the macros alone draw about 110 mW.
     - serious
     - Each bump pad's footprint on wide M8 and M9 straps is a feed point, and the grid is proved by an IR run on the floorplan before placement.
     - flow stage ``ir-floorplan``; sign-off check ir
   * - R14
     - A quarter-rate run at one CTU per 4 x 3,840 cycles is below a quarter of the measured full-load rate.
     - minor
     - One CTU per four times the workload's measured ``ctu_cycles``.
     - bench run ``quarter``
   * - R15
     - The requirements keep BDPCM sides unfiltered, while VVC sets bS 0 only when both sides are BDPCM.
     - note
     - The requirement stands. doc/filtering.rst states the rule and its difference from the standard, and the model follows it.
     - bench run ``scc`` (BDPCM beside intra)
   * - S1
     - Mode records run ahead of samples. A core reset clears the input register that holds the next picture's first record, so the mode input restarts one picture later than the sample input and stays one picture apart.
     - serious
     - Both start marks carry a 2-bit picture number. After a reset each input holds at its next start mark, and both begin only when the numbers match. An input that is behind discards to its next mark.
     - bench run ``resets`` (records ahead of samples)
   * - S2
     - A reset synchronizer with asynchronous assertion gates the handshake outputs directly, so they fall between clock edges into neighbours that are not in reset.
     - serious
     - The reset synchronizer is synchronous in assertion as well as release, and the handshake AND gates use that registered reset.
     - bench run ``resets``; timing of the handshake outputs as ordinary register outputs
   * - S3
     - The record has no block edges or sizes, so one 16x16 block and four 8x8 blocks give identical records and the filter lengths cannot be chosen.
     - serious
     - The record carries transform and prediction edge flags for the left and top sides and the transform block width and height classes.
     - bench runs ``scc`` and ``workload`` (random partitions)
   * - S4
     - Each core reset copy had a two-flop synchronizer of its own on ``rst_core_n``. Two synchronizers of one asynchronous input can resolve in different cycles, so the copy for ``smp_in_ready`` could release one cycle before ``core_reset`` or assert one cycle after it, and a transfer could be taken while the logic behind the port is still in reset or is being reset.
     - serious
     - One synchronizer for the port, and the four copies are a third stage loaded from its output at the same edge, so they assert and release in the same cycle.
     - sign-off crossings check; bench run ``resets``
   * - S5
     - The boundary-strength unit's 8-entry parameter FIFO and its credit counter sit in series with the store's 16-entry FIFO, whose request count already keeps an entry for every answer. The unit's FIFO never holds more than one answer and its credit never runs out, so 846 flops serve no function.
     - minor
     - Stage F pushes straight into the store's FIFO with no ready, and the store's request count is the only credit. The loop counts an answer from the cycle after its push, so every cycle figure is unchanged. A simulation check fails on a push into a full FIFO.
     - every bench run, with pictures completing in the same cycles (``ctu_cycles`` 3,761)
   * - S6
     - The plan's SRAM clock lead of 40 to 60 ps at FF conflicts with the working store's write setup on the final netlist. Its write data has 0.3 to 14.9 ps of setup at SS at leads of 9.6 to 42.5 ps at FF (``g_work[1]``: +0.3 ps write, +34.2 ps read, at 29.6 ps), so a lead of 40 ps on every working-store macro takes the write data of four of them below zero at SS (to about -49 ps, estimated from the table), and a gate copy at the end of each chain missed it by 32.1 ps. The window's reasons do not hold there: the read setup is at least 34.2 ps on every macro, and the late macro clocks cost 594 hold-repair cells (47.2 um2) on the macro inputs.
     - minor
     - No lead is fixed. Each macro hangs below the same root gate as its interface registers (the BIST select and the picture configuration excepted by name), every macro path is timed in sign-off with the macro's own arcs and derate, and ``make check-clocks`` holds the structure, requires every macro signal pin to be timed, and reports lead, slack and hold-repair cells per macro (Clocks, resets and crossings, section SRAM clocks). The RTL is unchanged; a write register stage beside the working store (1,596 flops) would have let the window stand.
     - ``make check-clocks`` (runs/macro_clock_rule.rst); sign-off setup at SS and hold at FF in every mode on every macro path
   * - T1
     - The text had the two-lane array keep the first half's result at the end of cycle 6 and said that the lanes move on in every cycle. Read literally, rows 0 and 1 reach the lanes' S5 in cycle 5, the register of cycle 6 catches rows 2 and 3, and the segment result mixes rows 2 and 3 of one segment with rows 0 and 1 of the next, with the next segment's decisions.
     - serious (text)
     - A table by cycle and by half: rows 0 and 1 in the lanes' S2 to S5 in cycles 2 to 5, rows 2 and 3 one cycle behind, the first half kept from the lane result register at the end of cycle 6, the segment registered at the end of cycle 7. The lanes register all that S5 needs at the end of S4, so S5 reads no decision register.
     - bench at R = 2, all twelve runs bit-exact (``signoff run signoff/dbf_r2.toml --only lock,design,bench``)
   * - T2
     - Loop reads act in a step's second beat, so the far word of a segment reaches the read-data register in the first beat of S1, and the next segment's word in the first beat of S2. If a first beat is not a freeze for the skid rule, S2 takes the next segment's far word.
     - serious (text)
     - For every store and decision register a first beat is a frozen cycle, so the read-data register loads as after a freeze and S2 keeps its words through both beats from the read-data or skid registers.
     - bench at R = 2, all twelve runs bit-exact
   * - T3
     - 8K in 64x64 CTUs: a 64 CTU inside a row takes about 1,023 steps (16 strips of 8 edges, each with its end segment, two bubble slots in the last round), so a frame needs about 8.3 million steps, and R = 2 gives about 85 Hz, not the 90 Hz of 128x128 CTUs.
     - serious (rating)
     - The specification derives both CTU sizes and rates the derivative at 90 Hz in 128x128 CTUs and about 85 Hz in 64x64 CTUs, and R = 4 at about 170 Hz in 64x64 CTUs. The worst-case CTU of the throughput goal is the 128x128 one.
     - derivation in Specification, section Throughput; not measured
   * - T4
     - A pass with an odd number of strips (4:2:0 chroma in a partial CTU row, such as 1,080 rows) has a bubble in the last odd slot. The text said that a bubble touches no macro, and the pair write belongs to the odd slot, so the last strip would never be written back.
     - serious (text, also at R = 4)
     - An odd slot that is a bubble still writes its even partner's pair at S8 and S9 (the step's pair flag marks an odd slot whose even partner is active). Store controller, section Schedule, says so.
     - bench run ``partial`` (4:2:0 pictures with 5 and 1 chroma strips in the last CTU row) and ``pictures`` (136x136 4:2:0), bit-exact at both R
   * - T5
     - The freeze rule judged in a first beat could be read as checking a step whose answer is already popped. The last request step of a picture would then wait in its first beat for an answer that never comes, and the loop would hang at the end of a stream.
     - serious (text)
     - The answer is popped when the step leaves S0 at the end of its second beat, so a first beat that finds no answer waits for the same step's answer, which the second beat needs anyway. A first beat pushes no output word and pops nothing.
     - bench at R = 2, every picture of the twelve runs completes
   * - T6
     - The throughput section still derived 576 cycles a pass and 3,456 a CTU from the plan, against the store's 612 steps a pass and 3,732 a CTU.
     - minor
     - The section now derives 612 and 3,732 as the store does, and the margin of 108 cycles at R = 4.
     - bench run ``workload`` (``ctu_cycles`` 3,761 at R = 4, 7,470 at R = 2)
   * - T7
     - The reset state of the beat and of the filter's hold and result registers was not given, so a reset in mid-CTU that left the beat at the second could cut the first step to one cycle.
     - minor
     - At a core reset the beat is the first and the hold and result registers are empty (their valid bits are reset).
     - bench run ``resets`` at R = 2
   * - T8
     - The text did not say whether the hold register is the store's S2 registers or a register of its own, nor the size of the derivative.
     - minor
     - The hold register is 512 sample bits of its own in ``dbf_filter_halves`` (Decision unit and filter array, section Two lanes at R = 2), and the cell count of both R is given by unit.
     - runs/cells_by_unit.rst
   * - M1
     - At R = 4 the filter's ``res_valid`` held at 0 (mutant 31 of release 1.1) changes no port. Its readers are the store's tag assertion, which the mutant check leaves out, and the filter's busy term into ``loop_enable``. It is high only while a store step is at S6, and steps exist only while the store control runs a picture, so the store's busy flag covers every such cycle (in the release RTL's twelve runs ``res_valid`` was high in 298,430 cycles, 12,422 of them as the filter's only busy term, with the store busy in every one).
     - minor
     - Nothing is removed. At R = 4 the register serves the tag assertion and a busy term that the store's covers. At R = 2 the same register of the two-lane array loads the first half's result and the segment result register, so there a mutant on it changes the output.
     - runs/bench_latency.rst (the reading and the probe); at R = 2 every bench run that filters a segment
   * - E1
     - The revision needs about seven ``clk_reg`` and four ``clk_core`` flops by the register unit and the top's handshakes. Only one grid group lies by a ``clk_reg`` leaf, and the nearby ``clk_core`` leaves belong to gated units, so a grid flop would either never see the acknowledge or hang on a long unbalanced branch.
     - serious
     - Each domain has a bank of 16 spare scan flops on its ungated clock, beside the top's crossing and status registers and beside the register unit, built into the tree with the other sinks.
     - floorplan check (both banks of 16); eco1 takes 6 ``clk_core`` and 7 ``clk_reg`` bank flops and meets timing (runs/eco1_metal.rst)
   * - E2
     - Databases are not committed, so the revision's frozen check would compare it with a rebuilt base, and a script or tool change that moved one cell would go unseen.
     - serious
     - The base's release commits a digest of its base layers (handoff/dbf_base_layers.txt, generated by flow/base_digest.py), and the revision's stage stops when the rebuilt base's digest differs.
     - the stage stopped on a digest with one field changed (runs/release14.rst); clean rebuilds give the committed digest
   * - E3
     - Plain spare flops used by a change would be on no chain, and a scan check that exempts ``spare_*`` by name would keep passing.
     - medium
     - Spares are scan flops with data, scan input and scan enable tied, a used one is stitched into the nearest chain of its domain, and the scan checks exempt a flop by its tied pins.
     - scan check failed on a spare flop with a live data input (runs/spares_base.rst); eco1's 13 flops shift in their chains (``make DBF_CONFIG=dbf_eco1 check-scan``)
   * - E4
     - A write-1-to-clear done bit loses a picture that ends between the driver's read and its write of 1, and merges a picture that ends during the previous handshake.
     - medium
     - ``STATUS.pictures_done`` is a read-only count modulo 16, and a picture that ends during a handshake waits in a pending flag (Clocks, resets and crossings, section Pictures done).
     - eco1 bench: every picture counted once, back-to-back pictures, wrap at 16 (eco/eco1/tb.patch)
   * - E5
     - A core reset just after a last word can cut the request to a pulse that the register clock catches one time in seven, and no rule said whether that picture is counted.
     - medium
     - The specification gives the window, d = -2 to 6 ``clk_core`` cycles from the last word to the sampling of ``rst_core_n``, in which a picture may or may not be counted, and exactly once outside it.
     - eco1 bench: core reset swept over the handshake, either outcome accepted inside the window and exactly one outside it
