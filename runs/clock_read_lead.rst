Clock tree: read repeaters, root gate copies and the SRAM lead
=============================================================

The flow at commit 94f22da, whose layout scripts are those of d17189e, missed setup at SS by 31.3 ps in ``func`` and ``bist`` after the ECO (``make timing`` on the ECO database).
The worst path is the working store's read data into ``u_store.u_read.far_q``, and three of the six failing endpoints come from the left-column pair at the east end of the south band:

.. code-block:: text

   352.69  ^ u_store.g_work[0].u_sram.u_macro/clk (fakeram7_256x256)
   87.03 fF  592.49 ^ u_store.g_work[0].u_sram.u_macro/rd_out[48]
   420.99   1013.48 ^ remap33800/Y (AO22x1_ASAP7_75t_L)
   1052.11 - 709 = 343.11  far_q[48] clock pin
   -31.28   slack (VIOLATED)
   -17.35   g_left_column[0] rd_out[164] to far_q[164]

Cause
-----

Two things meet on this path.

* The read data net is not buffered. It runs about 200 um from the macro's pin edge to the read multiplexer in the logic band, and the macro's timing view gives its output no drive, so the wire alone takes 360 to 420 ps. The global-route estimate of the same net gave 298 ps for the wire and the AO22, so the repair at routing saw +88.9 ps on this path and left it. On the sign-off layout of 9ebbdd8 the timer's own split of the path was 382.8 ps of wire against 64.6 ps with the best buffering. The resizer does not buffer nets of macros.
* The macro clock pin lagged the ``far_q`` registers by 9.6 ps at SS, where the specification asks for a lead of 40 to 60 ps at FF. ``make check-clocks`` on that ECO database found 3 of 24 macros inside the window, with leads from -28.9 to +64.5 ps. The chains start at the root gate, and a chain of 150 to 300 um takes as long as the registers' own tree below the gate.

For ``g_work[0]`` the write paths into the macro had 12.8 ps and the read paths -31.3 ps at SS. The two sum to -18.5 ps, so no lead closes both, and the read wire had to be fixed first.

Fix
---

* Placement inserts one buffer on every macro output net with a load more than 120 um from the pin. The loads within 40 um of the pin (the wrapper's BIST compare) stay on it, and the buffer starts halfway to the far loads' centre before the incremental placement moves it. It is kept from later removal. The run inserted 1,507.
* The clock tree step copies each root gate with macros below it onto the nets of the ungated tree above it, each copy beside its gate with the gate's enable and test enable, and offers the copy's trunk as a tap. Only nets ahead of the gate by less than the gate's enable slack less 25 ps are used, and a copy that feeds no chain is removed.
* The channel blockages are removed after global placement. The legalizer treated them as full and pushed the chain buffers out of the channels, which left the north band's pin buffers 84 to 90 um below their pins.
* An inferred gate is sized by the slew at its flops' clock pins, not at its own output, with a limit of 60 ps at SS.

Figures
-------

``clock_read_lead`` is the flow of the work tree from placement on, at four threads (placement 1.5 minutes, clock tree to the ECO timing 8 minutes).
Slacks are from ``make timing`` on the extracted ECO database, leads from ``make check-clocks`` at FF, and clock-pin slew from a session of our own that reads the ECO SPEF at the typical corner and takes every flop and macro clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (flow of 94f22da)
     - After (``clock_read_lead``)
   * - setup WNS / TNS at SS, ``func`` and ``bist`` (ps)
     - -31.3 / -62.7
     - +2.9 / 0
   * - hold WNS at FF, every mode (ps)
     - +9.9
     - +8.1
   * - router markers after the ECO
     - 0
     - 0
   * - read setup / write setup at SS, ``g_work[0]`` (ps)
     - -31.3 / +12.8
     - +66.0 / +17.9
   * - read setup / write setup at SS, ``g_left_column[0]`` (ps)
     - -17.3 / +81.1
     - +65.5 / +62.0
   * - macros with a lead of 40 to 60 ps at FF
     - 3 of 24
     - 17 of 24
   * - clock pins over 60 ps at the typical corner, worst
     - 41, 74.8 ps
     - 11, 79.9 ps
   * - cell area after the ECO (um2)
     - 71,833
     - 72,038

``signoff run --only slack,clocks,electrical`` on this layout passed ``electrical`` (19 of 19 items) and read setup +3.8 ps at SS in ``func`` (``mode_in_data[0]`` into ``u_bs.u_record_input.input_data_q[0]``) and hold +9.6 ps at FF.
``slack`` failed only on the pending row ``dbf:slack``, under which nothing fails any more.
The ``clocks`` check had not finished when that run reached our 30-minute limit, so it ran again alone (``--only clocks``, 48 minutes on the loaded machine) and passed 17 of 24 items:

.. code-block:: text

   fail slew/func/TT: 82.519 ps (at most 60), u_store.u_move.write_data[15]$_DFFE_PP_/CLK; 12 of 21288 pins over
   fail port_skew/func/SS/clk_core: 0.047111 ns (at most 0.03545), u_store.u_move.write_data[51]$_DFFE_PP_/CLK at 0.4252, mean 0.3781; 4 of 934 port registers over

Both sit under the tree buffer whose cluster spans 86 x 48 um below ``clockgate$_529`` (runs/clock_slew.rst).

The worst setup paths are now the record inputs, whose input delay counts from the mean clock arrival and which carry ten hold buffers each.

Attempts that failed
--------------------

* Copies on every net above the root gates, placed at the net's driver, gave the boundary-strength copy a gating check of -210.9 ps at SS. The repair resized 20,679 cells and still ended at -41.5 ps, so the copies are now bounded by the gate's enable slack and stand beside the gate.
* ``repair_timing -setup`` on the extracted route database of 94f22da changed nothing: every step was taken back, and the worst slack stayed at -31.4 ps.
* ``repair_design -max_wire_length 100`` on the placed database of 94f22da inserted 4,043 buffers on 3,734 nets and left -141.5 ps before repair, so the wire limit is not lowered for all nets.

Not checked
-----------

Equivalence and sign-off's structural, gating and scan checks were not run on the layout with the root gate copies.
The clock-pin slew figures in the table come from our own session; sign-off's own count is quoted above.
