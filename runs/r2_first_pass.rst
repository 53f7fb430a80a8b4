Derivative, first full pass: floorplan to GDS
=============================================

``make DBF_CONFIG=dbf_r2 eco gds`` took the derivative's frozen netlist (run ``r2_floorplan``) on its face-to-face floorplan through scan, placement, the clock tree, routing and the ECO at four threads in 13 minutes from the floorplan, and the GDS in 21 s more.
The flow is the product's, with the derivative's outline, macro arrangement and bumps file (``signoff/bumps_r2.toml``, from ``make DBF_CONFIG=dbf_r2 bumps``).
A second build with the final scripts into ``build/r2_repro`` gave the same netlist and the same DEF at every stage up to the ECO, byte for byte (ECO DEF md5 fea5f43587a840b9ffb02cabc7dcb55b).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and macros (taps, fill)
     - Area (um2)
     - Setup WNS / TNS (ps, SS)
     - Hold WNS (ps, FF)
   * - synthesis
     - 76,201
     - 64,557
     -
     -
   * - placement (estimates)
     - 88,063 (10,848 taps)
     - 68,150
     - +18.1 / 0
     -
   * - clock tree (estimates)
     - 93,105
     - 68,796
     - +8.1 / 0
     - +10.0
   * - route (extracted, ``make timing TIMING_STAGE=route``)
     - 101,901 (161,977 fill)
     - 69,900
     - -1.3 / -1.6 in func, -0.3 / -0.3 in bist
     - +4.1
   * - ECO (extracted)
     - 102,530 (162,084 fill)
     - 69,953
     - -1.3 / -1.3 in func, +1.3 / 0 in bist
     - +8.4

``make timing`` on the ECO database, each mode and corner in a session of its own:

.. code-block:: text

   func_SS    setup     -1.32 tns      -1.32 hold     19.98 tns       0.00
   func_TT    setup     92.76 tns       0.00 hold     15.60 tns       0.00
   func_FF    setup    120.38 tns       0.00 hold      8.42 tns       0.00
   bist_SS    setup      1.28 tns       0.00 hold     19.98 tns       0.00
   bist_TT    setup     92.76 tns       0.00 hold     15.60 tns       0.00
   bist_FF    setup    120.38 tns       0.00 hold      8.42 tns       0.00
   shift_SS   setup   5426.96 tns       0.00 hold     19.98 tns       0.00
   shift_TT   setup   5602.56 tns       0.00 hold     15.60 tns       0.00
   shift_FF   setup   5701.86 tns       0.00 hold      8.42 tns       0.00

The product's flow gives +0.26 ps in func and +6.27 ps in bist at SS, and +9.02 ps of hold, on its own layout (run ``r2_config_flow``).

Sign-off's own timing of the final layout (``signoff run signoff/dbf_r2.toml --only slack,electrical``, 15 minutes) passes both checks, with its own extraction and the macros' typical-only views as estimates:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 912 s
   PASS  slack        54 of 54 items passed, 914 s
   figures: period_ns=0.709 setup_slack_ns=0.012192 hold_slack_ns=0.008816

As in the product, whose flow reads +0.3 ps where sign-off reads +7.8 ps, the flow's extraction is the more pessimistic one.

Sign-off's layout checks and its clock check on the same layout (``--only placement,macros,grid,routing,clocks``, 46 minutes) pass but for the port skew of one register:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  macros       15 of 15 items passed, 915 s
   PASS  routing      6 of 6 items passed, 1266 s
   FAIL  clocks       22 of 24 items passed, 2746 s
     fail port_skew/func/SS/clk_core: 0.045768 ns (at most 0.03545), u_store.u_move.write_data[169]$_DFFE_PP_/CLK at 0.4111, mean 0.3653; 1 of 934 port registers over

The register stands at (330.6, 53.7) um, in the pocket of the logic band above the left columns, 29 um below and 26 um east of the mean of its 256 neighbours in ``u_store.u_move.write_data``, and its clock arrives 46 ps after the mean of the port registers, where 35.5 ps is allowed.
The product's worst port register is 16.8 ps off the mean.

Routing
-------

The global router in the route stage left 14,949 tracks over the adjusted capacity on 13,679 gcell edges, with 2,246 tracks over 115% and at most 133% near (197.2, 83.2) um, the mouth of the south channel between working-store macros 2 and 3.
The product's route stage reads 12,279 tracks on 11,330 edges, at most 132%.
Detailed routing started from 50,927 violations and reached 0 in its eleventh pass, and the ECO's two incremental routes ended with 0.

The layout passes the floorplan check at placement (utilization 67.0%) and on the final DEF (68.7%, fill and decaps not counted).
The IR run on the floorplan at the estimated full power of 171 mW gave 0.70% on VDD and 0.66% on VSS, with 40 bumps of 8 columns by 5 rows and 180 feed points on each net.

Clocks
------

Every macro hangs below the root gate of its unit (``u_bs`` for the mode maps and the above mode row, ``u_store`` for the rest) through its own buffer chain, as the rule of release 1.1 asks.
``make check-clocks`` on the ECO database gives leads of 0.0 to 57.9 ps at FF, against the build's aim of 50 ps, and 53 hold-repair cells on macro inputs (4.3 um2), on ``g_above_line[6]`` and ``[7]`` and the mode maps.
The ECO split nine inferred clock gates whose flops lay far apart.

Cause of the setup miss
-----------------------

The one failing path in func ends on the address of the working store's macro 4, which has a 25 fF pin and is driven by an ``AO221x2`` of the address multiplexer across 41.7 fF of wire:

.. code-block:: text

   u_store.u_input.read_pointer$_DFFE_PP_/CLK           392.49
   remap53487/Y (AO221x2_ASAP7_75t_SL)                   881.19
   u_store.g_work[4].u_sram.u_macro/addr_in[3]           942.33   slew 241.7
   slack (VIOLATED)                                       -1.32

The cell's 100 ps and the wire's 61 ps come from the multiplexer standing at (197.5, 95.0) um, 84 um west of the macro's pin edge at x 281.7 um, where the channel between working-store macros 4 and 5 opens.
The ECO's threshold swap had nothing left to swap on it, and placement and the tree do not buffer macro inputs as they do macro outputs.
``make check-clocks`` shows the working store as the tight side, as in the product: address setup -1.3 ps on macro 4, read setup +1.3 ps on macro 0.

Open
----

* The port skew of ``u_store.u_move.write_data[169]`` (45.8 ps against 35.5 ps), which fails sign-off's clock check in func and bist at SS. The register's place in the pocket above the left columns, away from the rest of its bus, is the cause to look at first.
* The -1.3 ps in func at SS in the flow's timer, which sign-off reads as +12.2 ps. A repeater beside the macro pins for long address and write-data nets, as the read data already has, is the likely fix if it grows.
* DRC, LVS, antenna, IR, power and the rest of sign-off, and the bench, equivalence, scan and BIST runs on this netlist, are not part of this record.
