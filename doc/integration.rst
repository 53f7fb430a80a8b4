Integration notes
=================

Bradingo-DBF is the deblocking filter of one decoder core, a flat ASAP7 block (top module ``dbf``) with 24 SRAM macros, run at 1.41 GHz at the slow corner.
It takes reconstructed 4x8 sample words and 64-bit mode records on its west edge and sends filtered words to the SAO stage from its east edge.
These notes are for the owner of the decoder's top level.
The ports and registers themselves are in Interface, and the clocking in Clocks, resets and crossings.

The layout figures come from the closing run, which is the flow of commit a34175d with its ECO stage run again at commit 2b66e6e (a second hold round), and the sign-off figures from the whole sign-off run on that layout, called the closing sign-off run below.
A figure from an earlier run names that run.
The whole ``make signoff`` from a clean checkout of commit bf6a782 rebuilt the same layout (its ECO DEF byte for byte) and gave the same sign-off and own-check figures (runs/signoff_clean.rst).

Outline and supply
------------------

The block is a rectangle with its origin at the lower left corner.
The outline is the one of the frozen RTL, and the flow gives it to every netlist.
The floorplan stops with an error if a netlist needs a larger core at the starting utilization, so the outline no longer moves with synthesis.
The band extents below are from the ECO layout of the closing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 414.72 x 261.36 um (108,391 um2)
   * - core
     - 410.40 x 257.04 um, 2.16 um inside the die on every side
   * - north macro band
     - y 175.2 to 259.2 um
   * - middle band (logic)
     - y 86.16 to 175.2 um
   * - south macro band
     - y 2.16 to 86.16 um
   * - signal layers
     - M2 to M7, nothing above M7

The top level meets the block's grid on M8 and M9, which the LEF abstract carries as the VDD and VSS pins.
Both layers carry 2.0 um straps of VDD and VSS.
The nets alternate every 3.125 um with 1.125 um between neighbouring straps, so each net repeats every 6.25 um.
The strap centres below are read from the DEF of the closing run.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VDD strap centres (um)
     - VSS strap centres (um)
     - Extent (um)
   * - M9
     - vertical
     - x = 8.921 + 6.25 k, k = 0 to 64
     - x = 5.796 + 6.25 k, k = 0 to 65
     - y 2.151 to 259.209
   * - M8
     - horizontal
     - y = 7.241 + 6.25 k, k = 0 to 40
     - y = 4.116 + 6.25 k, k = 0 to 40
     - x 3.592 to 409.921 (VDD), x 2.888 to 413.046 (VSS)

The block is fed from bumps on the chip's 50 um pitch over its whole area.
We planned 8 columns by 5 rows, centred on the die, at x = 32.36 + 50 i and y = 30.68 + 50 j um (i = 0 to 7, j = 0 to 4).
A bump is VDD where i + j is even and VSS otherwise, 20 of each.
Each bump lands on a 16 um pad on M9.

The strap offsets put every bump's centre midway between a VSS and a VDD strap on both upper layers.
A 16 um pad at a bump's x then covers the centre lines of three M9 straps of its own net:

* under a VDD pad, the VDD straps at x - 4.689, x + 1.561 and x + 7.811 um;
* under a VSS pad, the VSS straps at x - 7.814, x - 1.564 and x + 4.686 um.

The IR runs feed the grid at the pads.
Sign-off takes three feed points on each of those straps, at the bump's y and 6 um above and below it, which makes 9 points a pad and 180 a net.
A 16 um pad spans 2.56 pitches of one net, so it covers at least two whole straps of its own net wherever the chip's bump grid falls on the block.
If the grid falls elsewhere than planned, the feed points must be derived again from the real bump places and the IR run repeated, because ``make bumps`` writes them for the planned grid only.

IR drop
-------

The specification allows each rail 3% static drop at 1.25 times the workload's power, measured from the feed points, which is 2.4% at the workload's power.
Timing is signed off at 0.63 V, 70 mV under the nominal 0.7 V.
The cells see the VDD drop and the VSS rise together, so at one spot the block can take up to twice the per-rail limit out of those 70 mV.

.. list-table::
   :header-rows: 1

   * - Share of the 70 mV
     - At the workload's power
     - At 1.25 times that power
   * - block, VDD rail, limit
     - 16.8 mV (2.4%)
     - 21.0 mV (3%)
   * - block, VSS rail, limit
     - 16.8 mV (2.4%)
     - 21.0 mV (3%)
   * - left for the regulator, board, package, bumps and dynamic droop
     - 36.4 mV (5.2%)
     - 28.0 mV (4%)

