Spare cells in the product's base layout
========================================

Release 1.4 gives the product `dbf` spare cells so that a late change can be made in metal alone.
The spare stage (flow/spares.tcl, between placement and the clock tree) puts one group on every 25 x 25 um tile whose rows can hold it, channels included, and a bank of 16 scan flops on each domain's ungated clock.
The derivative's setting is off, and its stage passes the placement on byte for byte.

Spares
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - tiles
     - 16 x 10 of 25.65 x 25.70 um
   * - groups
     - 110, each 2 scan flops, 2 NAND2, 2 NOR2, 2 inverters, 2 LVT buffers (BUFx4f), AO21, OA21, AO22 (the multiplexer, with an inverter), XOR2, a high and a low tie
   * - ``clk_core`` bank
     - 16 flops at (93.5, 97.4) um, by 17 crossing and status registers of the top
   * - ``clk_reg`` bank
     - 16 flops at (90.7, 93.8) um, by the 233 cells of ``u_csr``
   * - spare cells
     - 1,796, 233.16 um2: 0.22% of the core, and 1.27% of the 18,309 um2 of standard cells in the final layout (126,880 other cells, taps, tree and repair cells counted, fill and decaps not)
   * - utilization after the spare stage
     - 66.6% with spares, 66.4% without (``make check-floorplan``)
   * - utilization of the final layout, fill and decaps not counted
     - 68.0% (``DBF_CHECK_DEF=build/dbf/final/dbf.def make check-floorplan``)

The spare stage log (``build/dbf/logs/spares.log``)::

    SPARES 110 groups on 16 x 10 tiles of 25.65 x 25.70 um
    SPARES bank of 16 flops on clk_core at 93.5 97.4, anchored on 17 registers
    SPARES bank of 16 flops on clk_reg at 90.7 93.8, anchored on 233 registers
    SPARES 1796 cells, 233.16 um2

Closure
-------

The first base, with the spares and the flow of release 1.3 otherwise unchanged, read -5.11 ps of setup at SS in the ECO stage's one-corner timing (release 1.1: +0.26 ps in the same timer, +7.8 ps at sign-off).
The path was the one that the derivative met at release 1.3: ``u_store.write_second_q``, which selects the working store's 256-bit loop write word, stood 190 um from its inferred gate, and its clock came late through a split leaf::

    Startpoint: u_store.write_second_q$_DFFE_PP_
    Endpoint: u_store.g_work[0].u_sram.u_macro
      320.38 ^ clockgate$_145/GCLK (ICGx5p33DC_ASAP7_75t_R)   slew 116.72
      393.92 ^ u_store.write_second_q$_DFFE_PP_/CLK
      881.13   data arrival time
      -5.11    slack (VIOLATED)

The product's layout changes in this release anyway, so the derivative's rule of release 1.3 is now set for the product too (``gate_copy_reach`` 120 um, ``gate_copy_slack`` 80 ps).
The tree stage copies 9 inferred gates, ``clockgate$_145`` among them for ``write_second_q`` (189.5 um away, 61.3 ps of setup at placement).

.. list-table::
   :header-rows: 1

   * - ECO stage, one corner a session
     - first base (no gate copies)
     - base of release 1.4
   * - setup, func SS
     - -5.11 ps
     - +5.08 ps
   * - hold, func FF
     - +6.88 ps
     - +8.80 ps
   * - ECO DEF md5
     - 6765414c78174d23aadc91b8c07c86c3
     - 1ff1b75dec33e4eb894dcac80b745671

Checks seen to fail
-------------------

The floorplan check was run on a copy of the spare stage's DEF with the 16 cells of group ``spare_g05_05`` taken out, components and pins::

    spare groups 109 on 16 x 10 tiles, 1780 spare cells, 231.15 um2
    FAIL spare_cells: 1 problems
      tile 5,5 has room for a group but lacks spare_g05_05_flop_0 spare_g05_05_flop_1 ...
    FLOORPLAN CHECK FAILED (1)

The scan check was run on a copy of the final netlist in which the data input of ``spare_g05_05_flop_0`` was moved from its tie to a live net (``_002900_``)::

    251 scan flops off the chains with data, scan input and scan enable tied
    FAIL, 1 found:
      1 scan flops are in no chain and have a live input, such as spare_g05_05_flop_0

On the built base both pass: 110 groups, both banks of 16, and 252 scan flops off the chains with data, scan input and scan enable tied.
