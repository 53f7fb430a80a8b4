Clocks, resets and crossings
============================

The block has two clock domains. ``clk_core`` runs the filter, its stores and the memory BIST, and ``clk_reg`` runs the register unit.
The two clocks are asynchronous, and every signal that passes between them goes through one of the crossings listed below.
Each domain has its own reset port, its own reset synchronizer and its own root clock gates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Root gates (instance)
     - Units behind them
   * - ``clk_core``
     - 0.709 ns
     - ``u_store_clock_gate``, ``u_bs_clock_gate``, ``u_decision_clock_gate``, ``u_filter_clock_gate``, ``u_bist_clock_gate``
     - ``u_store``, ``u_bs``, ``u_decision``, ``u_filter``, ``u_bist``
   * - ``clk_reg``
     - 5.0 ns
     - ``u_csr_clock_gate``
     - ``u_csr``

A few registers stay on the ungated clocks in the top: the reset synchronizers, the crossing synchronizers, the registered port valids, the core's latched configuration and the core half of the status handshakes.
They are about 100 flops, against a goal of at least 95% of all flops behind gates.
Revision eco1 adds 13 more in the top, built from spare flops on the ungated clocks (section Pictures done).

Clock gating
------------

Every root gate is a ``dbf_clock_gate``, which holds one ASAP7 integrated gating cell (``ICGx2_ASAP7_75t_R``).
Its ``test_enable`` is ``test_mode``, so every gate is open in test mode.
The SRAM wrappers sit inside the unit whose registers address them, so a macro's clock pin hangs below the same root gate as its interface registers.

The enables come from a small ungated wake controller in the top.
Each enable is an OR of the terms below and of the domain's registered reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable terms
   * - store
     - ``smp_in_valid_q``, busy of the store, decision or filter unit, busy of the boundary-strength unit, BIST busy
   * - boundary strength
     - ``mode_in_valid_q``, its own busy, ``req_valid`` from the store, busy of the store, decision or filter unit, BIST busy
   * - decision, filter at R = 4
     - busy of the store, decision or filter unit
   * - decision at R = 2
     - busy of the decision unit
   * - filter at R = 2
     - the store's S2 valid, busy of the filter halves or the filter array
   * - BIST
     - synchronized BIST start, BIST busy
   * - register unit
     - ``csr_req``, busy of the register unit

``smp_in_valid_q`` and ``mode_in_valid_q`` are the port valids registered on the ungated clock.
The input budgets of 320 and 355 ps count from the mean clock arrival at the registers, and the root gates take their clock 200 to 270 ps before that, so a port valid cannot reach a gate enable in the same cycle.

An idle unit may keep its ready register high behind a shut gate.
The input handshakes are therefore built so that a transfer can only happen at an edge that the unit sees:

* ``smp_in_ready`` is the AND of the store's ready register, ``smp_in_valid_q`` and the inverted registered reset, and ``mode_in_ready`` is built in the same way from the boundary-strength unit's ready register and ``mode_in_valid_q``.
* While the registered valid is high the gate is open, so every edge at which the port ready is high reaches the unit.
* The unit takes a word only when its port valid, its ready register and the registered valid are all high, which is exactly a transfer at the port. A unit that is awake for other work therefore never takes a word that the port has not accepted.

The first word after a cycle without valid is taken at the second edge at which valid is high, one cycle later than the handshake alone would allow.
While valid stays high the ports keep their full rate of one word a cycle.

``req_valid`` is a store register, so it goes straight to the boundary-strength gate enable, and the gate is open at every edge at which a request can be taken.
The boundary-strength unit keeps ``req_ready`` high while idle.
A unit's busy must cover every cycle in which it drives a valid or expects an answer, and it must come from the unit's registers.

The handshake outputs are plain register outputs behind one AND gate.
They must not be qualified with the gate enable itself, because the busy terms would put several hundred picoseconds of logic in front of the output ports.

Outside a picture, with the register port quiet, every root gate is shut, and only the ungated registers above and the clock tree up to the gates toggle.
Between the CTUs of a picture the store's control stays busy, so the gates of the store and the boundary-strength unit stay open, and at R = 4 those of the decision unit and the filter array too.

Clock tree
----------

The tree is built at SS, with its leaves aimed at 80 ps of slew.
Sign-off limits the slew at every clock pin to 60 ps at the typical corner, and the build works towards it in two ways:

* an inferred gate drives its 16 flops with no buffer behind it, so right after the tree is built each one is sized up, and at ICGx8DC moved to SLVT, until the slew at its flops' clock pins is at most 60 ps at SS on the placement estimates;
* the buffer at each macro clock pin stands in the channel beside the pin.

The inferred gates are judged at their flops' pins, because the slew at a gate's own output hides the wire to its farthest flop.
The channel blockages are removed once global placement is done, because the legalizer takes them as full and pushed the north band's pin buffers 84 to 90 um down into the logic band.
This still left 11 flop clock pins over 60 ps in sign-off (runs/signoff_third.rst), below three inferred gates whose 16 flops lie far apart, one of them already the largest gate.
A limit of 48 ps on the gates and a cluster span of 80 um cleared them, but moved logic paths between the decision and the filter to -3.1 ps at SS in sign-off's timer (runs/clock_slew.rst), so those settings are not used.