The closing sign-off run read a static drop of 0.94% (6.6 mV) on VDD at ``clkbuf_leaf_7__025724_`` (176.2, 133.7) um and 0.94% (6.6 mV) on VSS at ``sram_clock_trunk_1`` (238.8, 136.1) um, at 185.8 mW, within the 2.4% limit on both rails.
The IR run on the floorplan of the closing run gave 0.68% on VDD and 0.69% on VSS at an estimated 178 mW.
How the chip divides the rest of its supply budget is not part of our specification.

Pins
----

Every signal pin sits on the die edge.
The pin placer orders the pins within their stretch for wire length, so the bits of a bus are neither in index order nor contiguous and share two layers, and the top level must take each pin's place from the LEF abstract.
The stretches below are pin centres from the DEF of the closing run, and its LEF abstract carries the same places.
The north edge has no signal pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Stretch along the edge (um)
   * - ``smp_in_data``
     - west
     - M4, M6
     - y 90.19 to 106.19
   * - ``mode_in_data``
     - west
     - M4, M6
     - y 108.11 to 113.10
   * - ``smp_in_tag``
     - west
     - M4, M6
     - y 103.55 to 171.13
   * - ``smp_in_valid``, ``smp_in_ready``, ``mode_in_valid``, ``mode_in_ready``
     - west
     - M4, M6
     - y 103.76 to 105.56
   * - ``smp_out_data``
     - east
     - M4, M6
     - y 134.35 to 168.54
   * - ``smp_out_tag``
     - east
     - M4, M6
     - y 106.62 to 170.56
   * - ``smp_out_valid``, ``smp_out_ready``
     - east
     - M4, M6
     - y 105.30 and 106.04
   * - ``csr_*``
     - south
     - M5, M7
     - x 56.78 to 98.65
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M5, M7
     - x 56.89 to 136.67
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - south
     - M5, M7
     - x 87.38 to 93.08

The west and east pins are held inside the middle band, 4 um clear of each macro band.
The south pins are held within 40 um of the centre of the channel between the mode maps and the working store.
Every port has its own buffer inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``bist``
     - Period in ``shift``
   * - ``clk_core``
     - 709 ps (1.41 GHz)
     - 10 ns from the tester
   * - ``clk_reg``
     - 5.0 ns (200 MHz), asynchronous to ``clk_core``
     - 10 ns from the tester

The block is timed with 21 ps of setup and 8 ps of hold uncertainty on both clocks, and 5% OCV.
The insertion delay is taken from the clock port to the clock pins of the port registers, on extracted wires.
The figures below are the mean arrivals that the closing sign-off run read in ``func`` (934 ``clk_core`` and 83 ``clk_reg`` port registers).
Every port register lies within 16.8 ps of its clock's mean at every corner, against a limit of 35.45 ps on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS mean (ps)
     - TT mean (ps)
     - FF mean (ps)
   * - ``clk_core``
     - 331.0
     - 256.5
     - 218.7
   * - ``clk_reg``
     - 141.5
     - 105.4
     - 87.2

The port budgets count from the mean arrival, so the top level should balance each clock to the block's mean insertion delay.
Inside the block the tree is not balanced to that mean, because the SRAM clock pins are built towards a lead over their registers (an aim, not a limit; Clocks, resets and crossings, section SRAM clocks).
The two clocks need no relation to each other.

Resets
------

Both reset ports are active low and asynchronous.
Each goes through a two-flop synchronizer on its own clock, and no flop of the block has an asynchronous reset, so the clocks must run while a reset is asserted.
The lengths below are derived in Clocks, resets and crossings, section Minimum reset length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the nominal clocks
   * - ``rst_core_n``
     - 7 ``clk_core`` cycles and 3 ``clk_reg`` cycles
     - 15 ns
   * - ``rst_reg_n``
     - 6 ``clk_reg`` cycles
     - 30 ns

After power-up the handshake outputs are undefined until the reset has passed the synchronizer, which takes up to four ``clk_core`` edges and three ``clk_reg`` edges.
While a domain is in reset its ports accept nothing.
``smp_in_ready``, ``mode_in_ready`` and ``smp_out_valid`` are low in a core reset, and ``csr_ack`` is low in a register reset.
The two resets may overlap in any way, as long as each meets its own length.

