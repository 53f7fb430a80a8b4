Closure: extracted figures, SRAM clock lead and repair in every mode
====================================================================

Run ``signoff_first`` left setup open at SS in ``func`` (-53 ps) and ``bist`` (-371 ps), hold at FF in every mode (down to -24.6 ps), slew at SS on 52 pins and clock-pin slew at the typical corner on 104 pins.
The SRAM clock pins also lagged their interface registers by 1.5 to 47 ps at FF, where the architecture asks for a lead of 40 to 60 ps, and the flow's own figure after routing (-95.9 ps) matched none of sign-off's.

Extracted figures
-----------------

``extract_parasitics`` in the router hands its result to the timer only through a SPEF file (or with an option of its own), so the ECO stage never timed extracted wires.
Its "extracted" hold of -38.4 ps was timed with no wire load at all, and its last setup figure of -95.9 ps on the placement estimates of the hold repair.
Extracted again with the via resistances of ``setRC.tcl``, as sign-off extracts, and read back as SPEF, the same database gave:

.. code-block:: text

   two corners in one session    worst slack max -67.96   tns max -499.52
   SS alone                      worst slack max -50.86   tns max -433.01
   sign-off setup/func/SS        -0.053102 ns, smp_in_valid to u_store_clock_gate.u_cell/ENA

The 17 ps between the two readings of the flow lie in the port budgets.
With both corners loaded, the register chosen as the mean clock arrival is a compromise between them and arrives 17 ps later at SS.
The stages now extract, write a SPEF file and read it, and ``make timing`` times each mode and corner in a session of its own.

The FF corner was not read twice.
Its two SIMPLE RVT files have the same content, and the flow took only the first by date, which is the file that sign-off reads.
The libraries are now named by date, as sign-off names them.

Slew on constant nets
---------------------

All 52 pins over the slew limit lay on two nets that the flow's timer held constant.
The BIST select is one flop whose output reaches every SRAM wrapper, and every mode but ``shift`` holds it by case analysis.
An INVx1 drove 33 fF of it across 55 um (538 ps at SS), and ``test_mode`` reached the inferred gates' test enables through a BUFx4 (341 ps).
``repair_design`` leaves such nets alone, and sign-off judges them in every mode.
The flow now lifts the case analysis on ``scan_en``, ``test_mode`` and the select for each design-rule repair.

SRAM clock pins
---------------

The macros are taken off the tree while it is built and fed afterwards from their root gate's tree through chains of buffers.
For each macro the flow builds and times up to eight taps and keeps the one whose lead comes nearest 50 ps at FF.
A chain stage of 50 to 60 um takes 15 to 17 ps at FF, so the lead falls with the distance from the root gate.
On the second RTL (placement estimates):

* the working store's middle pairs, 41 to 52 um of chain from their taps, lead by 31 to 48 ps;
* the north band's pins, at the die edge 125 to 220 um from their taps, reach -27 to +18 ps.

The project's clock check, run at FF on the routed and extracted first RTL, measured leads of -20 to +58 ps, with 4 of the 24 macros inside 40 to 60 ps (all in the working store), against lags of 1.5 to 47 ps before.
The lead tables of every run, the timing summaries and the sign-off lines quoted here are in ``tools/logs/closure_modes.txt``.

Two earlier settings were dropped after one run each.
Taps on the tree nets with one buffer beside each pin gave leads of -31 to +39 ps, and the long branch wires loaded the upper tree.
Chains tapped straight off the root gate loaded the ICGx3 with 60 fF, which put 250 ps of slew on its output.

Sign-off's timer read each chain net with its pin load alone (1.84 fF, where its own SPEF holds 9.3 fF), so it put the clock pin of ``g_above_line[3]`` 39 ps earlier than the flow did.
Each chain net carried the name of its own buffer, which is the likely cause, and the nets now have names of their own.

Repair in every mode
--------------------

The clock-tree and routing stages now repair setup and hold in ``func`` and ``bist`` and hold in ``shift``, and finish with a pass in ``func``.
The ECO stage repairs the design rules and hold in all three modes on extracted wires.
On the placement of ``route_first`` (first full RTL) the flow routed clean, and ``signoff run --only slack,electrical,clocks`` gave:

