Synthesis: full-adder cells on the filter sums
==============================================

The first synthesis of the full RTL missed the clock by 59 ps by the synthesis estimate, on the strong filter candidate sums of S4.
The sum was built as a row of ten FAx1 cells, each 35 to 60 ps at the slow corner:

.. code-block:: text

   u_filter.g_lane[1].u_lane.s3_q[16]/QN (DFFHQNx1)        91.7
   OR2x2                                                   123.7
   FAx1 x 5                                                434.5
   INVx1, FAx1 x 2, INVx1, FAx1 x 3                        658.5
   XNOR2x2, AO32x1 -> s4_strong_q[6]/D                     723.2   needed 663.9   slack -59.3

ASAP7's FAx1 is a slow, weak cell, and the half adder is already barred with the other thinnest cells.
We bar FAx1 in synthesis, so that the adders are built from plain gates with a carry network that follows the timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimated slack (ps)
     - Cells
     - Cell and macro area (um2)
     - SLVT cells
   * - FAx1 allowed
     - -59
     - 81,601
     - 65,505
     - 5,486 (6.7%)
   * - FAx1 barred
     - +2
     - 88,304
     - 66,232
     - 4,769 (5.4%)

The cost is 8% more cells and 6% more cell area (727 um2), which the outline takes at 66%.
Both runs used high effort and the same RTL. The slack is synthesis's own estimate of the layout and was not checked by a placement of the first netlist.