A core reset alone:

* clears the pipelines and drops the picture in flight, after which each input discards words until its next picture-start mark;
* returns the core's latched configuration to the register defaults, and the core asks for the configuration again at the next picture start;
* keeps the register values;
* stops a BIST run, which then reads done with pass low;
* loses an order error that had not yet reached the register side.

A register reset alone:

* restores the register defaults, including ``CONTROL`` enable at 0;
* lets the core finish the picture in flight with the configuration that it latched, after which the core waits at the next picture start until software sets enable again;
* lets a BIST run go on, and its result appears when it ends;
* keeps an order error that the core raises during the reset, which is reported once the reset has ended.

Input order and handshake
-------------------------

The reconstruction stage must keep the order below, because the working store holds exactly one CTU.

* A picture is sent CTU by CTU in raster order.
* Within a CTU the sample words come component by component (Y, Cb, Cr), strip by strip from the top (a strip is 4 rows), and left to right within a strip.
* Mode records come in raster order of the CTU's 4x4 luma blocks, 32 a row in a 128 CTU and 16 in a 64 CTU.
* A partial CTU at the right or bottom edge sends only the words and records that start inside the picture.
* The first word and the first record of a picture carry the picture-start mark.

The block checks each sample tag against the position that it expects.
A word out of order is dropped, sets ``STATUS.sample_order``, and the input then drops words until the next picture start.
Records carry no position, so the block counts the records of every CTU from the configuration.
A lost or extra record shifts every later record of its picture.
A picture start inside a picture, or a record without picture start after a picture's last record, sets ``STATUS.record_order``.

``smp_in_ready`` and ``mode_in_ready`` wait for valid.
Each is high only in a cycle that follows an edge at which its own valid was high, so the source must raise valid without waiting for ready.
A source that waits for ready before it raises valid will never transfer.
After a cycle without valid the first word is taken one cycle after valid rises at the earliest, and while valid stays high the port takes one word a cycle.
The output port is an ordinary valid/ready handshake, and a low ``smp_out_ready`` freezes the whole edge loop.

Port budgets
------------

Every input is registered before it is used, and every output comes from a register, through one AND gate for the handshake outputs.
The budgets count from the mean clock arrival at the block's registers.
An input budget is the part of the period that the top level may use before the port, and an output budget the part that it needs after the port.
Every minimum delay is 0, so an input must stay stable until the mean clock arrival at the block's registers, and an output stays stable until that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top level's part (ps)
     - Block's part (ps)
   * - ``smp_in_valid``, ``smp_in_data``, ``smp_in_tag``, ``smp_out_ready``
     - ``clk_core``
     - 320
     - 389
   * - ``mode_in_valid``, ``mode_in_data``
     - ``clk_core``
     - 355
     - 354
   * - ``smp_in_ready``, ``mode_in_ready``, ``smp_out_valid``, ``smp_out_data``, ``smp_out_tag``
     - ``clk_core``
     - 284
     - 425
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - ``clk_reg``
     - 2,250
     - 2,750
   * - ``scan_in``, ``scan_out`` in ``func`` and ``bist``
     - own chain's clock
     - 40% of the period
     - 60% of the period
   * - every port in ``shift``
     - both, at 10 ns
     - 4,000
     - 6,000

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a 4 fF load on every output, and its outputs are held to 320 ps of slew.
A top-level load above 4 fF, or a driver weaker than that buffer, needs a buffer at the pin to keep the budgets.
The reset ports are bounded to one period of their own clock and have no hold check.

Scan
----

The block has full scan in 16 chains.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 13 hold ``clk_core`` flops and chains 14 and 15 ``clk_reg`` flops, and no chain mixes the two, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Function and BIST
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``clk_core``, ``clk_reg``
     - 10 ns from the tester
     - from the tester, timed as in ``func``
     - functional clocks

``test_mode`` takes each domain's reset straight from its port and opens every clock gate, so the tester controls the resets in shift and capture.
``scan_en`` holds every macro unselected while the chains shift.

