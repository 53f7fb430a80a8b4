Clock tree: root-gate copies for the SRAM lead (third and fourth attempts)
===========================================================================

The closing layout meets the SRAM clock lead of 40 to 60 ps at FF on 2 of 24 macros (``make check-clocks``, runs/signoff_closing.rst).
The runs here are the third and fourth attempts on that miss, after runs/clock_read_lead.rst and runs/clock_slew.rst.
All start from the placement database of the flow at commit bf6a782, whose layout is that of the closing run (the same DEF, byte for byte, through the ECO), and run the clock tree, routing and ECO stages at four threads in work trees of their own.
None was taken into the flow.

Cause read in the closing layout
--------------------------------

The clock tree step prints, for each root gate with macros below it, the nets of the ungated tree above the gate and the enable slack that a copy of the gate on that net could spend:

.. code-block:: text

   SRAM CLOCK u_bs_clock_gate.u_cell: net clknet_2_0__f_clk_core 33.8 ps ahead, enable budget 10.6 ps
   SRAM CLOCK u_store_clock_gate.u_cell: net clknet_1_0__f_clk_core 42.3 ps ahead, enable budget 37.7 ps

Both copies were refused, so every macro chain starts at a trunk buffer beside its root gate.
The registers below a root gate reach their clock pins through four tree levels (171 ps at SS from the gate's output to ``u_store.u_move.state[1]``), and a chain of three to six buffers over 60 to 290 um to a macro takes about as long, so the far macros lag their registers (the leads of the 22 macros outside the window run from -40.6 to +32.1 ps).
The enable budget is short because the root gates' enables start at registers at the end of the gated tree: the worst path into ``u_store_clock_gate.u_cell/ENA`` starts at ``u_store.u_move.state[1]``, whose clock arrives at 348 ps at SS, against about 130 ps at the gate's own clock pin (a timing session of our own on the routed closing layout, SS, ``func``).
The budget was also read on the placement estimates before any setup repair: the same enable path has +107 ps at ``u_bs_clock_gate.u_cell`` on the routed layout, against the 35.6 ps that the clock tree step read.

Runs
----

``lead_repair_first``
   The clock tree step repairs setup in ``func`` once before it attaches the macros, so that the enable budget is read on a repaired netlist; the margin stays at 25 ps.
   The ``u_bs`` copy is taken (budget 45.4 ps for 33.8 ps ahead); the ``u_store`` copy is refused (37.0 ps for 42.2 ps).

``lead_margin_10``
   As ``lead_repair_first``, with the margin kept from the enable slack lowered from 25 to 10 ps, so that the ``u_store`` copy is taken too (budget 52.0 ps for 42.2 ps).

Figures are from ``make timing`` and ``make check-clocks`` on each run's ECO database (extracted, FF for the lead).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing layout (bf6a782)
     - ``lead_repair_first``
     - ``lead_margin_10``
   * - macros with a lead of 40 to 60 ps at FF
     - 2 of 24
     - 2 of 24
     - 5 of 24
   * - lead range at FF, all 24 macros (ps)
     - -40.6 to +42.5
     - -17.6 to +45.9
     - -16.4 to +61.9
   * - ``u_bs`` macros, lead range (ps)
     - -40.6 to +2.3
     - -15.0 to +28.4
     - -16.4 to +26.4
   * - setup WNS at SS, ``func`` (ps)
     - +0.26
     - +5.33
     - -8.56
   * - hold WNS at FF (ps)
     - +9.0
     - +9.3
     - +8.9

In ``lead_margin_10`` the worst setup path is the write data into ``u_store.g_work[1]`` (``wd_in[94]``, -8.56 ps), whose clock pin leads its registers by 60.5 ps: the working store's write paths cannot afford a lead above the window, so the window's upper bound stands.

Fourth attempt: a gate copy at the end of each chain
----------------------------------------------------

``lead_late_copies`` turns the copy around: the chain starts on a net of the ungated tree (the root gate's own clock net or one above it) and ends in a copy of the root gate just ahead of the pin buffer, with the gate's enable and test enable.
The copy's clock then arrives later than the gate's, so its enable has more time than the gate's own, and any net of the ungated tree can serve as a tap.
Each macro tries the eight taps whose predicted arrival lies nearest the aim, as before, with these chains among them; every macro took one.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, after the ECO)
     - Closing layout (bf6a782)
     - ``lead_late_copies``
   * - macros with a lead of 40 to 60 ps at FF
     - 2 of 24
     - 12 of 24
   * - lead range at FF, all 24 macros (ps)
     - -40.6 to +42.5
     - +6.1 to +83.2
   * - setup WNS / TNS at SS, ``func`` (ps)
     - +0.26 / 0
     - -32.13 / -780.56
   * - hold WNS at FF (ps)
     - +9.0
     - +8.9

The slowest macro, ``g_above_line[7]`` in the north-east corner, lies about 560 um (Manhattan) from the clock port, and chains of eight buffers still leave it at 6.1 ps.
The working store's write data decides the rest.
Worst setup at SS into and out of some store macros, from a timing session of our own on each ECO database:

.. list-table::
   :header-rows: 1

   * - Macro
     - Closing: lead at FF / write / read (ps)
     - ``lead_late_copies``: lead at FF / write / read (ps)
   * - ``g_work[0]``
     - 9.6 / +14.44 / +41.91
     - 60.0 / -29.93 / +33.27
   * - ``g_work[1]``
     - 29.6 / +0.26 / +34.21
     - 78.6 / -32.13 / +71.52
   * - ``g_work[5]``
     - 17.3 / +9.65 / +55.89
     - 83.2 / -27.99 / +66.10
   * - ``g_left_column[0]``
     - 4.7 / +56.38 / +40.41
     - 58.7 / -4.67 / +65.10
   * - ``g_above_line[7]``
     - -18.1 / +82.93 / +60.63
     - 6.1 / +60.88 / +71.43

On the final netlist the write data into the working store, from ``u_store.u_move`` through buffer chains to six macros, takes the time that the plan gave to the read path: ``g_work[1]`` has +0.26 ps of write setup at a lead of 29.6 ps and +34.21 ps of read setup.
The leads that the chains give after routing also lie about 20 ps above the clock tree step's estimate for the working store (55 to 63 ps estimated, 76 to 83 ps extracted).
So the working store cannot take a lead of 40 to 60 ps without a shorter write data path, whatever the clock tree does.

Conclusion
----------

A copy one tree level above a root gate gains 25 to 35 ps, which is not enough for the macros 150 to 290 um from the gate, and a copy two levels up (72 to 84 ps ahead) needs an enable budget that neither gate has.
A copy at the end of the chain removes the enable limit and brings half the macros inside the window, but the far north-east macros stay below it, and the working store's write paths miss setup by up to 32.13 ps at SS once their macros lead by more than about 30 ps at FF.
Meeting the lead on every macro therefore needs both a shorter write data path into the working store and faster chains to the far corner, and so a change of the store's write data placement or RTL after freeze.
That was not made: the flow keeps the closing run's clock tree step, and the lead stays in ``signoff/pending`` as ``check-clocks`` with the closing run's figure.
The paths show that the window of 40 to 60 ps no longer suits the working store on the final netlist; the specification's figure was left as it is, because no other window was built and signed off.