The ECO on the routed block therefore splits an inferred gate whose worst flop clock pin is over 72 ps at SS on extracted wires, which is about 56 ps at the typical corner.
The split adds a copy of the gate on the same clock, enable and test enable net, placed at the centre of the half of the flops that lies on the far side of their median, and moves that half to it.
Both halves then see about the same insertion delay, and only the tree net that feeds the gate takes one more load.
A buffer of the tree whose flops reach into a macro channel, where interface registers stand apart from the rest, is split the same way on its input net, judged and moved by its flops alone.
Its slew is mostly wire, which the corners share, so it is judged where sign-off judges it, at the typical corner: before the ECO, ``flow/clock_leaves.tcl`` lists each tree buffer whose flops' clock pins exceed 57 ps at TT on the routed wires.
The slow corner would not serve as it does for the gates: below buffers the typical slew was 0.84 to 0.93 of the slow one, against about 0.78 below a gate.
At R = 2 a leaf with two of the move unit's write-data registers 40 um down a working-store channel left them at 83 ps at the typical corner in a sign-off run, and six registers of the output unit below one buffer at 65.7 ps (run ``r2_wake_closure``).
No buffer of the product's routed layout exceeds 57 ps (55.9 ps at most), so its layout is unchanged.
A buffer's copy loads the net that feeds the buffer: where that net is an inferred gate's output, as for the six output-unit registers, the gate's edge slows for both halves, and those 15 registers arrive 145 to 165 ps after the mean at SS; timing passes, but it is a cost that copying the gate with the buffer would avoid (runs/r2_wake_closure.rst).

At R = 2 the tree stage also copies an inferred gate for a register that lies far from it and launches a tight path.
Synthesis gives one gate to the registers of one enable, and the placer puts each register where its data pulls it.
The store's loop write select ``write_second_q``, which picks the working store's 256-bit write word, shares its gate with the loop's addresses, and in every placement at R = 2 it stood 190 to 207 um from that gate.
The tree then hung it on a leaf of its own at the end of a 150 um wire, its clock arrived 45 to 55 ps after the gate's other registers, and its write paths into the working store were the derivative's tightest, failing setup in three layouts (run ``r2_quarter_power``).
Before the tree is built, each register more than 120 um from its gate that launches a path with less than 80 ps of setup slack on the placement estimates (with the macros still on their clock nets, since those paths end at macro inputs) moves to a copy of its gate, placed at the centre of such registers, on the gate's clock, enable and test enable nets.
The tree balances the copy's clock pin with the other sinks of the root gate above it, and the register's clock then arrives with the rest, 381.9 ps at SS on the tree's estimates, where it arrived at 429 to 437 ps before (run ``r2_wake_closure``).
In the closing layout four gates were copied for nine registers: ``write_second_q`` and eight S3 and S4 registers of the filter's first lane.
The product keeps the rule off (flow setting ``gate_copy_reach``), so that its layout stays release 1.1's.

SRAM clocks
~~~~~~~~~~~

The macros' clocks follow this rule, from release 1.1 on:

* Each macro's clock pin hangs below the root gate of its unit, and so do all its interface registers: the registers that drive its inputs and those that take its read data, through any logic but no other register.
  A gate therefore opens and shuts for both ends of every macro path at the same edge, and its insertion delay is common to both ends.
  Two kinds of interface register are exempt, by name: the BIST select ``u_bist.bist_select_q``, which both ``func`` and ``bist`` hold constant by case analysis, and the core's picture configuration ``picture_config_q``, on the ungated clock and loaded only between pictures (design review R9).
* No lead is fixed.
  Every path into and out of a macro is timed in sign-off, in every mode at SS and FF on extracted wires with 5% OCV, with the macro's own arcs (50 ps setup and 50 ps hold on every input, 218 ps from clock to read data) and the 10% derate on its typical-only view, so the lead of each macro is whatever its paths need, and sign-off judges them.
* ``make check-clocks`` holds the structure above and requires every signal pin of every macro to be timed in ``func``, for setup at SS and for hold at FF.
  It reports, for each macro, the lead at SS and at FF with the read and write setup slack at SS, the input and read hold slack at FF, and the hold-repair cells that feed only the macro's inputs, as figures without a limit.
  It does not judge slack, which is sign-off's.

The flow's tap choice still aims each macro clock pin at a lead of 50 ps at FF (Floorplan, section Clock tree), because a lead saves hold-repair cells on the macro inputs, as the table below shows; that is the build's aim, not a limit.

Timing reason
^^^^^^^^^^^^^

The lead L of a macro is the mean clock arrival at its interface registers less the arrival at its clock pin, so the pin sees its edge L earlier than the registers.
To first order each path class moves with it:

* write paths (address, data, enables into the macro) lose L of setup, since their capture edge comes L earlier;
* read paths (read data into the registers) gain L of setup, since their launch edge comes L earlier;
* input hold gains L, and the read data's hold loses L.