The chains are stitched by location after the first placement.
Each domain is cut into vertical strips of equal flop count, one a chain, and a chain runs up the west half of its strip and down the east half, so it starts and ends near the south edge.
No chain ends on the first stage of a synchronizer.
On extracted wires the ECO moves a chain's first or last flop where its clock arrives more than 25 ps from the domain's mean, so that the scan ports' registers stay inside the port skew.
The ECO writes the chain description for test hand-off (``reports/scan_chains_eco.txt`` in the build folder), which gives every chain's clock, length and polarity and every flop's position and polarity.
``make check-scan`` traces every chain from the netlist and compares it flop by flop with that description.
On the ECO netlist of the closing run it found all 16 chains as described and shifted 96 bits through each.

ASAP7's scan flops have only an inverted output, so a chain of odd length inverts between its input and its output.
The lengths and polarities below are from the chain description of the closing run, where "inverted" means that a bit leaves the chain as the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inverted
   * - 0
     - ``clk_core``
     - 1,453
     - yes
   * - 1 to 13
     - ``clk_core``
     - 1,454
     - no
   * - 14
     - ``clk_reg``
     - 123
     - yes
   * - 15
     - ``clk_reg``
     - 124
     - no

With both clocks at 10 ns a full load takes the longest chain, 1,454 cycles or 14.54 us.
Chains 14 and 15 are padded to that length when all chains shift together.

Memory BIST
-----------

Memory BIST runs a March C- test with a solid and a checkerboard background on all 24 macros in parallel at core speed.
It is started and read through the register port, and it must run only while no picture is in flight, because it takes every macro port and overwrites every word.

#. Write 1 to ``BIST_CONTROL``.
   Start reads 1 until the core begins the test, and ``BIST_STATUS`` done clears when it begins.
#. Poll ``BIST_STATUS`` until done is 1.
#. Read pass in ``BIST_STATUS`` bit 1, which is 1 only if the test ran to its end with no fail flag.
#. On a failure, read ``BIST_FAIL`` for the failing macros.

The test takes 5,135 ``clk_core`` cycles inside the BIST unit (Test, section Run time), 3.64 us at 1.41 GHz.
The start request and the result each cross between the clocks in two or three ``clk_reg`` cycles, so done follows the write by about 3.7 us.
A write to start during a test is ignored.
The next picture after a test starts from the picture-start marks as usual.

.. list-table::
   :header-rows: 1

   * - Register bits
     - Meaning
   * - ``BIST_STATUS[0]``
     - done
   * - ``BIST_STATUS[1]``
     - pass
   * - ``BIST_FAIL[5:0]``
     - working store macros 0 to 5
   * - ``BIST_FAIL[13:6]``
     - above-line store macros 0 to 7
   * - ``BIST_FAIL[15:14]``
     - left-column macros 0 and 1
   * - ``BIST_FAIL[19:16]``
     - mode map macros 0 to 3
   * - ``BIST_FAIL[23:20]``
     - above mode row macros 0 to 3

Power
-----

The figures below are the block's power on the testbench's own activity, read on the routed netlist with the parasitics extracted from the final layout.
We give three runs of the testbench:

* full load, the workload run;
* quarter rate, the same CTU stream at one CTU every four times the workload's measured ``ctu_cycles``;
* idle, the clocks running after configuration with no CTU.

Every run clocks ``clk_core`` at 709 ps and ``clk_reg`` at 5 ns, and its activity is read inside the run's power window only.
The typical corner is 0.7 V and 25 C, SS is 0.63 V and 100 C, both at the same clock periods and with the same extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Standard cells (mW)
     - Clock tree (mW)
     - Macros (mW, estimate)
     - Total (mW)
   * - full load
     - typical
     - 54.06
     - 20.86
     - 97.14
     - 172.06
   * - quarter rate
     - typical
     - 16.20
     - 10.09
     - 63.02
     - 89.31
   * - idle
     - typical
     - 0.44
     - 0.53
     - 3.09
     - 4.07
   * - full load
     - SS
     - 45.79
     - 17.65
     - 97.13
     - 160.57
   * - quarter rate
     - SS
     - 15.00
     - 8.84
     - 63.02
     - 86.86
   * - idle
     - SS
     - 2.21
     - 0.86
     - 3.09
     - 6.16

The table comes from the closing run's ``make check-power``, on the ECO database, netlist and SPEF of the closing layout.
The activity covered 100.0% of the pins in each run.

What each column holds
~~~~~~~~~~~~~~~~~~~~~~

* Standard cells are the sequential and combinational groups of the power report: registers, logic, hold buffers and tie cells.
  A register's internal power at its clock pin is counted here, not in the clock tree.
