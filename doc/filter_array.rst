Decision unit and filter array
==============================

The decision unit (``u_decision``, module ``dbf_decision``) and the filter array (``u_filter``, module ``dbf_filter``) carry an edge segment from S2 to the result register at the end of S5.
They implement the rules of the filtering specification on one segment of ``ROWS`` lanes.
The decision unit reduces the lanes to gradient terms and thresholds and picks one filter for each lane.
The filter array computes every candidate of every lane in parallel and picks, clips and masks the result in S5.
Each lane of the array is one ``dbf_filter_lane`` instance, and each lane of the decision unit one ``dbf_decision_lane``.

Every pipeline register loads only in a cycle with ``loop_advance`` high.
Data registers also need the valid bit of their stage, so bubbles do not toggle the datapath.
Only the valid bits are reset.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Decision unit
     - Filter array
   * - S2
     - beta, tC and their derived thresholds by table lookup, in parallel with the gradient terms of each lane (second differences, steps, the far terms of lanes 0 and 3 and the 4-sample grid terms)
     - each side's share of the long filter's middle value M, reduced to a sum word and a carry word, the long filter reference refP and refQ, and the sample differences of the weak and grid deltas
   * - S3
     - sums and comparisons, filter choice per lane, clipping bounds per position for the long and strong filters
     - M, M - refP and M - refQ, the weak, chroma and grid deltas, the p1 and q1 terms of the weak filter, the strong candidates (luma or chroma) as a sum word and a carry word
   * - S4
     -
     - long candidates, strong candidates, weak and grid candidates, per-position selects, clipping bounds p - c and p + c limited to 0 and 255
   * - S5
     -
     - one-hot select of the candidate, clip to the bounds, side enable and lossless mask, result register

The table lookup is a ROM of the clipped index.
Each threshold that the comparisons need, such as (3 * beta) >> 5 or (5 * tC + 1) >> 1, is a column of the ROM, so no adder follows the lookup.

The rounded halves in the long decision, ``(dp + dpFar + 1) >> 1`` and the three-term ``sp``, are split into the halved terms and a rounding bit.
Each comparison in S3 is then one sum of registered terms against a threshold.
Every threshold of S3 is 3 to 7 bits wide, and the terms are never negative, so a sum is below a threshold of K bits only if each term is below 2^K.
S3 therefore tests the high bits of each term and adds only the low K bits, which keeps its adders narrow.

The long filter output ``(M * f + ref * (64 - f) + 32) >> 6`` is formed as ``(64 * M + 32 - (64 - f) * d) >> 6`` near the edge and ``(64 * ref + 32 + f * d) >> 6`` further out, with ``d = M - ref``.
We use whichever constant has fewer shifted terms, at most three.
``d`` comes out of the same S3 sum as M, with ``16 * ref`` taken off before the shift, which is exact because ref is an integer.

The weak, chroma and grid deltas start from two sample differences each (``q0 - p0`` and ``q1 - p1``, or ``p3 - p4`` and ``p2 - p5`` for the grid edge), which S2 registers.

Each strong candidate is a sum of up to seven weighted samples and the rounding constant.
S3 reduces it to a sum word and a carry word, and S4 adds the two words and drops 3 bits.
The two luma candidates that round by 2 (``p1'`` and ``q1'``) are formed from doubled terms, so that every candidate drops 3 bits.

The second sample of the weak filter uses the clipped delta.
S4 forms the three outcomes (delta, tC and -tC) in parallel and the comparison picks one.
The weak and grid candidates are kept unclipped in 10 bits.
The clip to ``[max(p - c, 0), min(p + c, 255)]`` in S5 then gives exactly ``Clip1(p + Clip3(-c, c, delta))``.

Ports between the units
-----------------------

