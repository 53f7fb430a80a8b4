Derivative floorplan: outline, macro arrangement and channels
=============================================================

The RTL of commit 494d982, which makes ``ROWS`` real for 2 and 4, was synthesized with ``DBF_ROWS=2`` (netlist md5 316f5ffea55cef9b16d2af3fecb00c08), floorplanned, scan-swapped and placed with ``make DBF_CONFIG=dbf_r2 place channels`` at four threads.
Synthesis gave 76,201 cells with 19,338 flops and 64,557 um2 with the macros, against 90,691 cells at the product's freeze.

Outline
-------

The floorplan stage sizes the core from the netlist as for the product (doc/floorplan.rst), and the result was frozen in the flow's settings for ``dbf_r2``:

.. code-block:: text

   OUTLINE macros 53450 um2, cells 13398 um2, core 402.62 x 252.72 um
   OUTLINE frozen core 402.62 x 252.72 um, starting utilization 65.7%
   MACROS face_to_face, band width 332.88 um, 6 channels of 11.61 um

The printed width is rounded: the core is 932 groups of eight sites, 402.624 um.
A first try froze 402.62 um, which put the die edge 4 nm off the site grid, moved the pins and the strap offsets, and changed the placement (different read repeaters and 35,890 rather than 16,720 units of overflow in the channel report), so the frozen width carries all three decimals.

Macro arrangement
-----------------

Both bands are 332.88 um wide, 82.7% of the core width.
The product's arrangement (pairs back to back, seven channels) leaves 9.94 um a channel on this die, below the 11.07 um that routed clean in the product.
Pairs face to face need six channels, each between two pin edges, and give 11.61 um.
Both were placed from the same scan database, the back-to-back one in a scratch copy of the flow with only ``macro_arrangement`` changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Back to back
     - Face to face (taken)
   * - channels, width (um)
     - 7 x 9.94 (two serve one pin edge)
     - 6 x 11.61
   * - rows in a channel between two pin edges (um)
     - 5.94
     - 7.61
   * - placed WNS / TNS at SS (ps)
     - +19.4 / 0
     - +18.1 / 0
   * - read repeaters
     - 1,726
     - 1,708
   * - channel report, overflow in channels / at their mouths / whole block
     - 566 / 2,516 / 15,791
     - 993 / 4,045 / 16,720
   * - route stage, global route overflow (tracks over capacity, gcell edges)
     - 16,270 on 14,966
     - 14,949 on 13,679
   * - route stage, tracks over 115%, worst
     - 1,511, 131%
     - 2,246, 133%

The placements differ more between two runs of like inputs than between the arrangements: the same face-to-face netlist on a die 4 nm wider gave 35,890 units of overflow in the channel report, and the back-to-back one 11,464.
The route stage reads both within 10% of each other.
We took face to face, because it keeps the channels wider than the product's at no cost in congestion, and every channel takes the interface registers, hold buffers and clock-chain buffers of two macros of the same unit.

Channels
--------

``make channels`` on the placed layout (face to face):

.. code-block:: text

   band        x um   width pin edges   density    overflow in   at the mouth
   south     125.51   11.61         2      2.9%    162 (  107)    687 (  380)
   south     203.62   11.61         2      2.9%    413 (  228)   1614 (  779)
   south     281.73   11.61         2      2.9%    138 (   91)    528 (  309)
   south     359.84   11.61         2      7.3%      1 (    1)      0 (    0)
   north     203.62   11.61         2      2.9%     88 (   53)    667 (  356)
   north     281.73   11.61         2      2.9%    191 (  130)    489 (  283)
   whole block: 16720 (9775)

The channels hold only taps and a few interface registers (3% to 7% of their rows).
The overflow lies where the working store's and the above-line store's channels open into the logic band, and in the band above the working store (x 180 to 300 um), where the read data of the working store and the left columns runs east and west to the read path.
The four channels of the mode maps and the above mode row carry none.
The product's placement read 5,195 units in the same report, with its worst mouths at 543 and 303, so the derivative's mouths carry about three times the product's overflow at placement. The macro nets are the same at either R, while the band they cross is 4 um lower and 8 um narrower.

Placed timing
-------------

At SS with the scan flops, inferred clock gates, 5% OCV and 21 ps of setup uncertainty, on placement estimates: WNS +18.1 ps, TNS 0, in the product's same stage +13.4 ps.
The worst paths by start and end unit, of the 155 paths within 40 ps of failing:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Paths
     - Worst slack (ps)
   * - ``u_bs.u_params`` edge parameters
     - the same
     - 1
     - +18.1
   * - ``u_store.u_read`` skid valids
     - ``u_decision.g_lane[*]`` activity
     - 26
     - +20.7
   * - ``u_store.u_loop`` parameters
     - ``u_decision.g_lane[*]``
     - 9
     - +21.0
   * - ``u_filter.g_lane[*]`` S4
     - ``u_filter.g_lane[*]`` S5
     - 26
     - +21.2
   * - ``picture_config_q``
     - ``u_decision.g_lane[*]``
     - 13
     - +26.7
   * - ``u_decision`` S3
     - ``u_decision.dec_weak``
     - 7
     - +28.7
   * - ``g_two_rows.u_filter_halves``
     - ``u_filter.g_lane[*]``
     - 68
     - +28.8

No path misses, so no RTL path is named for a fix.
``make check-floorplan`` passed on the placed layout: core 402.62 x 252.72 um, utilization 67.0%, aspect 1.59, 14 chains of 1,363 to 1,364 flops in ``clk_core`` and 2 of 123 to 124 in ``clk_reg``.

Not checked here: the routed channels, which the first full pass covers (runs/r2_first_pass.rst).