* The clock tree is the report's clock group, which holds every cell whose outputs all lie in the clock network.
  On this layout that is 1,174 clock gates and 465 tree buffers, with the switching power of the nets they drive, so the wire and the register and macro clock-pin capacitance are included.
  At idle nearly all of it is in the tree buffers (0.52 mW at the typical corner), and the clock gates take 0.03 mW.
* Macros are the 24 SRAMs, from their own Liberty views.
  A macro's clock costs the same whether the macro is selected or not, so the figure follows how long each macro's clock runs rather than its accesses.
  At idle the macros' clocks are gated off and only their leakage is left.
* Fillers, decaps and taps have no Liberty view and are not counted.

Estimates
~~~~~~~~~

* Every macro figure is an estimate, because the SRAMs have typical views only.
  At SS the same typical view is used, not scaled to 0.63 V or 100 C, so the macro figure barely changes between the corners while the cells' dynamic power falls and their leakage rises.
* Sign-off's power and IR checks add 1.21 mW to each of the 14 256x256 macros (16.9 mW in all), which brings each to its accessed 5 mW.
  The table leaves this allowance out. With it, full load at the typical corner is about 189 mW, and the closing sign-off run's power check read 185.8 mW.
* The netlist is simulated with the cells' timing off, so glitches are not in the activity.

The standard-cell figures of the closing run meet the power targets: idle is 1.3% and quarter rate 35.1% of full load at the typical corner, with the clock tree counted in the standard cells as the targets count it.

Spare cells and the metal revision eco1
---------------------------------------

From release 1.4 the product's base layout carries spare cells (Floorplan, section Spare cells): 110 groups of 16 cells over every tile of standard-cell rows and a bank of 16 spare scan flops on each ungated clock, 1,796 cells of 233.16 um2.
They change no port, pin, outline or supply, and the base's LEF is that of release 1.3.
The base's layers below M1 and on M8 to M9, and every instance with its master, place and orientation, are fixed by the digest in ``handoff/dbf_base_layers.txt`` (generated by ``flow/base_digest.py``); a metal revision is made only on a base with that digest.

The revision eco1 is built from that base in metal alone.
Its masks are M1 to M7 and their vias; every other layer is the base's.
It adds one field and changes one value:

.. list-table::
   :header-rows: 1

   * - Register
     - Base (version 1)
     - eco1 (version 2)
   * - ``ID`` [7:0]
     - 1
     - 2
   * - ``STATUS`` [7:4]
     - 0
     - ``pictures_done``, read only, pictures whose last output word SAO has taken, modulo 16

A driver reads ``ID`` first and uses ``pictures_done`` only at version 2.
It keeps the last value that it read and counts the pictures finished since then as the difference modulo 16, so that pictures that end back to back are all seen, provided it reads at least once every 15 pictures.
The count changes at the third or fourth ``clk_reg`` edge after the ``clk_core`` edge that took the last word, so a read whose ``csr_ack`` rises at the fifth edge or later sees it (Interface, section Pictures done).
A register reset clears the count, and a core reset within the window of Clocks, resets and crossings, section Pictures done, may or may not count the picture whose last word came just before it; the driver should read the count again after any reset rather than carry its old value across.
BIST and scan do not step it.

The revision's registers sit on spare flops of the two banks, 6 on ``clk_core`` and 7 on ``clk_reg``, and its logic on 63 spare gates and 16 spare buffers (runs/eco1_metal.rst). The six changed read-data registers of ``u_csr`` keep their base logic and take the difference through one gate each and two shared selects.
The used flops are stitched into the chains of their domains, so chains 2, 14 and 15 are longer than in the base, and the chain description of the revision is ``build/dbf_eco1/reports/scan_chains_eco.txt``.
The timing models of the revision (``handoff/dbf_eco1/``) keep the base's ports and arcs.
Every arc is within the ordinary difference of two extractions: the largest table entry of an output arc of the register port is at most 8.4 ps later than the base's at SS (``csr_rdata`` bit 3).
Both views name the cell ``dbf``, so a top level takes the base or the revision, never both.

Revision eco2
~~~~~~~~~~~~~