.. list-table::
   :header-rows: 1

   * - Item
     - ``route_first``
     - this flow
   * - setup/func/SS
     - -53.1 ps, 15 ends
     - -44.6 ps, 54 ends (``g_above_line[3]`` address, a write path that the lead costs)
   * - setup/bist/SS
     - -370.9 ps, 2,139 ends
     - -33.1 ps, 3 ends (``smp_in_valid`` into the store's root gate)
   * - hold at FF, every mode
     - -24.6 ps
     - met
   * - electrical
     - 52 pins over at SS
     - passed, 19 of 19
   * - flow's setup/func/SS
     - -95.9 ps
     - -32.9 ps (``make timing``)

Sign-off's worst ``func`` path is the one it read with the macro clock 39 ps early.
The flow, which reads the chain's wires, has that path at -4.7 ps, and the worst path in both is then ``smp_in_valid`` at -32.9 ps (flow) and -33.1 ps (sign-off, ``bist``).
The same early reading made sign-off's hold at the macro inputs optimistic by up to that much, while the flow read hold met at FF in every mode (+7.5 ps).
The name fix has not been through sign-off yet, and that run predates the gate sizing and the BUFx24 at the macro pins.

Sign-off's clocks check on the same layout passed 15 of 24 items.
Clock-pin slew at the typical corner fell from 104 pins to 79 (worst 72.9 ps against 60), but the port-register skew, which had passed, now failed at every corner on up to 4 of 929 port registers, by 2 to 8 ps over the 35.45 ps allowed (``mode_in_ready`` 37.4 ps early at SS, ``u_move.write_data[92]`` 43.0 ps late at FF).
Setup repair also moves the clock tree where it misses by under 4% of the period, which is the likely cause, and the tree's skew bound for it is still to be set.

Second RTL
----------

The RTL with the register copies (22,295 flops against 20,428) met setup and hold after the clock tree on placement estimates (+10.3 ps and +9.5 ps), but did not route clean.
The global router put 16% of the die over what detailed routing can fill, up to 148% near (238, 89) um, and the detailed router stopped after 25 rounds with 160 markers because the count no longer fell. 131 of them lie in one 20 um tile:

.. code-block:: text

   tile x 240-260, y 80-100 um: 131 markers
   cells in x 225-255, y 78-100: 1,301 (logic 662, rebuffer 378, remap 89, load_slew 80, flops 63, hold 23)

That tile is the top of the channel between the working store's second and third pairs, where the pins of ``g_work[3]`` and ``g_work[4]`` leave the band, and 547 of its 1,301 cells are repair buffers and rebuilt gates.
Delay cells for hold (HB1 to HB4) were tried in one run to cut the 18,400 hold buffers of the clock-tree and routing stages.
They cut the clock-tree stage's from 11,400 to 7,500, but the detailed router still had 974 markers at the round where the first run had 180, so the run was ended there and the cells dropped.
The ECO stage's router brought the markers down to 50 and then stopped for the same reason.

.. list-table::
   :header-rows: 1

   * - Second RTL
     - Setup WNS / TNS (ps, SS, func)
     - Setup WNS (ps, SS, bist)
     - Hold WNS (ps, FF, every mode)
     - Router markers
     - Cell and macro area (um2)
   * - routed
     - -40.1 / -425.4
     - -40.1
     - +4.9
     - 160
     - 72,929
   * - after the ECO
     - -40.2 / -428.5
     - -40.2
     - +9.3
     - 50
     - 73,040

The worst setup path is a ``g_work[0]`` read into ``u_move.write_data``, and no slew or load limit was broken with the constants lifted.
83 clock pins were over 60 ps at the typical corner after the ECO, the worst at 137 ps behind a leaf buffer of the tree (after routing, 12 of 76 such pins were macro pins at 66 to 83 ps).
The flow took about 37 minutes on four threads, 22 of them in routing and 7.5 in the ECO, over the 25 minutes that CI allows.

Not checked
-----------

* The second RTL was not taken through sign-off, since its layout is not routed clean.
* The flow's figures are the router's timer on its own extraction. Sign-off's ir check was not run on either new layout, and its clocks check only on the first RTL.
* The project's clock check was run only at FF in ``func`` and only on the first RTL. The leads of the second RTL are the flow's own measure on placement estimates.