The plan set the lead to 40 to 60 ps at FF for two reasons: it covers the macros' 55 ps of derated input hold with one buffer or none per pin, and it gives the read path, whose 218 ps from clock to data plus the wire to the read multiplexer were estimated at about 656 ps of the 709 ps period at SS, the same time.
On the final netlist the working store's tight side is the write data, not the read: its write data has 0.3 to 14.9 ps of setup at SS and its read data 34.2 to 102.4 ps, at leads of 9.6 to 42.5 ps at FF.
Raising every working-store macro to a lead of 40 ps at FF would take the added lead, times each macro's own ratio of SS to FF lead in the table (1.6 to 2.1), from its write data at SS, which puts ``g_work[0]``, ``[1]``, ``[2]`` and ``[5]`` near -49, -18, -3 and -33 ps: the window and the working store's write setup cannot both hold. That is an estimate from the table; the fourth attempt measured -32.1 ps at SS with the working store at leads of 60 to 83 ps (runs/clock_lead_copies.rst).
The read margin is not thin anywhere: 34.2 ps is the least read setup at SS, and the read data's hold at FF is at least 158.7 ps.
What a late macro clock costs is hold repair on its inputs: the macros whose lead at FF lies below about 5 ps carry 21 to 161 hold-repair cells each that feed nothing but their own inputs, 594 cells and 47.2 um2 in all, which is 4.9% of the block's 12,174 hold-repair cells and 0.04% of its die area.
Hold-repair cells that also drive other registers are not counted.
So the window was not needed for hold or for the read path, and a fixed window would only repeat, less exactly, what sign-off already times on every macro path; the rule therefore fixes the structure and leaves the lead free.

Had the table called for the window, the change that would let it stand is a write register stage beside each working-store macro, so that the write data's long wire lies before a register and not in front of the macro: 256 data, 8 address and 2 enable flops a macro, 1,596 flops for the six, one more cycle between a write and a read of the same word in the store's schedule (or a bypass for it), and a whole new closure after an RTL change past freeze.
It is not made, because no macro path needs it and every path meets setup at SS and hold at FF in sign-off.

Per-macro figures
^^^^^^^^^^^^^^^^^