The product is the revision eco2, made on eco1 in metal alone (M1 to M7 and their vias), so its other layers are the base's and the base's digest holds for it.
It repairs the BIST result crossing (Clocks, resets and crossings, section BIST start and result): a test whose end falls inside a register reset, and a passing test that a core reset follows before the register side has captured the result, now report done 1 and pass 1.
A driver that polls ``BIST_STATUS`` as section Memory BIST describes therefore also sees done after a register reset alone, and a test that both resets stop leaves ``BIST_STATUS`` at 0, so after overlapping resets the driver starts the test again.
No register field changes, and ``ID`` reads version 2 as in eco1, so the register port does not tell the two revisions apart.

The revision takes 19 spare gates, 12 spare buffers and 3 flops of the ``clk_reg`` bank (runs/eco2_bist_crossing.rst).
Three base nets each change once for every register that they reach: the capture enable of the register unit's 26 result registers, the load of ``u_bist``'s 25 result flops, and the register unit's clock-gate enable.
The three flops join chains 14 and 15 beside their nearest chained flops, and the chain description is ``build/dbf_eco2/reports/scan_chains_eco.txt``.
Its LEF is the base's, and its Liberty views (``handoff/dbf_eco2/``) are rebuilt from its extraction with the base's ports.

Derivative at R = 2
-------------------

The derivative ``dbf_r2`` is the same block at two rows per cycle: the same top module, ports, clocks, modes, resets, input order, port budgets, scan chains, BIST and pin sides, with its own outline, macro arrangement, bumps, pin places and views.
Everything above holds for it except the figures in this section, which come from its release 1.3 build (run ``release13``) unless a row names another run.
Its hand-off views are ``handoff/dbf_r2/dbf.lef`` and ``handoff/dbf_r2/dbf_SS.lib``, ``dbf_TT.lib`` and ``dbf_FF.lib``, and the rest is in ``build/dbf_r2/views/`` after ``make DBF_CONFIG=dbf_r2 views``.
Both views name the cell ``dbf``, so a top level takes one configuration or the other, never both under that name.

The derivative's delivered layout is its revision eco2_r2, the repair of eco2 made on the layout of release 1.4 (ECO DEF 9bfd655a5db091964b3ac27a33e6ce11).
The derivative has no spares, so the revision first places 130 cells of the spare mix in the fill beside the BIST and register units (Floorplan, section Spare cells), and then wires 22 gates, 5 buffers and 3 bank flops of them; no standing cell moves, and the ports, pins, outline and M8 to M9 are the derivative's.
``ID`` reads version 1 with R = 2, as before.
Its views are in ``handoff/dbf_eco2_r2/``, and the figures of this section hold for it unless the README's table gives another.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Product ``dbf``
     - Derivative ``dbf_r2``
   * - die
     - 414.72 x 261.36 um (108,391 um2)
     - 406.944 x 257.04 um (104,601 um2)
   * - core
     - 410.40 x 257.04 um
     - 402.624 x 252.72 um, 2.16 um inside the die on every side
   * - north macro band
     - y 175.2 to 259.2 um
     - y 170.88 to 254.88 um
   * - middle band (logic)
     - y 86.16 to 175.2 um
     - y 86.16 to 170.88 um
   * - south macro band
     - y 2.16 to 86.16 um
     - y 2.16 to 86.16 um
   * - macro pairs
     - back to back, seven channels of 11.07 um
     - face to face, six channels of 11.61 um
   * - bumps
     - signoff/bumps.toml
     - signoff/bumps_r2.toml

The M8 and M9 straps have the product's width and pitch, with offsets from the derivative's own die, and its bump plan has 8 columns by 5 rows on the same 50 um pitch (Power grid, section Bump plan).
Static IR drop at the workload's power is 1.01% of the supply (7.1 mV, sign-off ir).

Pins
~~~~