All of these are registered at the end of S3 and read by the filter array in S4.
Per-lane signals are indexed by lane, and per-half signals by half (lanes 0 and 1 use half 0).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``dec_long``
     - ``ROWS``
     - long filter (VVC luma)
   * - ``dec_strong``
     - ``ROWS``
     - strong filter, luma or chroma by the component
   * - ``dec_weak``
     - ``ROWS``
     - weak luma filter or normal chroma filter
   * - ``dec_second_p``, ``dec_second_q``
     - ``ROWS``
     - the weak luma filter also modifies p1 (or q1)
   * - ``dec_grid``
     - ``ROWS``
     - the 4-sample grid edge passed its decision
   * - ``dec_keep_p``, ``dec_keep_q``
     - ``ROWS``
     - side disabled or lossless, from the lane's own half
   * - ``dec_grid_keep_p``, ``dec_grid_keep_q``
     - ``ROWS``
     - the same for the two sides of the 4-sample grid edge
   * - ``dec_tc``, ``dec_tc_cut``
     - 2 x 7, 2 x 10
     - tC and 10 * tC per half
   * - ``dec_clip_p``, ``dec_clip_q``
     - 2 x 7 x 9
     - long filter bound ``(tC * c[i]) >> 1`` per half and position
   * - ``dec_clip_strong``
     - 2 x 3 x 9
     - strong filter bound per half and position (3, 2 and 1 tC in VVC luma, 2 tC in HEVC luma, tC in chroma)
   * - ``dec_grid_tc``, ``dec_grid_tc_cut``
     - 7, 10
     - tC and 10 * tC of the 4-sample grid edge

Both units also take ``cfg``.
The filter array needs it at S2, before any decision register exists, to find the chroma half whose LP selects the one-sided chroma strong filter and to know whether a 4-sample grid edge exists.
For the same reason it keeps its own copy of the long filter lengths and the component.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Group
     - Loaded at the end of
     - Bits
   * - decision gradient terms (112 on lanes 0 and 3, 42 on lanes 1 and 2)
     - S2
     - 308
   * - decision thresholds and segment controls
     - S2
     - 147
   * - decision outputs
     - S3
     - 397
   * - filter lane, samples, shares, references, sample differences and controls
     - S2
     - 237 a lane
   * - filter lane, samples, M, differences, deltas, strong sum and carry words
     - S3
     - 341 a lane
   * - filter lane, samples, candidates, bounds, selects, masks
     - S4
     - 602 a lane
   * - filter lane, result
     - S5
     - 128 a lane
   * - filter valid bits and tag
     - S2 to S5
     - 132

At ``ROWS`` = 4 that is about 850 registers in the decision unit and 5,364 in the filter array.
The S4 registers dominate, because S5 must see every candidate and its two bounds.
The side enables and lossless masks reach S5 as four registered bits per lane, so each drives only the selects of its own lane.

Timing
------

