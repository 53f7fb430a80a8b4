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

For the synthesis of the frozen RTL (90,691 cells, 22,559 flops, run ``final_rtl_freeze``) this gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area, scan flops counted
     - 15,996 um2
   * - core
     - 410.40 x 257.04 um (105,489 um2)
   * - die
     - 414.72 x 261.36 um (108,391 um2)
   * - aspect
     - 1.60
   * - utilization at the floorplan, taps included
     - 66.2%

The flow recomputes the outline from every synthesis.
The RTL changes after the freeze give 89,812 cells and a core of 409.10 x 257.04 um (die 413.42 x 261.36 um) in the flow of commit d17189e (run ``docs_cell_count``).

Macro arrangement
-----------------

Every macro is 84 um tall but the two left-column macros, so two bands of 84 um leave a middle band of 89.04 um for the logic (run ``final_rtl_freeze``).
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

* channel width = (core width - 332.88) / 7, rounded down to a site, which is 11.07 um in run ``final_rtl_freeze``

A channel must be at least 6 um wide (two macro halos and 2 um of rows for hold buffers), and the floorplan stops if it is not.
Rows keep 2.0 um from a macro's pin edge and 1.08 um from its top and bottom.
Each channel carries a placement blockage of 40% density over the height of its band, so that only the macros' interface registers and hold buffers are placed there.
The blockages serve global placement only, and the clock tree step removes them, because the legalizer takes them as full.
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

A chain's first and last flops are port registers in every mode, since ``scan_in`` and ``scan_out`` reach them, so their clocks count in the port skew (at most 5% of the period, 35.45 ps in ``clk_core``).
Stitching cannot see clock arrivals, which exist only after the tree, and the routed wires below a clock gate can make its flops arrive much later than the placement estimate said.
The derivative's first pass put such a flop at the head of chain 11: it arrived 7.5 ps after the mean on the tree's placement estimate and 45.7 ps after it at sign-off, because its gate's output net came out 70% heavier when routed (runs/r2_chain_ends.rst).
So the ECO checks every chain's ends on extracted wires, after the first routing of its repairs (``flow/scan_chains.tcl``):

* an end whose clock arrives more than 25 ps from its domain's mean changes place with the nearest flop along the chain that arrives within 25 ps, which leaves 10.45 ps of the limit for the repair and routing that follow;
* only SI pins and the scan output's own path move between nets, so every flop stays where it is, and an inverter is added where the scan output's path shared an inverted net with the old end's function;
* the new last flop is never a synchronizer's first stage;
* the ECO writes the chains it hands off to ``reports/scan_chains_eco.txt``.

The frozen RTL gives chains of 1,593 to 1,594 flops in ``clk_core`` and 123 to 124 in ``clk_reg`` (``make check-scan`` on the ECO netlist of run ``final_rtl_freeze``).

Spare cells
-----------

From release 1.4 the product carries spare cells for changes in metal alone (``flow/spares.tcl``, between placement and the clock tree; setting ``spare_cells``, on for ``dbf``, off for ``dbf_r2``).
The core is cut into tiles of about 25 x 25 um (16 x 10 tiles of 25.65 x 25.70 um), and every tile whose rows can hold a group gets one at the row point nearest its centre, so that the groups of channel tiles stay in the channels and every cell has a group within about 20 um.
The channels' placement blockages are removed in this stage rather than at the clock tree, since the legalizer would push the channel groups out of their tiles.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cells in a group
   * - scan flop (SDFHx1, RVT)
     - 2
   * - NAND2, NOR2, inverter (x2)
     - 2 each
   * - buffer (BUFx4f, LVT), strong enough to cross a tile within a core cycle
     - 2
   * - AO21, OA21, XOR2
     - 1 each
   * - multiplexer: the kit has no two-input multiplexer, so an AO22 with one of the group's inverters stands in
     - 1
   * - high and low tie cells
     - 1 each