The pin places differ from the product's, because the pin placer orders each stretch for the derivative's own wire length.
The stretches below are pin centres from the derivative's final DEF, listed by ``scripts/pin_stretches.py``, and the LEF abstract carries the same places.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Stretch along the edge (um)
   * - ``smp_in_data``
     - west
     - M4, M6
     - y 90.19 to 113.24
   * - ``mode_in_data``
     - west
     - M4, M6
     - y 96.08 to 110.03
   * - ``smp_in_tag``
     - west
     - M4, M6
     - y 104.40 to 166.86
   * - ``smp_in_ready``
     - west
     - M6
     - y 109.26
   * - ``mode_in_ready``
     - west
     - M4
     - y 109.60
   * - ``mode_in_valid``
     - west
     - M4
     - y 110.08
   * - ``smp_in_valid``
     - west
     - M6
     - y 110.29
   * - ``csr_wdata``
     - south
     - M5, M7
     - x 52.28 to 116.99
   * - ``scan_in``
     - south
     - M5, M7
     - x 52.38 to 132.18
   * - ``csr_rdata``
     - south
     - M5, M7
     - x 103.36 to 116.70
   * - ``scan_out``
     - south
     - M5, M7
     - x 109.79 to 119.96
   * - ``csr_addr``
     - south
     - M5, M7
     - x 112.86 to 129.10
   * - ``clk_core``
     - south
     - M5
     - x 114.59
   * - ``csr_write``
     - south
     - M7
     - x 115.54
   * - ``rst_core_n``
     - south
     - M7
     - x 115.92
   * - ``csr_ack``
     - south
     - M7
     - x 116.82
   * - ``clk_reg``
     - south
     - M5
     - x 116.89
   * - ``csr_req``
     - south
     - M5
     - x 117.28
   * - ``rst_reg_n``
     - south
     - M5
     - x 117.37
   * - ``test_mode``
     - south
     - M5
     - x 131.58
   * - ``scan_en``
     - south
     - M5
     - x 132.25
   * - ``smp_out_tag``
     - east
     - M4, M6
     - y 104.70 to 148.76
   * - ``smp_out_valid``
     - east
     - M4
     - y 109.21
   * - ``smp_out_ready``
     - east
     - M4
     - y 111.42
   * - ``smp_out_data``
     - east
     - M4, M6
     - y 129.85 to 165.08

Clocks and timing model
~~~~~~~~~~~~~~~~~~~~~~~

The mean arrivals at the registers in ``func``, which the port budgets count from, and the spread of the port registers about them, are those of sign-off's clocks check:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS mean (ps)
     - TT mean (ps)
     - FF mean (ps)
   * - ``clk_core``
     - 366.1
     - 288.8
     - 249.8
   * - ``clk_reg``
     - 160.8
     - 120.9
     - 100.7

