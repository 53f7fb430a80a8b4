Test
====

The block has full scan for its logic and a memory BIST for its 24 macros.
Scan covers every flop. BIST covers the macros, which scan treats as black boxes.

Scan
----

There are 16 chains.
Chains 0 to 13 hold ``clk_core`` flops and chains 14 and 15 hold ``clk_reg`` flops, and no chain mixes the two clocks, so no lockup latch is needed.
Scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement.
Until then ``scan_out`` is tied low in the RTL and ``scan_in`` is unused.
ASAP7's scan flops have only an inverted output, so a chain may invert between its input and its output, and the test patterns must allow for it.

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
     - from the tester, timed as in function
     - functional clocks

``test_mode`` has two effects.
It takes each domain's registered reset straight from its reset port instead of from the synchronizer, and it sets the test enable of every root clock gate, so every flop sees every edge.
``scan_en`` forces ``ce_in`` of every macro low inside its wrapper, so the macros stay unselected while the chains shift.

The reset and crossing synchronizers are ordinary flops without reset, so they can go on the chains.
A chain must not end on the first stage of a synchronizer, because that flop may be metastable in function.

Chain description
~~~~~~~~~~~~~~~~~

The place stage writes the chains to ``reports/scan_chains.txt`` in the build folder, right after stitching.
The ECO may move a chain's first or last flop to keep its clock near the domain's mean (Floorplan, section Scan), and writes the chains for test hand-off to ``reports/scan_chains_eco.txt`` in the same form.
Lines starting with ``#`` name the fields.
A ``chain`` line gives the index, the clock, the length in flops and whether the chain inverts from ``scan_in`` to ``scan_out``.
A ``flop`` line follows for every flop in shift order, from ``scan_in`` to ``scan_out``, with its position, whether it holds the inverse of the bit shifted in at ``scan_in`` and whether its own bit leaves at ``scan_out`` inverted, and then its instance name.

.. code-block:: text

   chain 11 clock clk_core length 1503 inverted 1
   flop 11 0 0 1 u_store.u_move.write_data[51]$_DFFE_PP_
   flop 11 1 1 0 u_store.u_move.write_data[55]$_DFFE_PP_

Flop p of a chain of n flops holds the ``scan_in`` bit inverted when p is odd, and its bit leaves at ``scan_out`` inverted when n - p is odd, because every scan flop inverts once.
The port buffers and the repair after stitching keep every chain's function, so the description holds for the routed netlist.
Repair can put a pair of inverters on a link (a clock inverter ``CKINVDCx20`` and an ``INVx1``, for example), which leaves its polarity unchanged.
The scan check traces the final netlist and compares it flop by flop with the ECO's description.

The chains of the flow run on the RTL of commit d17189e:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverted from ``scan_in`` to ``scan_out``
   * - 0
     - ``clk_core``
     - 1,502
     - no
   * - 1 to 13
     - ``clk_core``
     - 1,503
     - yes
   * - 14
     - ``clk_reg``
     - 123
     - yes
   * - 15
     - ``clk_reg``
     - 124
     - no

Their 21,288 flops are every scan flop of the netlist.
At the 10 ns shift period a load of the longest chain takes 1,503 cycles (15.0 us).

Memory BIST
-----------

``u_bist`` tests all 24 macros in parallel at core speed.
It drives one broadcast bus (``dbf_bist_bus_t``) to every SRAM wrapper, and every wrapper compares its own read data and keeps a sticky fail flag.
The units pass the bus in and the flags out.
``u_bist`` collects the 24 flags at the end of the test in the bit order of ``BIST_FAIL``, which is given in the specification, section Memories.

The wrapper's port multiplexer is switched by ``bist.select``, which comes straight from one flop, ``u_bist.bist_select_q``.
The timing modes hold that flop's output by case analysis, at 1 in ``bist`` and at 0 in ``func``.
Every other bus field is registered again inside each wrapper, so the bus has a full cycle to cross the die.
The wrapper also registers the background of the even and of the odd data bits from the bus, once for every 64 data bits, so that each macro data pin is driven from a register through the port multiplexer only.

Algorithm
~~~~~~~~~

The test is March C- (10 operations an address), run once with a solid background and once with a checkerboard.
In the table, 0 is the background and 1 its inverse.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations at each address
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

Each operation takes one cycle, and a read and the write after it go to the same address in consecutive cycles.
The controller sweeps addresses 0 to 255.
The 64-word macros (``fakeram7_64x256``) take no access at addresses 64 to 255, because their wrapper holds ``ce_in`` low there, so they get the same algorithm over their own 64 words.

With the solid background every bit of a word holds the background value.
With the checkerboard, bit j of the word at address a holds the background value XOR (j mod 2) XOR (a mod 2).
A wrapper needs only the two expected values of even and odd bits to compare a word.

Compare and fail flags
~~~~~~~~~~~~~~~~~~~~~~

``bist.check`` is high in the cycle after each BIST read on the bus.
The wrapper compares the macro's ``rd_out`` with the expected word in the cycle after its own read, ORs the mismatches in groups of 16 bits into a register, and sets its sticky flag in the next cycle.
``bist.clear`` clears every flag once at the start of a test.
In simulation a read that returns X leaves the flag at X, which reads as a failure.

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
   * - wake the unit gates and load an idle bus into the wrappers
     - 5
   * - clear the flags
     - 1
   * - March C-, two backgrounds, 2 x 10 x 256
     - 5,120
   * - drain the wrapper pipelines and collect the flags
     - 8
   * - release the select and wait for start low
     - 1
   * - total inside ``u_bist``
     - 5,135

The total is 3.6 us at 1.41 GHz.
The start request and the result each cross between the clocks in two or three ``clk_reg`` cycles.
The gates of the store and the boundary-strength unit are held open while ``u_bist`` is busy, because the wrappers are clocked by them.

Register sequence
~~~~~~~~~~~~~~~~~

BIST takes every macro port and overwrites every word, so it must run only while no picture is in flight (``STATUS`` core busy at 0 and no input pending).
The memories hold test patterns afterwards, and the next picture starts from the picture-start marks as usual.

#. Write 1 to ``BIST_CONTROL``.
   Start reads 1 until the core begins the test, and then 0. ``BIST_STATUS`` done clears when the test begins.
#. Poll ``BIST_STATUS`` until done is 1.
#. Read pass in ``BIST_STATUS`` bit 1. Pass is 1 only if the test ran to its end and no flag was set.
#. On a failure, read ``BIST_FAIL`` for the failing macros.

In the BIST check's simulation of the routed netlist of the flow run on the RTL of commit d17189e, done was read 5,317 ``clk_core`` cycles after the write of start began.
That figure includes both crossings and the harness's polling, one ``BIST_STATUS`` read every 20 ``clk_reg`` cycles (141 ``clk_core`` cycles).

A write of 1 to start while a test is running is ignored.
A core reset during the test stops it, and done then reads 1 with pass at 0.
A register reset during the test does not stop it, and the result appears when it ends.