From ``make check-clocks`` on the signed-off layout (release 1.0's ECO DEF, md5 490f3322d5e62217988a6574a1e0713e), in the flow's timer on its own extraction, with the constraints' derates for slack and none for the lead (runs/macro_clock_rule.rst).
The flow's extraction is not sign-off's: the flow reads the block's worst setup at +0.3 ps on ``g_work[1]``'s write data, where sign-off reads +7.8 ps on its own worst path, so the slack here is for comparing macros, and sign-off's figures are the ones that are signed.
The hold-repair cells are those of the flow (``hold*``) that lie in the fan-in of the macro's inputs and drive nothing but that macro's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 8 8

   * - Macro
     - lead FF
     - lead SS
     - read setup SS
     - address setup SS
     - data setup SS
     - enables setup SS
     - input hold FF
     - read hold FF
     - hold cells (um2)
   * - ``u_bs.g_above_mode[0]``
     - -26.7
     - -31.0
     - 114.6
     - 125.7
     - 126.2
     - 137.2
     - 30.1
     - 238.2
     - 74 (5.86)
   * - ``u_bs.g_above_mode[1]``
     - -27.1
     - -37.0
     - 122.5
     - 111.2
     - 133.1
     - 139.1
     - 26.7
     - 239.5
     - 25 (2.06)
   * - ``u_bs.g_above_mode[2]``
     - -26.9
     - -36.8
     - 114.4
     - 95.5
     - 123.6
     - 137.9
     - 27.5
     - 235.9
     - 22 (1.72)
   * - ``u_bs.g_above_mode[3]``
     - -40.6
     - -56.5
     - 93.8
     - 119.2
     - 121.5
     - 135.2
     - 26.7
     - 257.6
     - 56 (4.49)
   * - ``u_bs.g_mode_map[0]``
     - -5.7
     - -2.2
     - 87.9
     - 93.0
     - 139.2
     - 82.3
     - 27.8
     - 235.4
     - 56 (4.52)
   * - ``u_bs.g_mode_map[1]``
     - 0.8
     - 7.8
     - 106.2
     - 119.5
     - 163.9
     - 152.1
     - 21.1
     - 233.5
     - 28 (2.36)
   * - ``u_bs.g_mode_map[2]``
     - 2.3
     - 10.1
     - 107.2
     - 119.9
     - 159.9
     - 126.2
     - 27.8
     - 227.9
     - 21 (1.82)
   * - ``u_bs.g_mode_map[3]``
     - -10.1
     - -8.6
     - 87.5
     - 98.7
     - 123.9
     - 63.5
     - 48.6
     - 231.9
     - 54 (4.34)
   * - ``u_store.g_above_line[0]``
     - -11.4
     - -4.9
     - 49.2
     - 113.8
     - 64.0
     - 126.0
     - 26.5
     - 224.0
     - 80 (6.02)
   * - ``u_store.g_above_line[1]``
     - 5.4
     - 18.3
     - 65.4
     - 88.4
     - 95.8
     - 134.9
     - 54.4
     - 202.0
     - 4 (0.29)
   * - ``u_store.g_above_line[2]``
     - 4.9
     - 17.3
     - 90.3
     - 69.4
     - 105.0
     - 112.4
     - 58.4
     - 215.2
     - 0 (0.00)
   * - ``u_store.g_above_line[3]``
     - 24.7
     - 46.5
     - 114.4
     - 99.5
     - 122.5
     - 106.3
     - 50.0
     - 186.5
     - 0 (0.00)
   * - ``u_store.g_above_line[4]``
     - 23.9
     - 44.9
     - 144.6
     - 100.9
     - 97.2
     - 146.8
     - 24.7
     - 187.3
     - 0 (0.00)
   * - ``u_store.g_above_line[5]``
     - -2.7
     - 8.6
     - 61.3
     - 100.2
     - 122.8
     - 114.8
     - 26.5
     - 215.3
     - 9 (0.69)
   * - ``u_store.g_above_line[6]``
     - 0.7
     - 12.3
     - 57.1
     - 79.6
     - 69.2
     - 119.8
     - 33.3
     - 216.3
     - 2 (0.17)
   * - ``u_store.g_above_line[7]``
     - -18.1
     - -15.2
     - 60.6
     - 79.7
     - 82.9
     - 99.1
     - 30.6
     - 219.8
     - 161 (12.74)
   * - ``u_store.g_left_column[0]``
     - 4.7
     - 13.4
     - 40.4
     - 81.2
     - 56.4
     - 87.6
     - 32.1
     - 186.2
     - 1 (0.07)
   * - ``u_store.g_left_column[1]``
     - -8.6
     - -5.4
     - 37.3
     - 83.1
     - 49.1
     - 62.9
     - 25.8
     - 208.5
     - 0 (0.00)
   * - ``u_store.g_work[0]``
     - 9.6
     - 20.0
     - 41.9
     - 59.5
     - 14.4
     - 57.7
     - 31.1
     - 215.0
     - 1 (0.07)
   * - ``u_store.g_work[1]``
     - 29.6
     - 50.8
     - 34.2
     - 34.6
     - 0.3
     - 50.3
     - 37.5
     - 212.8
     - 0 (0.00)
   * - ``u_store.g_work[2]``
     - 32.1
     - 53.6
     - 81.3
     - 69.8
     - 10.0
     - 94.9
     - 49.9
     - 188.7
     - 0 (0.00)
   * - ``u_store.g_work[3]``
     - 42.5
     - 67.9
     - 102.4
     - 30.4
     - 12.5
     - 74.3
     - 66.3
     - 174.2
     - 0 (0.00)
   * - ``u_store.g_work[4]``
     - 42.1
     - 67.1
     - 91.0
     - 21.8
     - 14.9
     - 21.6
     - 64.1
     - 158.7
     - 0 (0.00)
   * - ``u_store.g_work[5]``
     - 17.3
     - 32.6
     - 55.9
     - 20.9
     - 9.6
     - 38.6
     - 31.7
     - 202.7
     - 0 (0.00)

The plan's window and the attempts to meet it
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to release 1.0 the rule was a lead of 40 to 60 ps at FF on every macro, which ``make check-clocks`` held and which stayed open in the pending list.
The macros are taken off the tree while it is built and hung back on afterwards, each on a chain of buffers from a tap of its own root gate.

A chain that starts at the root gate cannot give the lead to a far macro, because 150 to 300 um of chain take as long as the registers' own tree below the gate.
The flow therefore copies each root gate with macros below it onto the nets of the ungated tree above it.
A copy stands beside its gate, takes the gate's enable and test enable, and drives a trunk buffer that is offered as a tap.
It sees its clock earlier than the gate, which the enable path must afford, so only nets ahead of the gate by less than the gate's enable slack less 25 ps are used.
A copy that feeds no chain is removed.
The flow builds and times the eight candidates nearest the aim and keeps the best.

The lead alone could not close the working store's read paths.
In the flow of commit 94f22da the read data of ``g_work[0]`` ran about 200 um unbuffered from the pin edge to the read multiplexer, and its wire took 421 ps where the global-route estimate had priced it at about 300 ps.
Its paths at SS then had 12.8 ps into the macro and -31.3 ps out of it, which sum to -18.5 ps, so no lead closes both.
Placement puts a buffer on every macro output net with a load more than 120 um from the pin (runs/clock_read_lead.rst).

.. list-table::
   :header-rows: 1

   * - Figure (extracted, after the ECO)
     - Flow of 94f22da
     - run ``clock_read_lead``
   * - read / write setup at SS, ``g_work[0]`` (ps)
     - -31.3 / +12.8
     - +66.0 / +17.9
   * - read / write setup at SS, ``g_left_column[0]`` (ps)
     - -17.3 / +81.1
     - +65.5 / +62.0
   * - macros with a lead of 40 to 60 ps at FF
     - 3 of 24
     - 17 of 24
   * - clock pins over 60 ps at the typical corner
     - 41 (worst 74.8 ps)
     - 11 (worst 79.9 ps)

In that run the working store led by 49 to 55 ps at FF, and both its write and its read paths met setup at SS (17.9 and 66.0 ps for ``g_work[0]``), so the window of 40 to 60 ps was kept.
Seven macros remain outside it in run ``clock_read_lead``: ``g_above_mode[1]`` and ``[2]`` at 22.9 and 22.3 ps, ``g_above_line[7]`` at 28.7 ps, ``g_mode_map[3]`` and ``g_left_column[0]`` at 38.3 and 39.4 ps, and ``g_above_mode[3]`` and ``[0]`` at 63.0 and 73.1 ps.
``g_above_line[7]`` lies 300 um of chain from its tap, and even the copy on the tree's first net, next to the clock port, leaves it at 28.7 ps.
For the others the taps lie too far apart, and letting a chain take up to three extra buffers brought the four above-mode macros inside in a later run (runs/clock_slew.rst).
Every path into and out of these macros meets setup at SS and hold at FF in run ``clock_read_lead``.

On the final netlist both gate copies are refused: the ``u_bs`` copy would need 33.8 ps of enable slack where the clock tree step reads 10.6 ps after the margin, and the ``u_store`` copy 42.3 ps where it reads 37.7 ps.
The closing layout therefore meets the lead on 2 of 24 macros, and the other 22 lie from -40.6 to +32.1 ps (runs/signoff_closing.rst).
The root gates' enables start at registers at the end of the gated tree, about 220 ps after the gates' own clock pins at SS, and that is what leaves a copy so little slack.
Reading the budget after a first setup repair takes the ``u_bs`` copy, and a margin of 10 ps also takes the ``u_store`` copy, but neither brings more than 5 of 24 macros inside the window, and the second puts ``g_work[1]`` at a lead of 60.5 ps, whose write path then misses setup at SS by 8.56 ps (runs/clock_lead_copies.rst).
A copy at the end of each chain instead, fed from the ungated tree just ahead of the pin buffer, has a later clock than its gate and so no enable limit; it brings 12 of 24 macros inside the window, but leaves the north-east corner's ``g_above_line[7]`` at 6.1 ps, about 560 um from the clock port, and puts the working store at 60 to 83 ps, where its write paths miss setup at SS by up to 32.13 ps (runs/clock_lead_copies.rst).
On the final netlist the write data into the working store takes the time that this plan gave to the read path: in the closing layout ``g_work[1]`` has +0.26 ps of write setup and +34.21 ps of read setup at SS, at a lead of 29.6 ps.
The lead on every macro therefore needs a shorter write data path into the working store as well as faster chains to the far corner, which is a change after RTL freeze and was not made; release 1.0 went out with the lead open in the pending list, and release 1.1 replaces the window by the rule at the head of this section.

Resets
------

Both reset ports are active low and asynchronous to the clocks.
Each port goes straight into a ``dbf_sync`` (two flops without reset) on its own ungated clock, so assertion and release are both synchronized.
The synchronizer's output is the domain's registered reset (``core_reset``, ``reg_reset``), and it drives:

* the ``rst`` input of every unit of the domain, which resets synchronously,
* every root gate enable of the domain, which it forces open (design review R7),
* the AND gates on the handshake outputs of the domain (design review R8 and S2).

The core reset has one synchronizer, ``u_core_reset_sync``, and its output feeds four flops on the same clock edge (``core_reset_n_q``, a replicated third stage).
The first copy gives ``core_reset``, and each of the others drives the AND gate of one core handshake output (``smp_in_ready``, ``mode_in_ready`` and ``smp_out_valid``), so that it can be placed at its port.
Because all four copies load the same synchronized level at the same edge, they assert and release in the same cycle, whatever cycle the first stage resolves in (design review S4).
The synchronizer's first stage feeds one flop only.

The handshake outputs fall at the same clock edge at which the domain's logic starts to see its reset, and they change only on their own clock.
While a domain is in reset its ports accept nothing: ``smp_in_ready``, ``mode_in_ready`` and ``smp_out_valid`` are low in a core reset, and ``csr_ack`` is low in a register reset.

The clocks must run while a reset is asserted, because no flop of the block has an asynchronous reset.
At power-up the handshake outputs are undefined until the reset has passed the synchronizer, which takes up to four edges of the core clock and three of the register clock.
In test mode (``test_mode`` high) each registered reset is taken from its port through a multiplexer after the synchronizer, so the tester controls the reset directly in shift and capture.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must cover the synchronizer, the gate enable and two edges at every flop that it clears.

* The synchronizer output follows the port after at most three edges of its clock, one of them lost when the first flop resolves late, and the core reset copies follow one edge later.
* The gate enable is latched in the low phase after that edge, so the next edge is the first that the units see in reset.
* Every unit must be fully reset after two consecutive edges with ``rst`` high.

A core reset also has to be seen by the register side, which reads it as ``STATUS`` bit 3 and through which the crossings learn that the core side has restarted.
The flag ``core_in_reset_q`` follows the port within five core cycles at both ends, and a two-flop synchronizer on ``clk_reg`` is certain to capture a level only if it is high across two ``clk_reg`` edges.
That asks for about two ``clk_reg`` periods plus five core cycles, and we round it up to three ``clk_reg`` periods.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own clock
     - Other clock
     - At the nominal clocks
   * - ``rst_core_n``
     - at least 7 ``clk_core`` cycles
     - at least 3 ``clk_reg`` cycles
     - 15 ns, which is 22 ``clk_core`` cycles and 3 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - at least 6 ``clk_reg`` cycles
     - none
     - 30 ns, which is 43 ``clk_core`` cycles and 6 ``clk_reg`` cycles

Both conditions of a row must hold, so with the nominal clocks the ``clk_reg`` figure sets the core reset.
The register reset clears nothing in ``clk_core``, because the core side of every crossing recovers on its own.
The two resets may overlap in any way, and each must then meet its own row.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the pipelines and drops the picture in flight.
After it each input discards words until its next picture-start mark, as the boundary-strength and store notes describe.
The core's latched configuration returns to the register defaults, and the core requests the configuration again at the next picture start.
The register values survive.
A BIST run in progress stops, and the register side then reports ``BIST_STATUS`` done with pass low.
An order error that the core had not yet passed to the register side is lost.

A register reset alone restores the register defaults, including ``CONTROL`` enable at 0.
The core keeps the configuration that it latched at picture start and finishes the picture in flight.
At the next picture start it waits until software sets ``CONTROL`` enable again.
A BIST run in progress goes on, and its result appears in ``BIST_STATUS`` and ``BIST_FAIL`` when it ends.
An order error that the core raises during the reset is reported once the reset has ended.

Crossings
---------

Every crossing is either a two-flop synchronizer (``dbf_sync``) on a single register output, or a held word that is captured only while a synchronized handshake signal says it is stable.
The core-side synchronizers are in ``u_core_sync`` and the register-side ones in ``u_reg_sync``, both in the top and on the ungated clocks, so that a synchronized request can open a shut gate.
Revision eco1 adds one synchronizer in each direction, also in the top on the ungated clocks (the last two rows).

.. list-table::
   :header-rows: 1

   * - Signal (source register)
     - Direction
     - Scheme
   * - ``rst_core_n``, ``rst_reg_n`` (ports)
     - into each domain
     - synchronizer ``u_core_reset_sync``, ``u_reg_reset_sync``
   * - ``config_request_q``
     - core to register
     - synchronizer, four-phase request
   * - ``u_csr.config_ack``
     - register to core
     - synchronizer, four-phase acknowledge
   * - ``u_csr.config_shadow`` (59 bits)
     - register to core
     - held word, loaded into ``picture_config_q`` when the synchronized acknowledge is high
   * - ``u_csr.bist_start_q``
     - register to core
     - synchronizer, four-phase request
   * - ``u_bist.busy``
     - core to register
     - synchronizer, four-phase acknowledge
   * - ``u_bist.complete``, ``u_bist.fail`` (25 bits)
     - core to register
     - held word, captured when the synchronized busy falls
   * - ``order_request_q`` (2 bits)
     - core to register
     - synchronizer, four-phase request per event
   * - ``u_csr.sample_order_ack``, ``u_csr.record_order_ack``
     - register to core
     - synchronizer, four-phase acknowledge
   * - ``core_busy_q``, ``core_in_reset_q``
     - core to register
     - synchronizer, live status level
   * - ``picture_request_q`` (revision eco1)
     - core to register
     - synchronizer ``u_picture_request_sync``, four-phase request per finished picture
   * - ``picture_ack_q`` (revision eco1)
     - register to core
     - synchronizer ``u_picture_ack_sync``, four-phase acknowledge

Configuration
~~~~~~~~~~~~~

The store raises its configuration request at a picture start, once the previous picture's last output word has left.
The top then raises ``config_request_q``, but only while the synchronized acknowledge is low, so a handshake that a reset interrupted is always completed first.
The register unit sees the request, copies the registers into ``config_shadow`` and raises ``config_ack``, but only while ``CONTROL`` enable is 1.
When the core sees the acknowledge it loads ``picture_config_q`` from the shadow, drops the request and pulses ``cfg_loaded`` to the store.
The register unit drops the acknowledge when it sees the request low.

The shadow loads only in a cycle in which the acknowledge is low, and it has no reset.
It is therefore stable from the rising acknowledge until the core has seen the acknowledge fall, and a register reset cannot change it under an acknowledge that the core still sees high.
Register writes during the handshake change the registers but not the shadow, and they reach the core at the next picture.
The handshake takes about three ``clk_reg`` cycles and three ``clk_core`` cycles, which is under 25 core cycles a picture.

BIST start and result
~~~~~~~~~~~~~~~~~~~~~

``BIST_CONTROL`` start is the request, and ``u_bist.busy`` is the acknowledge.
The register unit clears start when it sees busy, and ``u_bist`` drops busy only after the test has ended and start is low.
``u_bist`` sets ``complete`` and ``fail`` before it drops busy and keeps them until the next start, through a core reset too.
A core reset during a test drops busy with ``complete`` still low.
The register unit captures them at the falling edge of the synchronized busy into ``BIST_STATUS`` and ``BIST_FAIL``, and keeps start low until that capture, so the word cannot change while it is read.

A register reset does not stop a test.
A test that the register unit sees running during its reset, or in the three ``clk_reg`` cycles after it, is carried across the reset in ``bist_busy_seen_q``, and its result is captured once the reset and those three cycles have passed.
The three cycles come from the register reset delayed in ``reg_reset_tail_q``, on the ungated clock.
They cover the synchronizers: a core reset that starts before the register reset ends reaches ``STATUS`` bit 3 at most about two ``clk_reg`` cycles after the register unit leaves reset.
A core reset that the register unit sees in that span drops the carried test, and ``BIST_STATUS`` stays at 0, because a test that overlapping resets stop cannot be told from a random start state after the power-on resets.
A core reset that starts up to about two ``clk_reg`` cycles after the register reset ends may therefore also count as overlapping.
A register reset that reaches the register unit only after the capture clears the result, as it clears every register.
A core reset that ``u_bist`` sees only after the test's last cycle, three or four ``clk_core`` cycles after ``rst_core_n`` falls, keeps the result of the test.

Status
~~~~~~

``STATUS`` bits 0 (core busy) and 3 (core in reset) are live levels read through synchronizers, so they lag the core by two or three ``clk_reg`` cycles.
Bits 1 and 2 are sticky order errors.
The core holds each error event in a pending flag and passes it as a four-phase request, which sets the register bit.
Events that occur while a request is outstanding merge into one.
A new event takes priority over a write of 1 to clear in the same cycle.

Pictures done
~~~~~~~~~~~~~

The metal revision eco1 counts finished pictures in ``STATUS.pictures_done`` (Interface, section Pictures done).
It is wired from spare cells, so its registers sit in the top on the ungated clocks, where the spare flops of each domain stand, and no gate enable changes.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Flops
     - Function
   * - ``picture_last_q``, ``picture_last_seen_q``
     - ``clk_core``
     - ``core_reset``
     - 2
     - the output's last word, registered twice
   * - ``picture_pending_q``
     - ``clk_core``
     - ``core_reset``
     - 1
     - a picture that ended while the request was busy
   * - ``picture_request_q``
     - ``clk_core``
     - ``core_reset``
     - 1
     - four-phase request, one per picture
   * - ``u_picture_ack_sync``
     - ``clk_core``
     - none
     - 2
     - synchronizer of the acknowledge
   * - ``u_picture_request_sync``
     - ``clk_reg``
     - none
     - 2
     - synchronizer of the request
   * - ``picture_ack_q``
     - ``clk_reg``
     - none, it follows the synchronized request
     - 1
     - four-phase acknowledge
   * - ``pictures_done_q``
     - ``clk_reg``
     - ``reg_reset``
     - 4
     - the count, read by ``u_csr`` as ``STATUS`` bits 7 to 4

A picture ends at a ``clk_core`` edge at which the output handshake takes a word with picture end.
The output register holds a word until SAO takes it, and the word after a picture's last word is never another last word, so the end is seen as the last word leaving the output.
``picture_last_q`` registers ``smp_out_valid`` and tag bit 30 at every edge, and ``picture_last_seen_q`` registers ``picture_last_q``, so the edge after the one that took the word finds ``picture_last_seen_q`` high and ``picture_last_q`` low.
Neither ``smp_out_ready`` nor the output register reaches the crossing registers within one cycle through spare gates, so only these two registers and the logic between them stand by the crossing.
At that edge, if the request and the synchronized acknowledge are both low, ``picture_request_q`` rises, and otherwise ``picture_pending_q`` is set.
The next rise of the request takes the pending picture.
The request falls once the synchronized acknowledge is high, and it rises again only after the acknowledge has been seen low, as for the order events.
Unlike those, pictures that end during a handshake are counted and never merged.
On the register side the count steps at an edge at which the synchronized request is high and ``picture_ack_q`` is still low, and ``picture_ack_q`` takes the synchronized request at every edge.

Latency
^^^^^^^

The request rises two ``clk_core`` cycles after the last word is taken.
The first ``clk_reg`` edge after the request rises captures it in the synchronizer's first stage, or the second edge does when the first came too close to it.
The output stage follows one edge later and the count steps one edge after that.
A fourth ``clk_reg`` edge after the word is needed only when the first came before the request rose or too close to it, so the count changes at the third or fourth ``clk_reg`` edge after the ``clk_core`` edge that took the last word.
That is within three ``clk_reg`` periods and two ``clk_core`` cycles (16.4 ns), and a setup time.
This holds when no earlier picture is still crossing.

Pending bound
^^^^^^^^^^^^^

A picture has to wait only if it ends before the handshake of the picture before it has completed its round trip, from one rise of the request to the earliest next rise.
Each leg is a capture in a synchronizer that may miss the first edge, one more synchronizer edge and the register that answers, so each is at most three periods of the receiving clock.

.. list-table::
   :header-rows: 1

   * - Leg
     - Worst case
     - At the nominal clocks
   * - request rises to acknowledge rises
     - 3 ``clk_reg`` periods
     - 15.0 ns
   * - acknowledge rises to request falls
     - 3 ``clk_core`` cycles
     - 2.13 ns
   * - request falls to acknowledge falls
     - 3 ``clk_reg`` periods
     - 15.0 ns
   * - acknowledge falls to the next rise of the request
     - 3 ``clk_core`` cycles
     - 2.13 ns
   * - round trip
     - 6 ``clk_reg`` periods and 6 ``clk_core`` cycles
     - 34.3 ns, which is 48.3 ``clk_core`` cycles or 6.9 ``clk_reg`` cycles

The interface sets no smallest picture beyond sizes in multiples of 8 luma samples, so we measured the shortest interval between the last words of two pictures.
A directed simulation of the RTL at R = 4 with the nominal clocks sends 40 pictures back to back, with both inputs at full rate and ``smp_out_ready`` held high (``make DBF_CONFIG=dbf_eco1 shortest-picture``, which runs the cases below).
It gives the same figures on the base RTL and on the revision's.

.. list-table::
   :header-rows: 1

   * - Pictures
     - Interval between last words (``clk_core`` cycles)
   * - 8x8, 4:2:0, either CTU size
     - 155 to 162
   * - 8x8, 4:4:4, either CTU size
     - 161 to 162
   * - 16x8 and 8x16, 4:2:0 and 4:4:4, 64x64 CTUs
     - 161 to 184
   * - 8x8, 4:2:0, at R = 2 (``DBF_DEFINES=DBF_ROWS=2``)
     - 274 to 275

Every picture start waits for the configuration handshake through the register side, which lines the picture up with a ``clk_reg`` edge.
The intervals therefore fall near whole numbers of ``clk_reg`` periods, 155 cycles near 22 periods and 162 cycles near 23, and the interval of one kind of picture varies by up to one period.
The shortest picture ends at least 155 ``clk_core`` cycles (109.9 ns) after the one before.

That is 3.2 times the round trip, so at the nominal clocks the handshake is always free when a picture ends, and no picture ever waits in the pending flag.
A picture could wait only if the round trip grew past 155 cycles, for example with ``clk_reg`` below about 57 MHz.
As a margin the pending flag holds one picture, and a picture would be lost only if three ended within one round trip, which needs a round trip over 310 cycles (``clk_reg`` below about 28 MHz).

Register reset
^^^^^^^^^^^^^^

A register reset clears ``pictures_done_q``.
``picture_ack_q`` has no reset and follows the synchronized request during the reset too, so a request that crosses then is acknowledged without a step, and the core never waits on the register side.
Take G as the ``clk_reg`` edge at which ``rst_reg_n`` is first sampled high.
The second edge after G is the first that sees ``reg_reset`` low, and the count steps two edges after the request is captured, so every request captured at G or later is counted.
The count after the reset therefore holds every picture whose last word is taken after G, none whose last word is taken two ``clk_reg`` cycles or more before G, and may or may not hold a picture taken between.

Core reset
^^^^^^^^^^

A core reset clears ``picture_last_q``, ``picture_last_seen_q``, ``picture_pending_q`` and ``picture_request_q``.
If the register side had already answered, its acknowledge falls as usual and the core raises no new request until it has seen it fall, so no picture is counted twice.
A picture whose last word has not been taken when ``smp_out_valid`` falls is never counted.

A picture whose last word was taken just before the reset may or may not be counted.
We count d in ``clk_core`` cycles from the edge that took the last word to the edge at which ``rst_core_n`` is first sampled low, negative when that edge comes first.
The reset synchronizer and its third stage take two edges (section Resets), so ``smp_out_valid`` falls at the second edge after the sampling edge, which can still take a word, and the request and the two output copies are cleared at the third.
The last word can therefore be taken as late as d = -2.
The request rises two edges after the word, so it is high for d + 1 cycles, and not at all for d of -1 or less.
The register side is certain to capture the request only if it spans a whole ``clk_reg`` period, (d + 1) x 0.709 ns > 5.0 ns, which first holds at d = 7 (5.67 ns).

.. list-table::
   :header-rows: 1

   * - d (``clk_core`` cycles)
     - Picture counted
   * - last word not taken
     - never
   * - -2 to 6
     - once or not at all
   * - 7 or more
     - exactly once

A first sample that resolves late moves the reset one edge later, which only lengthens the request.
The window assumes that the picture's end found the handshake free, as the pending bound ensures at the nominal clocks.

Register port timing
--------------------

The port's inputs are registered in ``u_csr`` before they are decoded.
``csr_ack`` rises at the second ``clk_reg`` edge after ``csr_req`` rises.
It falls at the second edge after ``csr_req`` falls.