Every port register lies within 24.0 ps of its clock's mean, against 35.45 ps on ``clk_core``, and every scan chain's first and last flop within 17.7 ps (``scripts/chain_end_skew.py`` on the release run's arrivals; runs/r2_chain_ends.rst).
Fifteen registers of the output unit arrive 145 to 165 ps after the mean behind one split tree buffer (runs/r2_wake_closure.rst); none is a port register.
The insertion delay is about 35 ps longer than the product's at SS (366.1 against 331.0 ps), so a top level that takes both blocks balances each to its own mean.
The timing models agree with the block's own timing within 1.00 ps at SS and 0.74 ps at FF at each port (``make DBF_CONFIG=dbf_r2 check-model``).

Power
~~~~~

The derivative is judged against its own full load.
Its check on the release 1.3 layout (``make DBF_CONFIG=dbf_r2 check-power``, run ``release13``):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells, typical (mW)
     - Share of full load
     - Limit
   * - full load
     - 49.73
     - 100%
     -
   * - quarter rate
     - 18.79
     - 37.8%
     - 40%
   * - idle
     - 1.03
     - 2.1%
     - 15%

With the clock tree split out as in the product's table, full load at the typical corner is 34.17 mW of cells, 15.56 mW of clock tree and 96.07 mW of macros (estimate), and sign-off's power check, with its macro allowance, read 162.3 mW.
The quarter rate is 2.2 points (1.10 mW) inside its limit, where release 1.2 read 39.3% (0.7 points), because the decision and filter root gates now open only while a segment is in flight (below).

Quarter rate
^^^^^^^^^^^^

The quarter run's window is two CTU intervals, and a segment is in flight in about a quarter of its cycles, so power that followed the work would read about 25%.
We split the power runs of the derivative's first routed layout, which differs from release 1.2's only by the ECO's move of one chain end, by unit, clock and part of the clock network with ``make power-by-unit`` (run ``r2_quarter_power``).
The tables below are that reading, of the RTL before the per-segment wake.
Each unit holds its registers, its logic and the clock cells above its registers; standard cells only, typical corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load (mW)
     - Quarter rate (mW)
     - Share of its full load
   * - store (``u_store``)
     - 25.22
     - 10.83
     - 43.0%
   * - boundary strength (``u_bs``)
     - 5.90
     - 2.80
     - 47.5%
   * - decision (``u_decision``)
     - 2.63
     - 0.94
     - 36.0%
   * - filter halves (``g_two_rows.u_filter_halves``)
     - 3.89
     - 1.14
     - 29.3%
   * - filter lanes (``u_filter``)
     - 13.19
     - 3.92
     - 29.7%
   * - register unit, BIST and top
     - 0.61
     - 0.58
     -
   * - all standard cells
     - 51.43
     - 20.22
     - 39.3%

By clock, ``clk_reg`` carries 0.03 mW in every run and ``clk_core`` the rest.
By part of the block:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Full load (mW)
     - Quarter rate (mW)
     - Share of its full load
   * - registers behind a fine gate
     - 16,273
     - 12.68
     - 3.40
     - 26.8%
   * - registers behind a root gate only
     - 2,966
     - 4.98
     - 3.02
     - 60.6%
   * - registers on an ungated clock
     - 99
     - 0.15
     - 0.15
     - 100%
   * - logic
     - 81,776
     - 17.34
     - 4.93
     - 28.4%
   * - clock, fine gates and the tree below them
     - 1,147
     - 6.36
     - 2.19
     - 34.4%
   * - clock, root gates and the tree above the fine gates
     - 321
     - 9.91
     - 6.53
     - 65.8%

* The registers behind fine gates follow the work. The two-lane array's hold, first-half and result registers load only with a valid segment, and synthesis gates them on those loads, so they are not clocked between CTUs.
* The trunk and the root-gated registers do not. The store's control stays busy from a picture's start to its last output word, so the store's busy holds the root gates of the store, the boundary-strength unit, the decision unit and the filter open between CTUs.
* From release 1.3 the decision and filter gates at R = 2 open only while a segment is in flight, which took the quarter rate to 38.0% on the first layout rebuilt from that RTL (run ``r2_quarter_power``) and to 37.8% on the released one. The first layouts from it missed setup on the working store's write data, whose select register took its clock late from a far branch of its inferred gate; the tree stage now gives such a register a copy of its gate (runs/r2_wake_closure.rst). The store's and the boundary-strength unit's gates are shared with the product and keep the store's busy term, and they carry most of what remains above the work's 25%.

Throughput
~~~~~~~~~~

At R = 2 the worst-case 128x128 CTU takes 7,470 cycles (``ctu_cycles``, within the limit of 7,680 that rates one core at 90 Hz for 8K), and a 64x64 CTU inside a row takes 2,052 cycles (``ctu64_cycles``), which rates it at 84.9 Hz (Specification, section Throughput; runs ``release12`` and ``bench_speed``).
The product takes 3,761 and 1,030 cycles, which meets 144 Hz in 128x128 CTUs and rates 169 Hz in 64x64 CTUs.
A CTU's latency, from its last input word to the last output word of its window, is 6,966 cycles at R = 2, against 3,257 at R = 4 (Interface, section Latency).

Estimates
---------

The following figures are estimates and should be read as such:

* Every timing figure on a path through a macro, because the fakeram macros have a typical Liberty view only. The constraints double the derate on them (10%).
* The macro power, which also rests on that typical view (3.79 mW each from its clock power, and 5 mW for an accessed 256x256 macro).
* The IR figures on the floorplan, which use an assumed toggle rate and a quick placement.
* The supply shares above, which read the slow corner's 0.63 V as the lowest supply that the cells may see.

Open
----

The closing sign-off run passed every check that applies to the block (``SIGNOFF PASS dbf: 29 passed``), with setup +7.8 ps at SS, hold +9.2 ps at FF, the worst register clock pin at 56.7 ps at the typical corner and no DRC, LVS or router fault.
The pending list holds no row of the block from release 1.1 on, and none of the derivative from release 1.2 on.
The block's one row up to release 1.0, the SRAM clock lead of 40 to 60 ps at FF, is replaced by a rule that fixes no lead (Clocks, resets and crossings, section SRAM clocks): every macro hangs below the same root gate as its interface registers, every macro path is timed in sign-off, and the leads (-40.6 to +42.5 ps at FF) are reported as figures.
The top level should take the macros' clock arrivals from the timing models.
What remains open is that the macro figures rest on the typical-only SRAM views (Estimates above).

The outline is frozen, and the hand-off views are built from the closing layout (LEF abstract and Liberty models at SS, TT and FF in the repository, netlists, SPEF and mode constraints in the build folder's views).
The inversion once reported on scan chain 11 came from the scan check's trace, not from the chain (Scan check: chain polarity and the clock inverters).
