Filtering rules
===============

Bradingo-DBF deblocks 8-bit pictures by the rules of ITU-T H.266 (VVC), clause 8.8.3, or of ITU-T H.265 (HEVC) with its screen content coding extensions, clause 8.7.2.
The ``hevc`` bit of the configuration (``PICTURE_FORMAT`` bit 2) selects the rules for a whole picture.
The rules are defined on one edge segment and its parameters (``dbf_segment_params_t``), which is what the decision unit and the filter array see.
The boundary-strength unit derives those parameters from the mode records and the configuration.
The reference model (``model/dbf_model_pkg.sv``) follows this page and nothing else.

Notation
--------

All arithmetic is on signed integers without overflow.
``>>`` is an arithmetic shift, so it rounds towards minus infinity on negative values (``-3 >> 1`` is -2).
``Clip3(lo, hi, v)`` limits v to the range lo to hi, ``Clip1(v)`` is ``Clip3(0, 255, v)`` and ``Abs`` is the absolute value.
W and H are the picture width and height in luma samples, and a component's own width and height are W and H in 4:4:4 and W/2 and H/2 in 4:2:0 chroma.

Edges and their order
---------------------

An edge is the boundary between two blocks of one component.
The P side is the block on the left (vertical edge) or above (horizontal edge), and the Q side is the block on the right or below.
The block filters an edge only where the mode record of the Q-side 4x4 block marks it as a transform edge or a prediction edge (``tr_edge_left``, ``pred_edge_left`` for vertical edges, ``tr_edge_top``, ``pred_edge_top`` for horizontal edges).
The picture's own boundaries (x = 0, y = 0, and the right and bottom edges) are never filtered.

.. list-table:: Edge grids, in the component's own samples
   :header-rows: 1

   * - Component
     - VVC
     - HEVC-SCC
   * - luma
     - x or y a multiple of 8, and x or y equal to 4 modulo 8 (the 4-sample grid)
     - x or y a multiple of 8
   * - chroma, 4:4:4 and 4:2:0
     - x or y a multiple of 8
     - x or y a multiple of 8

In 4:2:0 the chroma grid is therefore every 16 luma samples.
The edge flags of a chroma edge are those of the luma 4x4 block at the same place.

The picture is filtered in this order, for each component independently:

#. All vertical edges, in increasing x.
   Each edge reads the samples as modified by the edges to its left.
#. All horizontal edges, in increasing y, on the picture that the vertical edges left.
   Each edge reads the samples as modified by the edges above it.

This is the order of both standards.
The hardware works CTU by CTU and must give the same result as this order.

Edge segments
-------------

The decision unit and the filter array work on one edge segment at a time.
A segment is 4 lanes of 16 samples across one edge.
``p[l][i]`` is the sample of lane l at distance i from the edge on the P side, and ``q[l][i]`` the same on the Q side, for i from 0 to 7.
For a vertical edge lane l is row l of the segment, and for a horizontal edge lane l is column l of the 4-column group.
Lanes 0 and 1 form half 0, and lanes 2 and 3 form half 1.

Every parameter comes per half.
In 4:2:0 chroma each half covers one 4x4 luma block on each side, so each half has its own bS, tC and decision.
For luma and for 4:4:4 chroma the two halves carry equal values, and the segment is decided as a whole from half 0.

.. list-table:: Parameters of one half (``dbf_edge_params_t``)
   :header-rows: 1

   * - Field
     - Meaning
   * - ``bs``
     - boundary strength, 0 to 2, where 0 leaves the half unchanged
   * - ``qp``
     - QP of the edge, 0 to 63 (the luma average, or QpC for chroma)
   * - ``beta_offset_div2``, ``tc_offset_div2``
     - offsets, signed, applied as twice their value
   * - ``enable_p``, ``enable_q``
     - the side may be modified
   * - ``lossless_p``, ``lossless_q``
     - the side is lossless and keeps its samples
   * - ``max_length_p``, ``max_length_q``
     - maximum filter length, LP and LQ below (luma 1, 3, 5 or 7, chroma 1 or 3)

