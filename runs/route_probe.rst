Routing probe: placement density and M6 straps
==============================================

A global route of the clock-tree database of the first full run left 28,600 overflowing gcell edges, and one of its placement left 39,400.
The overflow sat in the middle band over the working store and the read path (x 160 to 320 um, y 80 to 170 um), and at the top of the south band where the working store's pins leave their channels.
M2 carried the most (16,100), then M4 (9,600) and M6 (6,000), while M5 and M7 over the macros stayed near 30% used.

Two settings were changed, one run each, from the same scan database:

* The global placement density, so that the logic spreads over the whole middle band and the channels.
* The pitch of the M6 straps. At 2.7 um the grid took 27% of the M6 tracks. The IR run on the floorplan had room under the 2.0% aim, so we doubled the pitch.

.. list-table::
   :header-rows: 1

   * - Density
     - M6 pitch (um)
     - Placed WNS / TNS (ps)
     - Overflow (gcell edges)
     - M2 / M4 / M6 overflow
     - IR VDD / VSS
   * - 0.70
     - 2.7
     - -1.2 / -2.7
     - 39,417
     - 16,059 / 9,611 / 6,026
     - 1.04% / 1.68%
   * - 0.55
     - 2.7
     - -21.9 / -93.9
     - 24,083
     - 10,048 / 6,992 / 3,714
     - not run
   * - 0.60
     - 2.7
     - +14.2 / 0
     - 24,219
     - 9,869 / 6,668 / 3,581
     - not run
   * - 0.60
     - 5.4
     - +9.7 / 0
     - 13,573
     - 4,332 / 3,124 / 2,114
     - 1.16% / 1.69%

The flow now places at 0.60 with M6 straps at 5.4 um.
The global router counts M2 and M3 at 65% and the upper layers at 85% of their tracks, so the overflow is that of a cautious estimate.
The 13,573 that remain were not taken to detailed routing in these runs, and the macros' pin access in the 10.7 um channels was not checked.
The placed slacks move by some 15 ps between runs of like settings, so the 0.60 and 0.70 rows do not rank the densities on timing.