We synthesized both units together at the slow corner with a 709 ps clock, taking the lane samples 148 ps after the clock edge (the store's near-side select) and the parameters 48 ps after it.
The estimate of the layout met the clock with 19% SLVT cells.
Built for speed, the same logic reaches a period of 605 ps with 39% SLVT cells.
We read that as about 100 ps of margin in every stage at 709 ps, which placement and the ports' wires will use.

The longest paths at that point are close together:

* S3, the seven-term strong sums after the chroma substitution mux.
* S4, the long filter blend of up to five terms and the weak filter's second samples.
* S3, the weak and grid deltas.
* S2, the side shares of M, which start after the near-side select and pass the length muxes.

S5 holds a 3:1 candidate mux, a 10-bit comparison with each bound and the mask, and has the most slack.
The long filter is spread over S2 (shares as carry-save words), S3 (M and the differences) and S4 (the blend), because M alone adds up to 14 weighted samples.
The strong sums were first placed in S4 and moved to S3 once the shares left S3 lighter.

.. list-table:: Synthesis estimate at 709 ps, slow corner, before layout
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``dbf_decision``
     - 5,632
     - 850
   * - ``dbf_filter``
     - 24,957
     - 4,908
   * - both, built together
     - 30,910
     - 5,758

A filter lane is about 6,000 cells.
At ``ROWS`` = 2 the array would shrink by about 12,000 cells, and the decision unit would stay the same size (section Two lanes at R = 2 gives what was built).

After the clock tree
~~~~~~~~~~~~~~~~~~~~

In the first layout of the whole block, the S3 paths into the strong candidates and the weak deltas missed by up to 43 ps at SS, and the long decision of the decision unit (17 levels of adders behind ``step_p`` and ``far_activity_p``) by up to 28 ps, or 57 ps in a routed run.
We took the final adds of the strong candidates into S4, moved the first differences of the deltas into S2, narrowed the sums of the decision, and formed the weak second samples in parallel.
These changes add 456 registers to the filter array, which the synthesis estimate above predates.

Both columns come from the same flow, on placement wire estimates, so the figures move by some 10 to 60 ps from one placement to the next.

.. list-table:: Worst setup slack at SS after the clock tree, whole block (ps)
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - strong candidates (S3 registers)
     - -43.3
     - +34.1
   * - strong candidates (S4 add)
     - +467.9
     - +71.9
   * - weak delta
     - -42.5
     - +16.3
   * - grid delta
     - -31.5
     - +34.7
   * - weak second samples
     - -26.0
     - +13.2
   * - ``dec_long``
     - -28.2
     - +53.5
   * - ``dec_strong``
     - -17.1
     - +46.2

Two lanes at R = 2
------------------

At R = 2 the decision unit is the same module with four lanes, and the filter array is the same module with two.
``dbf_filter_halves`` sits between them and the store, in the filter's clock domain, and turns each segment into two beats (Specification, section Two rows per cycle).

.. list-table::
   :header-rows: 1

   * - Register
     - Loads
     - Bits
   * - lane samples, rows 0 and 1, then rows 2 and 3
     - when the loop moves a valid segment on from S2, and again at the end of the first beat
     - 256
   * - next samples, rows 2 and 3
     - with the segment
     - 256
   * - current and next half parameters, direction, component, CTU boundary, tag, valid
     - with the segment
     - 128
   * - first half's result
     - at the end of the first beat, when the lanes' result is valid
     - 256
   * - segment result, tag and valid
     - when the loop moves on
     - 545
   * - beat copies
     - every cycle in which the filter's root gate is open
     - 2

The lanes' S2 therefore starts from a register at R = 2, not from the store's near-side select.
The decisions reach S4 through a 2:1 select on a beat copy, which is the one stage that is longer than at R = 4.
Their per-half signals are given to both halves of the two-lane array, so each lane uses the half of its beat.

The store's control stays busy from the start of a picture to its last output word, so a gate opened on the store's busy runs through the gaps between CTUs.
At R = 2 the top therefore opens the filter's root gate, which clocks the two lanes and ``dbf_filter_halves``, only while a segment is in flight: on the store's S2 valid (``seg_valid``), on the halves' hold and result valids and on the lanes' valid bits.
The decision unit's gate opens on its own busy, which holds ``seg_valid`` and its S3 valid.
At R = 4 both gates keep the store's busy term (Clocks, resets and crossings, section Clock gating).

The hold, first-half and result registers load only with a valid segment, and synthesis gives them fine gates on those loads, so they were never clocked between CTUs.
What the narrower root gates stop is the clock tree of both units up to their fine gates, and the beat copies and valid bits that have no fine gate.
The beat copies stop with the gate.
When it opens on ``seg_valid`` they take the store's beat at the end of that cycle, four cycles before the segment's first half reaches the lanes' S4, where a copy is first read.
Every register of the two units that can change in a cycle has a valid bit in its unit's enable, so the ports see the same values in every cycle.

Special cases
-------------

* The luma decisions read lanes 0 and 3, and the 4:2:0 chroma groups lanes 0 and 1 and lanes 2 and 3.
  The decision unit is written for four lanes and two halves, as the segment parameters are.
* The 4-sample grid edge is decided from lanes 0 and 3 with the grid parameters of half 0, like the luma segment.
  Its masks come from each lane's own half.
* Where a 4-sample grid edge exists (VVC luma, grid bS not 0), ``p[3]`` and ``p[4]`` take its result or keep their input.
  The 8-sample grid edge never writes them then, even if its lengths reach them.
  With consistent parameters its LP is 1, so this only fixes the outcome for parameters that the boundary-strength unit does not produce.
* HEVC never takes the long filter or a 4-sample grid edge, whatever the parameters say.
* A chroma group with LQ 3 and LP 1 reads p1 for p2 and p3 in its decision and its strong filter, and the strong filter then modifies only p0 on the P side.

Verification
------------

The two units were run together against the reference model's ``filter_segment`` in the simulator and in Verilator.
The runs used 120,000 random segments and seven edges worked by hand from the equations of both standards, with random bubbles and loop stalls.
The random segments covered every pair of long filter lengths, one-sided chroma strong filters, 4:2:0 halves with different parameters, and inconsistent parameters (unequal luma halves, grid edges beside long lengths).
No result differed.
In the top-level testbench's format420, ctu64, stalls and workload runs, every segment that left the filter array also matched ``filter_segment`` (about 67,000 segments).
A four-state run showed ``res_valid`` and both ``busy`` outputs known from the first cycle after reset.