The other fields of a half with bS 0 are free, and the model leaves them at 0.
The segment also carries ``horizontal``, ``component`` and ``ctu_boundary`` (a horizontal edge on a CTU row boundary).
The decision and filter rules below need only the lengths, because the boundary-strength unit has already limited them at the CTU row boundary.
``dbf_grid4_params_t`` holds the same fields without lengths for the VVC 4-sample grid edge inside the P word (see the section on 4-sample grid edges).

Thresholds
----------

Each half gets its own beta and tC from its ``qp``, ``bs`` and offsets:

.. code-block:: text

   VVC   Qb = Clip3(0, 63, qp + 2 * beta_offset_div2)
         Qt = Clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset_div2)
         beta = B'[Qb]
         tC = (T'[Qt] + 2) >> 2

   HEVC  Qb = Clip3(0, 51, qp + 2 * beta_offset_div2)
         Qt = Clip3(0, 53, qp + 2 * (bs - 1) + 2 * tc_offset_div2)
         beta = B'[Qb]
         tC = T'[Qt]

The VVC tC scaling is the 8-bit case of the standard's 10-bit table.
B' is 0 for Q below 16, and both tC' tables are 0 for Q below 18.
HEVC uses the first 52 entries of the same B' table.

.. list-table:: B' (VVC and HEVC)
   :header-rows: 1

   * - Q
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 16
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - 24
     - 14
     - 15
     - 16
     - 17
     - 18
     - 20
     - 22
     - 24
   * - 32
     - 26
     - 28
     - 30
     - 32
     - 34
     - 36
     - 38
     - 40
   * - 40
     - 42
     - 44
     - 46
     - 48
     - 50
     - 52
     - 54
     - 56
   * - 48
     - 58
     - 60
     - 62
     - 64
     - 66
     - 68
     - 70
     - 72
   * - 56
     - 74
     - 76
     - 78
     - 80
     - 82
     - 84
     - 86
     - 88

.. list-table:: T' for VVC
   :header-rows: 1

   * - Q
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 16
     - 0
     - 0
     - 3
     - 4
     - 4
     - 4
     - 4
     - 5
   * - 24
     - 5
     - 5
     - 5
     - 7
     - 7
     - 8
     - 9
     - 10
   * - 32
     - 10
     - 11
     - 13
     - 14
     - 15
     - 17
     - 19
     - 21
   * - 40
     - 24
     - 25
     - 29
     - 33
     - 36
     - 41
     - 45
     - 51
   * - 48
     - 57
     - 64
     - 71
     - 80
     - 89
     - 100
     - 112
     - 125
   * - 56
     - 141
     - 157
     - 177
     - 198
     - 222
     - 250
     - 280
     - 314
   * - 64
     - 352
     - 395
     -
     -
     -
     -
     -
     -

.. list-table:: T' for HEVC
   :header-rows: 1

   * - Q
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 16
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - 24
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 2
     - 3
   * - 32
     - 3
     - 3
     - 3
     - 4
     - 4
     - 4
     - 5
     - 5
   * - 40
     - 6
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 13
   * - 48
     - 14
     - 16
     - 18
     - 20
     - 22
     - 24
     -
     -

The largest values are beta 88 and tC 99 (VVC) or 24 (HEVC).

Luma decisions
--------------

A luma segment is decided as a whole, from lanes 0 and 3, with the half 0 parameters beta, tC, LP and LQ.
Nothing is modified when bS is 0.
For lane l in {0, 3}:

.. code-block:: text

   dp[l] = Abs(p[l][2] - 2 * p[l][1] + p[l][0])
   dq[l] = Abs(q[l][2] - 2 * q[l][1] + q[l][0])

The long filter is tried first, and only in VVC, where one side has a length above 3.
A side with LP (or LQ) above 3 is a large side.
For a side that is not large the long filter uses the length 3.

.. code-block:: text

   largeP = LP > 3        lenP = largeP ? LP : 3
   largeQ = LQ > 3        lenQ = largeQ ? LQ : 3

   dpL[l] = largeP ? (dp[l] + Abs(p[l][5] - 2 * p[l][4] + p[l][3]) + 1) >> 1 : dp[l]
   dqL[l] = largeQ ? (dq[l] + Abs(q[l][5] - 2 * q[l][4] + q[l][3]) + 1) >> 1 : dq[l]

   sp[l] = Abs(p[l][3] - p[l][0])
   if lenP == 7:  sp[l] += Abs(p[l][4] - p[l][5] - p[l][6] + p[l][7])
   if largeP:     sp[l] = (sp[l] + Abs(p[l][3] - p[l][lenP]) + 1) >> 1
   (sq[l] the same on the Q side)

   longL[l] = sp[l] + sq[l] < (3 * beta) >> 5
              and 2 * (dpL[l] + dqL[l]) < beta >> 4
              and Abs(p[l][0] - q[l][0]) < (5 * tC + 1) >> 1

   long = (largeP or largeQ) and dpL[0] + dqL[0] + dpL[3] + dqL[3] < beta
          and longL[0] and longL[3]

Without the long filter the segment is filtered only when the normal activity is below beta, and then with the strong or the weak filter:

.. code-block:: text

   filtered = dp[0] + dq[0] + dp[3] + dq[3] < beta

   strongL[l] = 2 * (dp[l] + dq[l]) < beta >> 2
                and Abs(p[l][3] - p[l][0]) + Abs(q[l][0] - q[l][3]) < beta >> 3
                and Abs(p[l][0] - q[l][0]) < (5 * tC + 1) >> 1

   strong = LP > 2 and LQ > 2 and strongL[0] and strongL[3]

   sideP = LP > 1 and LQ > 1 and dp[0] + dp[3] < (beta + (beta >> 1)) >> 3
   sideQ = LP > 1 and LQ > 1 and dq[0] + dq[3] < (beta + (beta >> 1)) >> 3

The weak filter modifies p1 only where sideP holds (dEp in the standard) and q1 only where sideQ holds (dEq).
In HEVC the lengths are always 3, so the same rules give the standard's decisions.

Luma filters
------------

Each filter works on every lane of the segment with the lane's own samples.

Long filter (VVC only).
The middle value M depends on the pair of lengths.

.. list-table:: Middle value of the long filter
   :header-rows: 1

   * - lenP, lenQ
     - M
   * - 7, 7
     - ``(p6 + p5 + p4 + p3 + p2 + p1 + 2 * (p0 + q0) + q1 + q2 + q3 + q4 + q5 + q6 + 8) >> 4``
   * - 7, 5 or 5, 7
     - ``(p5 + p4 + p3 + p2 + 2 * (p1 + p0 + q0 + q1) + q2 + q3 + q4 + q5 + 8) >> 4``
   * - 5, 5
     - ``(p4 + p3 + 2 * (p2 + p1 + p0 + q0 + q1 + q2) + q3 + q4 + 8) >> 4``
   * - 7, 3
     - ``(p6 + p5 + p4 + p3 + p2 + p1 + 2 * (p0 + q2) + 3 * (q0 + q1) + 8) >> 4``
   * - 3, 7
     - ``(q6 + q5 + q4 + q3 + q2 + q1 + 2 * (q0 + p2) + 3 * (p0 + p1) + 8) >> 4``
   * - 5, 3 or 3, 5
     - ``(p3 + p2 + p1 + p0 + q0 + q1 + q2 + q3 + 4) >> 3``

Then, for i from 0 to lenP - 1 on the P side (the Q side is the same with q and lenQ):

.. code-block:: text

   refP  = (p[lenP] + p[lenP - 1] + 1) >> 1
   p[i]' = Clip3(p[i] - ((tC * c[i]) >> 1), p[i] + ((tC * c[i]) >> 1),
                 (M * f[i] + refP * (64 - f[i]) + 32) >> 6)