Every input of a spare is on its group's low tie, the flops' clock pins too, and no output is connected.
Each domain also has a bank of 16 spare scan flops on its ungated clock, with data, scan input and scan enable tied: the ``clk_core`` bank at the centroid of the top's crossing and status registers, and the ``clk_reg`` bank at the centroid of ``u_csr``.
Their clock pins join the domain's clock net before the tree, so the tree balances them with the other sinks (design review E1).
Spare gates are marked so that no later repair touches them, and the flops are left free, because the tree builder refuses a sink that may not be touched.

The product's base has 110 groups and both banks, 1,796 cells of 233.16 um2, 1.27% of the standard-cell area of the final layout (runs/spares_base.rst).
``make check-floorplan`` holds the grid (a whole group in every tile that has room) and the banks (16 spare flops on each ungated clock within 30 um of their anchors).

The derivative has no spares, so its revision eco2_r2 places the cells that it needs on the derivative's final layout (``flow/eco_cells.tcl``): a group of the same mix at the centroid of the BIST and register units' cells in each tile that holds some, six groups, and a bank of 16 flops on each ungated clock at the centroid of its anchors, 130 cells of 23.82 um2.
Every standing cell is locked while the new ones are legalized into the fill, the fill is placed again, and the stage stops if a standing cell moved.
A bank hangs on the leaf net of the nearest scan flop that its ungated clock reaches through buffers alone, so its flops share that leaf's insertion delay.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` from SLVT buffers (x12f, x16f and x24), with the leaves aimed at 80 ps of slew at SS.
Clock wires are estimated on M5, where the tree is routed.

The 24 macro clock pins are taken off the tree while it is built and hung back on afterwards.
Each macro is fed from its own root gate's tree, never from below an inferred gate, through a chain of buffers:

* a trunk buffer (BUFx24) beside each root gate that has macros below it, because a root gate alone is too weak for the chains' wires;
* one buffer (BUFx12f) beside the chosen tap's driver, so that the tap carries no long wire;
* one buffer every 60 um or less along the way, first along the logic band and then up or down the macro's channel;
* a BUFx24 beside the pin, because a macro clock pin is 25 fF.

The tap is chosen for each macro among the trunk, the tree nets of its root gate and the trunks of the gate's copies above it, so that the pin leads the mean of its interface registers by 50 ps at FF.
That is the build's aim, not a limit: no lead is fixed for the macros, and every macro path is timed in sign-off (Clocks, resets and crossings, section SRAM clocks).
The interface registers are those that drive the macro's inputs or take its read data, through any logic but no other register, which is the definition of ``make check-clocks``.
Each candidate is built and timed in turn, and the one nearest the aim is kept.
The copies, the channel buffers and the slew of the inferred gates are described in Clocks, resets and crossings, section Clock tree.

Repair and timing
-----------------

Sign-off times three modes, so the flow repairs all three after the clock tree and again on the global routes:

* setup and hold in ``func``;
* setup and hold in ``bist``, which times the BIST's own SRAM port paths at the core period;
* hold in ``shift``, which opens the scan inputs and leaves the BIST select free;
* setup and hold in ``func`` once more, which takes back what the other modes cost there.

A case analysis of one mode stays in the timer until it is lifted, and ``shift`` sets none on the BIST select, so the select is freed before each mode's constraints are read.
Hold is repaired at FF and setup at SS in every mode.

A mode's constants also hide nets from the design-rule repair, and sign-off judges slew on them in every mode.
The BIST select fans out to all 24 SRAM wrappers, and its tree kept slews of up to 538 ps at SS because no repair saw it.
The flow therefore lifts the case analysis on ``scan_en``, ``test_mode`` and the BIST select for every design-rule repair, in placement, on the global routes and in the ECO.

