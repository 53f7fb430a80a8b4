Floorplan
=========

Bradingo-DBF is one flat block with its 24 SRAM macros in two bands, north and south, and the logic in the band between them.
The samples enter on the west edge and leave on the east edge, so the edge loop runs west to east along the middle band.
The floorplan is built by ``flow/floorplan.tcl``, which finds every macro by its instance name and computes every size from the synthesized netlist.
``scripts/check_floorplan.tcl`` holds the placed layout to the rules below.

Outline
-------

The macros take 53,450 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_256x256
     - 33.25 x 84.0
     - 14
     - 39,102
   * - fakeram_256x128
     - 16.72 x 84.0
     - 8
     - 11,236
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3,112

The core holds the macros and the synthesized cells at the starting utilization of 66%.
We count every flop at the area of its scan twin (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1), because the scan swap follows the floorplan.
Taps, port buffers, the clock tree and repair come on top of the 66%.

* core area = (macro area + cell area) / 0.66
* core width = sqrt(1.6 x core area), rounded up to 0.432 um (8 sites)
* core height = core area / core width, rounded up to 2.16 um (8 rows, which is also 45 M4 tracks, so every macro pin lies on a track)
* die = core with 2.16 um on every side

For the first synthesis of the full RTL (88,297 cells, 20,428 flops) this gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area, scan flops counted
     - 15,086 um2
   * - core
     - 407.81 x 254.88 um (103,943 um2)
   * - die
     - 412.13 x 259.20 um
   * - aspect
     - 1.60
   * - utilization at the floorplan, taps included
     - 66.3%

The outline is recomputed at each synthesis until RTL freeze, when it is fixed.

Macro arrangement
-----------------

Every macro is 84 um tall but the two left-column macros, so two bands of 84 um leave a middle band of 86.9 um for the logic.
Each band holds twelve macros in six back-to-back pairs.
The first macro of a pair is placed N, with its pins to the west, and the second FN, with its pins to the east.
A channel between two pairs therefore serves two pin edges, and the outermost pin edges face a channel at the core edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Pairs, west to east
   * - north
     - above mode row 0-1, 2-3; above-line store 0-1, 2-3, 4-5, 6-7
   * - south
     - mode maps 0-1, 2-3; working store 0-1, 2-3, 4-5; left columns 0-1

The arrangement follows the data flow:

* The working store and the left-column store feed the one-cycle read path (S1), so they sit in the south band directly under the filter array and the read-data register.
* The mode maps sit south-west and the above mode row north-west, next to the mode-record input and the boundary-strength unit on the west side.
* Above-line words are read ahead into staging registers and are not on the S1 path, so the above-line store takes the rest of the north band.
* Both bands are 332.88 um wide and their pairs line up, so the seven channels of the north band stand above those of the south band.

Channels
--------

The seven channels share the width that the bands leave:

* channel width = (core width - 332.88) / 7, rounded down to a site = 10.69 um

A channel must be at least 6 um wide (two macro halos and 2 um of rows for hold buffers), and the floorplan stops if it is not.
Rows keep 2.0 um from a macro's pin edge and 1.08 um from its top and bottom.
Each channel carries a placement blockage of 40% density over the height of its band, so that only the macros' interface registers and hold buffers are placed there.
The blockages stop four sites short of the row ends, where the endcaps stand.
The row pieces in a channel end in tap cells on both sides, so no further tap is needed inside them.
Signals leave a pin edge on M4 and run north or south on M5 to M7, which cross the macros (their obstructions stop at M4).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Stretch
   * - west
     - ``smp_in_*``, ``mode_in_*``
     - M4, M6
     - the middle band, 4 um clear of each macro band
   * - east
     - ``smp_out_*``
     - M4, M6
     - the middle band, 4 um clear of each macro band
   * - south
     - ``csr_*``, ``scan_*``, ``test_mode``, clocks and resets
     - M5, M7
     - 80 um centred on the channel between the mode maps and the working store

The pin placer orders the pins within these stretches for wire length.
Every port gets its own buffer after the chains are stitched.

Placement
---------

The cells are placed at a global density of 0.60, under the 66% of the core that the macros and cells fill together, so that the logic spreads over the whole middle band and the channels.
At 0.70 the global router found the middle band above the working store short of tracks (run ``route_probe``).
Timing is repaired on a legal placement, then the repaired cells are legalized again (run ``place_repair_order``).

Scan
----

Scan flops are swapped in after the floorplan (``flow/scan.tcl``): every DFFHQN becomes the SDFH of the same drive and threshold, with its scan enable on ``scan_en``.
The clock gates that synthesis infers get ``test_mode`` on their test enable, like the root gates.
After the first global placement ``flow/stitch.tcl`` stitches 16 chains by location:

* chains 0 to 13 hold the ``clk_core`` flops and chains 14 and 15 the ``clk_reg`` flops, never mixed;
* each domain is cut into vertical strips of equal flop count, one a chain;
* a chain runs up the west half of its strip and down the east half, so it starts and ends near the south edge;
* no chain ends on the first stage of a synchronizer (``meta_q``).

The full RTL gives chains of 1,441 to 1,442 flops in ``clk_core`` and 123 to 124 in ``clk_reg``.

Checks
------

``make check-floorplan`` reads ``build/dbf/placed.def`` and fails on any of:

* a starting utilization other than 66% in the flow's settings, a placed utilization outside 65.5% to 75%, or an aspect outside 1.5 to 1.7;
* a macro that is not N or FN, or whose pin edge lies within 6 um of another macro or the core edge;
* a cell inside a macro's keep-out;
* a port off its edge or its layers;
* signal or clock layers other than M2 to M7, or a signal wire above M7;
* a chain that mixes domains, ends on a synchronizer's first stage, forks or misses its scan output, or a scan flop in no chain.

To see it fail, turn one macro to S in a copy of the DEF and point ``DBF_CHECK_DEF`` at it.
