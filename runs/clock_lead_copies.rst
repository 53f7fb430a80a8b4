Clock tree: root-gate copies judged after a setup repair (third attempt on the SRAM lead)
=======================================================================================

The closing layout meets the SRAM clock lead of 40 to 60 ps at FF on 2 of 24 macros (``make check-clocks``, runs/signoff_closing.rst).
The two runs here are the third attempt on that miss, after runs/clock_read_lead.rst and runs/clock_slew.rst.
Both start from the placement database of the flow at commit bf6a782, whose layout is that of the closing run (the same DEF, byte for byte, through the ECO), and run the clock tree, routing and ECO stages at four threads in work trees of their own.
Neither was taken into the flow.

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

Conclusion
----------

A copy one tree level above a root gate gains 25 to 35 ps, which is not enough for the macros 150 to 290 um from the gate, and a copy two levels up (72 to 84 ps ahead) needs an enable budget that neither gate has.
Meeting the lead on every macro needs the root gates' enables to start from registers on the ungated tree (the wake controller of doc/clocks_resets.rst), which is an RTL change to the wake logic after freeze, with its own cycle-level consequences for when a unit wakes.
That change was not made, the flow keeps the closing run's clock tree step, and the lead stays in ``signoff/pending`` as ``check-clocks`` with the closing run's figure.