The ECO stage repairs the design rules and hold in the three modes once more on extracted wires, with every cell that it does not change locked.
It reads slew and capacitance once more on its last extraction, with every mode's constants lifted, and repairs any miss in a round of its own, because a scan chain end that it moves hangs an SI pin on a new wire whose slew only that extraction shows (run ``r2_wake_closure``: four SI pins of the derivative at up to 436 ps at SS against 320 ps).
Extraction uses the kit's rules with the via resistances of ``setRC.tcl``, which the technology LEF lacks, as sign-off does.
The extracted wires reach the timer through a SPEF file, and every mode and corner is then timed in a session of its own (``make timing``).
With both corners in one session the port budgets take another reference register, which read setup 17 ps worse than sign-off (run ``closure_modes``).

Derivative at R = 2
-------------------

The derivative (``dbf_r2``) is the same block at two rows per cycle, with the same top, clocks, modes, ports, pin sides and 24 macros.
Its layout follows every rule above but three, its outline, its macro arrangement and the copies of an inferred gate for a far register that launches a tight path (Clocks, resets and crossings, section Clock tree), which the flow's settings choose by configuration.

Its outline comes from the same formula on its own netlist at its RTL freeze, commit 494d982 (76,201 cells, 19,338 flops, run ``r2_floorplan``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area, scan flops counted
     - 13,398 um2
   * - core
     - 402.624 x 252.72 um (101,751 um2)
   * - die
     - 406.944 x 257.04 um (104,601 um2)
   * - aspect
     - 1.59
   * - utilization at the floorplan
     - 65.7%

The macros keep their 53,450 um2, so the die is only 3.5% smaller than the product's while the netlist has 16% fewer cells.
The logic band is 84.72 um high.

The units stay where the data flow put them in the product: above mode row and above-line store north, mode maps, working store and left columns south, in the same order from west to east.
The bands are still 332.88 um wide, which is 82.7% of the core width.
Back to back, their seven channels would be 9.94 um wide, below the 11.07 um that the product routed.
The derivative therefore turns each pair face to face, with the first macro FN and the second N, and puts neighbouring pairs back to back:

* each of the six channels lies between two pin edges of the same unit, and none faces the core edge;
* the outermost macros stand with their backs on the core edge;
* the channels are (402.624 - 332.88) / 6 = 11.61 um wide, rounded down to a site;
* the channels of the two bands line up, because the macro widths run in the same order in both.

.. list-table::
   :header-rows: 1

   * - Channel
     - North band
     - South band
   * - 1
     - above mode row 0-1
     - mode maps 0-1
   * - 2
     - above mode row 2-3
     - mode maps 2-3
   * - 3
     - above-line store 0-1
     - working store 0-1
   * - 4
     - above-line store 2-3
     - working store 2-3
   * - 5
     - above-line store 4-5
     - working store 4-5
   * - 6
     - above-line store 6-7
     - left columns 0-1

The south pins are centred where the last mode map and the first working-store macro stand back to back (x = 92.26 um), so their 80 um stretch reaches the two channels on either side.

On the placed layout the channels carry only taps and a few interface registers (3% to 7% of their rows), and the global route overflows at the mouths of the working store's and the above-line store's channels, as in the product but about three times as much (run ``r2_floorplan``).
The back-to-back arrangement on the same netlist read within 10% of it at the route stage's global route, while two placements of like inputs differed by a factor of two, so the choice rests on the channel width.
The first full pass routed with no router marker, and sign-off's slack, routing and macro checks passed on it, with +12.2 ps of setup and +8.8 ps of hold, while one port register missed the port skew (run ``r2_first_pass``).

Checks
------

``make check-floorplan`` reads ``placed.def`` in the configuration's build folder and fails on any of:

* a starting utilization other than 66% in the flow's settings, a placed utilization outside 65.5% to 75%, or an aspect outside 1.5 to 1.7;
* a macro that is not N or FN, or whose pin edge lies within 6 um of another macro or the core edge;
* a cell inside a macro's keep-out;
* a port off its edge or its layers;
* signal or clock layers other than M2 to M7, or a signal wire above M7;
* a chain that mixes domains, ends on a synchronizer's first stage, forks or misses its scan output, or a scan flop in no chain.

To see it fail, turn one macro to S in a copy of the DEF and point ``DBF_CHECK_DEF`` at it.