.. list-table:: Long filter weights f and clipping factors c
   :header-rows: 1

   * - Length
     - f for i = 0, 1, ...
     - c for i = 0, 1, ...
   * - 7
     - 59, 50, 41, 32, 23, 14, 5
     - 6, 5, 4, 3, 2, 1, 1
   * - 5
     - 58, 45, 32, 19, 6
     - 6, 5, 4, 3, 2
   * - 3
     - 53, 32, 11
     - 6, 4, 2

Strong filter.
The clipping bounds k0, k1 and k2 are 3, 2 and 1 in VVC and 2, 2 and 2 in HEVC.

.. code-block:: text

   p0' = Clip3(p0 - k0 * tC, p0 + k0 * tC, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
   p1' = Clip3(p1 - k1 * tC, p1 + k1 * tC, (p2 + p1 + p0 + q0 + 2) >> 2)
   p2' = Clip3(p2 - k2 * tC, p2 + k2 * tC, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
   q0' = Clip3(q0 - k0 * tC, q0 + k0 * tC, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3)
   q1' = Clip3(q1 - k1 * tC, q1 + k1 * tC, (p0 + q0 + q1 + q2 + 2) >> 2)
   q2' = Clip3(q2 - k2 * tC, q2 + k2 * tC, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)

Weak filter, decided again in each lane:

.. code-block:: text

   delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
   if Abs(delta) < 10 * tC:
       delta = Clip3(-tC, tC, delta)
       p0' = Clip1(p0 + delta)
       q0' = Clip1(q0 - delta)
       if sideP:  p1' = Clip1(p1 + Clip3(-(tC >> 1), tC >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
       if sideQ:  q1' = Clip1(q1 + Clip3(-(tC >> 1), tC >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))

The long and strong filters need no final Clip1, because their results lie between an input sample and a weighted mean of input samples.

Chroma decisions and filters
----------------------------

Chroma is decided per decision group.
In 4:2:0 each half is a group (lanes a = 2h and b = 2h + 1, with half h's parameters).
In 4:4:4 the segment is one group (lanes a = 0 and b = 3, with half 0's parameters).
A group is left unchanged when bS is 0, and also when bS is 1 and LQ is 1.
HEVC chroma therefore filters only at bS 2, because its lengths are 1.

With LQ equal to 1 the group takes the normal chroma filter.
With LQ equal to 3 (VVC only) the group is decided as below.
LP is 3, or 1 at a CTU row boundary, where the P side may only read p0 and p1 and modify p0.
When LP is 1, p2 and p3 are replaced by p1 everywhere in this decision and in the strong filter, and the strong filter modifies only p0 on the P side.

.. code-block:: text

   for l in {a, b}:
       dp[l] = Abs(p[l][2] - 2 * p[l][1] + p[l][0])
       dq[l] = Abs(q[l][2] - 2 * q[l][1] + q[l][0])
       strongC[l] = 2 * (dp[l] + dq[l]) < beta >> 2
                    and Abs(p[l][3] - p[l][0]) + Abs(q[l][0] - q[l][3]) < beta >> 3
                    and Abs(p[l][0] - q[l][0]) < (5 * tC + 1) >> 1

   strong = dp[a] + dq[a] + dp[b] + dq[b] < beta and strongC[a] and strongC[b]

A strong group takes the chroma strong filter and any other group the normal chroma filter.
The activity sum alone never turns the filter off in chroma.

Chroma strong filter, on each lane of the group:

.. code-block:: text

   p0' = Clip3(p0 - tC, p0 + tC, (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3)
   p1' = Clip3(p1 - tC, p1 + tC, (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3)
   p2' = Clip3(p2 - tC, p2 + tC, (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3)
   q0' = Clip3(q0 - tC, q0 + tC, (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3)
   q1' = Clip3(q1 - tC, q1 + tC, (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3)
   q2' = Clip3(q2 - tC, q2 + tC, (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3)

Normal chroma filter, on each lane of the group:

.. code-block:: text

   delta = Clip3(-tC, tC, ((4 * (q0 - p0)) + p1 - q1 + 4) >> 3)
   p0' = Clip1(p0 + delta)
   q0' = Clip1(q0 - delta)

Final select
------------

Every modified sample passes the final select of its lane's half.
A P-side sample keeps its input value when ``enable_p`` is 0 or ``lossless_p`` is 1, and a Q-side sample the same with ``enable_q`` and ``lossless_q``.
The 4-sample grid edge of a segment has its own enables and masks in its ``grid4`` parameters.
The masks act only on the output.
The decisions and the other side's filter still use the unmodified input samples of a masked side, as the standards do for palette and lossless blocks.

4-sample grid edges
-------------------

VVC filters luma transform edges at x (or y) equal to 4 modulo 8.
Such an edge always has one side 4 samples wide, so both of its lengths are 1.
It reads three samples a side, modifies one sample a side, and can only take the weak filter without sideP and sideQ.

The hardware filters it in the segment of the 8-sample grid edge to its right (or below).
It lies inside that segment's P word, between ``p[l][4]`` and ``p[l][3]``.
Its own P side is ``p[l][4]`` up to ``p[l][7]`` and its own Q side ``p[l][3]`` down to ``p[l][0]``.
It uses the luma decision and the weak filter above with LP = LQ = 1 and the ``grid4`` parameters of each half.
Both edges of the segment are decided and filtered from the same input samples, and each output sample is modified by at most one of them.

This gives the standard's order, in which the edge at x - 4 is filtered before the edge at x:

* The edge at x - 4 reads ``p[l][1]`` to ``p[l][6]`` and modifies ``p[l][3]`` and ``p[l][4]``.
* Wherever the edge at x - 4 exists, the boundary-strength unit gives the edge at x the lengths LP = LQ = 1, so the edge at x reads only ``p[l][0]`` to ``p[l][2]`` on its P side and modifies only ``p[l][0]``.
  For records that describe a real partition this is what the transform sizes give anyway, because the block between x - 4 and x is 4 wide.
* The edge at x - 8 was filtered before, and the P word of the segment already holds its result.

Two kinds of 4-sample grid edge have no 8-sample grid edge after them in the same segment, and must still be filtered:

* The edges at x = W - 4 and y = H - 4.
  The segment at x = W (or y = H) has bS 0 in its 8-sample grid half parameters and carries only the 4-sample grid edge.
* The edge at y equal to the CTU height minus 4 in each CTU row except the last.
  The CTU row boundary segment holds only 4 rows on its P side, while this edge reads rows 121 to 126 of a 128 CTU (57 to 62 of a 64 CTU) and modifies rows 123 and 124 (59 and 60).
  It must therefore be filtered in the upper CTU's horizontal pass, in a segment whose 8-sample grid edge is not filtered there (bS 0), before those rows leave or move to the above-line store.
  The result is the standard's, because the edge at the CTU height minus 4 comes first in both orders.

HEVC-SCC has no 4-sample grid edges, and its ``grid4`` parameters have bS 0.

Parameters from the mode records
--------------------------------

The boundary-strength unit derives the parameters of each half of a requested segment from the configuration and two mode records.
``R(x, y)`` is the record of the luma 4x4 block that contains luma sample (x, y), at index ``(y >> 2) * (W >> 2) + (x >> 2)`` in raster order of the picture.
The record fields are those of ``dbf_mode_record_t`` in ``rtl/dbf_pkg.sv``, as the interface specification defines them.

Which records
~~~~~~~~~~~~~

Let s be 2 for 4:2:0 chroma and 1 otherwise.
For a request at (x, y) in component samples, half h covers component lanes 2h and 2h + 1:

.. list-table::
   :header-rows: 1

   * - Edge
     - Q record
     - P record
     - Edge flags of the Q record
     - Transform size
   * - vertical
     - ``R(s * x, s * (y + 2h))``
     - ``R(s * x - 1, s * (y + 2h))``
     - ``tr_edge_left``, ``pred_edge_left``
     - ``tb_width_class``
   * - horizontal
     - ``R(s * (x + 2h), s * y)``
     - ``R(s * (x + 2h), s * y - 1)``
     - ``tr_edge_top``, ``pred_edge_top``
     - ``tb_height_class``

For luma and 4:4:4 chroma both halves name the same two records.
The ``grid4`` parameters of a VVC luma segment use the same table at x - 4 (vertical) or y - 4 (horizontal).
Their Q record is therefore the P record of the 8-sample grid edge.
An edge exists when either edge flag of its Q record is 1 and it lies inside the picture (0 < x < component width, or 0 < y < component height).
A half whose edge does not exist has bS 0.

Boundary strength
~~~~~~~~~~~~~~~~~

VVC derives bS per component, taking the first rule that applies:

#. A luma edge with ``bdpcm_luma`` set in both records, or a chroma edge with ``bdpcm_chroma`` set in both records, gives 0.
#. Either record intra (``pred_mode`` 0) gives 2.
#. A transform edge flag of 1 in the Q record, with the component's ``coded`` bit set in either record, gives 1.
#. A prediction edge flag of 0 in the Q record gives 0, and so does any chroma edge.
#. Different prediction modes (inter, intra block copy or palette) give 1.
#. Two inter records with different ``ref_id`` or different vectors give 1.
#. Two intra block copy records with different vectors give 1.
#. Anything else gives 0.

HEVC-SCC derives one bS from luma and uses it for all three components:

#. Either record intra or palette (``pred_mode`` 0 or 3) gives 2.
#. A transform edge flag of 1 in the Q record, with the luma ``coded`` bit set in either record, gives 1.
#. A prediction edge flag of 0 in the Q record gives 0.
#. One inter record and one intra block copy record give 1, because the block copy refers to the current picture.
#. Two inter records with different ``ref_id`` give 1.
#. Different vectors give 1.
#. Anything else gives 0.

Two vectors differ when the horizontal or the vertical difference, taken modulo 2^11 as a signed 11-bit value, has an absolute value of at least the threshold.
The threshold is 8 in VVC (half a luma sample) and 16 in HEVC (one luma sample), in units of 1/16 sample.

Side enables and lossless mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``enable_p`` is 0 when the P record is palette (``pred_mode`` 3), or when it has ``bdpcm_luma`` set (luma segments) or ``bdpcm_chroma`` set (chroma segments).
``enable_q`` is the same for the Q record.
``lossless_p`` and ``lossless_q`` are the records' ``lossless`` bits.

The BDPCM rule is the requirement's, and it differs from VVC.
VVC sets bS 0 only when both sides are BDPCM, and otherwise filters a BDPCM block like any intra block.
A BDPCM block next to a normal intra block is therefore filtered on both sides by the standard and only on the normal side by this block.

QP, offsets and chroma QP
~~~~~~~~~~~~~~~~~~~~~~~~~

For luma, ``qp`` is ``(P.qp_y + Q.qp_y + 1) >> 1`` and the offsets are the Q record's ``beta_offset_div2`` and ``tc_offset_div2``.

For chroma, qPi is ``((P.qp_y + Q.qp_y + 1) >> 1) + cQpPicOffset``, where cQpPicOffset is ``cb_qp_offset`` or ``cr_qp_offset`` from ``CHROMA_OFFSETS``.

.. list-table::
   :header-rows: 1

   * - Rules
     - ``qp`` of a chroma half
     - Offsets of a chroma half
   * - VVC
     - ``Clip3(0, 63, qPi)``
     - the component's beta and tC offsets from ``CHROMA_OFFSETS``
   * - HEVC, 4:2:0
     - ``Clip3(0, 63, QpC)``, with QpC from the table below
     - the Q record's offsets
   * - HEVC, 4:4:4
     - ``Clip3(0, 63, Min(qPi, 51))``
     - the Q record's offsets

.. list-table:: HEVC QpC for 4:2:0
   :header-rows: 1

   * - qPi
     - below 30
     - 30
     - 31
     - 32
     - 33
     - 34
     - 35
     - 36
     - 37
     - 38
     - 39
     - 40
     - 41
     - 42
     - 43
     - above 43
   * - QpC
     - qPi
     - 29
     - 30
     - 31
     - 32
     - 33
     - 33
     - 34
     - 34
     - 35
     - 35
     - 36
     - 36
     - 37
     - 37
     - qPi - 6

HEVC has no chroma deblocking offsets, and its chroma tC uses the slice's own ``slice_tc_offset_div2``, so the ``CHROMA_OFFSETS`` beta and tC fields are not used with the HEVC rules.
The clip of an HEVC QpC below 0 to 0 is exact for ``tc_offset_div2`` from -6 to 6, the standard's range, because both indices then stay below 18, where T' is 0.

Maximum filter lengths
~~~~~~~~~~~~~~~~~~~~~~

The lengths come from the transform size classes of the two records across the edge (0 for 4, 1 for 8, 2 for 16, 3 for 32 or more luma samples).

.. list-table::
   :header-rows: 1

   * - Rules and component
     - LP and LQ
   * - VVC luma
     - 1 and 1 when either class is 0, or when the P record's own edge flags in this direction are set (a 4-sample grid edge at x - 4 or y - 4).
       Otherwise each side is 7 for class 3 and 3 for classes 1 and 2.
   * - VVC chroma
     - 3 and 3 when both chroma transform blocks are at least 8 samples (both classes at least 1 in 4:4:4, at least 2 in 4:2:0), otherwise 1 and 1
   * - HEVC luma
     - 3 and 3
   * - HEVC chroma
     - 1 and 1

On a CTU row boundary (a horizontal edge strictly inside the picture at a luma row that is a multiple of the CTU size) VVC limits LP to 3 for luma and to 1 for chroma, and ``ctu_boundary`` is 1.
The P side of such an edge then reads at most 4 luma rows and modifies 3, or reads 2 chroma rows and modifies 1.
The HEVC filters stay within these limits by themselves.
The length 5 is accepted by the decision and filter rules but never derived, because the records do not describe subblock prediction.

Differences from the standards
------------------------------

We reproduce the standards for streams whose coding tools the mode record can describe.
These are the differences, and the conventions that the reconstruction stage must keep:

* BDPCM sides are never modified, as stated above.
* VVC chroma QP uses an identity chroma QP mapping table and only the picture-level offset.
  Slice-level and CU-level chroma QP offsets and a non-identity table are not supported.
* VVC chroma beta and tC offsets are per picture (``CHROMA_OFFSETS``), not per slice.
* VVC luma-adaptive deblocking (LADF) is not supported, so its QP offset is 0.
* Subblock prediction edges of affine and subblock temporal merge CUs take their lengths from the transform classes.
  The standard's lengths 1, 2 and 5 at those edges are not reproduced.
* Chroma edges and chroma transform sizes follow luma.
  Dual-tree partitions, and intra sub-partitions whose luma transform edges are not chroma transform edges, are not described.
* Each block carries one vector and one reference, and vectors compare modulo 2^11, as the interface specification states.
  Bi-prediction is not described.
* CIIP blocks must be sent as intra, which gives the standard's bS 2 on their edges.
* With joint Cb-Cr residual coding, both chroma ``coded`` bits must be set.
* Edges across slice or tile boundaries that must not be filtered, and edges of blocks in slices with deblocking disabled, must be sent with both edge flags at 0.
  HEVC PCM blocks with loop filtering disabled and transquant-bypass blocks must be sent as lossless.
* Transform skip does not enter any rule.

Reference model
---------------

``model/dbf_model_pkg.sv`` (package ``dbf_model_pkg``) implements this page in picture order, edge by edge.
``segment_params`` derives the parameters of one segment request, ``filter_segment`` decides and filters one segment, and ``deblock_picture`` applies both to every edge of a picture in the order given above.
``records_from_blocks`` builds a consistent set of mode records from a list of coding blocks (``dbf_block_t``).
For random tests, ``random_blocks`` splits every CTU into coding blocks and ``random_planes`` fills each block with a level, a slope and noise.
Both use their own generator, so a seed gives the same picture in every simulator.
