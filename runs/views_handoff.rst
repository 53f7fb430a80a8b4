Hand-off views from the closure base database
=============================================

We built the hand-off views with ``make views`` (two threads) from the ECO database of the closure base run (runs/closure_base.rst, RTL and flow of d17189e), read in place.
The views took about 65 s in all: the abstract and both netlists 2 s, each mode's constraints 5 s, and each corner's timing model 15 to 17 s.
``make check-model`` then compared the SS and FF models with the routed block in 10 s.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``dbf.gds``
     - the final GDS of the flow, linked
   * - ``dbf.lef``
     - 413.424 x 261.36 um with its origin at the die's, 751 signal pins (369 on M4, 261 on M6, 68 on M5, 53 on M7), VDD and VSS on their 33 M9 and 20 or 21 M8 straps, and obstructions over the whole die on M1 to M7
   * - ``dbf_SS.lib``, ``dbf_TT.lib``, ``dbf_FF.lib``
     - one cell ``dbf`` per corner, 403 setup, 401 hold and 674 clock-to-output arcs, pin capacitances, and the clock pins' insertion delay, minimum period and pulse width
   * - ``dbf.v``, ``dbf_physical.v``
     - the final netlist without and with taps, fillers and decaps, the second with supply connections
   * - ``dbf_SS.spef``, ``dbf_TT.spef``, ``dbf_FF.spef``
     - the ECO stage's extraction, one file for every corner, since the kit has one set of rules
   * - ``dbf_func.sdc``, ``dbf_shift.sdc``, ``dbf_bist.sdc``
     - each mode's constraints written flat, with the port budgets resolved against this layout's mean clock arrival, and without the 411 driving-cell lines

The clock pins' insertion delay in the models, rising edge at zero input slew:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min / max (ps)
     - ``clk_reg`` min / max (ps)
     - ``clk_core`` minimum period (ps)
   * - SS
     - 234.6 / 456.1
     - 97.8 / 106.1
     - 740.3
   * - TT
     - 189.4 / 351.9
     - 79.1 / 86.0
     - 696.2
   * - FF
     - 165.4 / 298.6
     - 69.1 / 75.6
     - 683.9

The SS minimum period of 740 ps is the open setup miss of the closure base run (-31.3 ps at 709 ps), seen through the model.

Scan enable and test mode in the model
--------------------------------------

Our first models were written with ``scan_en`` and ``test_mode`` freed, so that they would carry arcs too.
On this database the model check then failed on ``scan_en``:

.. code-block:: text

   scan_en                  max    -436.94    -271.07   165.87  FAIL
   rst_reg_n                max    4057.01    4044.84   -12.17  FAIL

The block's worst ``scan_en`` path ends at ``u_bs.g_above_mode[0].u_sram.u_macro/ce_in``, and the next seven worst at other macros' enables.
The model's figure equals the best of the block's register endpoints (``u_filter.g_lane[0].u_lane.s4_strong_sum_q[2]``, -271.07 ps), so the macros' setup checks are missing from its arcs.
On the development database of an earlier run no macro path was the worst, and all ports had agreed.
Every mode holds both ports by case analysis, so sign-off never times them as data.
We therefore write the models with the func case analysis, and the two ports carry no arcs.
The ``rst_reg_n`` difference came from the test-mode reset bypass to ``csr_ack``, which the case analysis also removes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Port checks compared
     - Worst difference (ps)
     - Worst input check (ps)
   * - SS
     - 1,478
     - -0.89 (``smp_out_data[126]`` setup)
     - 0.01
   * - FF
     - 1,478
     - -0.74 (``smp_out_valid`` hold)
     - 0.01

``signoff run signoff/dbf.toml --only rebuilt`` passed on the four committed views against a second build (4 of 4), and failed on one changed value in a copy of ``handoff/dbf_TT.lib`` ("1 entries differ").
On the development database the models written with and without the driving cells were the same, and a model written at FF in a session with both corners differed from the single-corner one in 18 lines only, so neither known trap showed with this tool version.

Not checked: the TT model against the block, the abstract in a top-level floorplan or router, the GDS beyond linking it, and a whole sign-off run with the views.
The mode constraints were written at SS, so their reference pins are the slow corner's.
