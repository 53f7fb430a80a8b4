Own checks
==========

The sign-off command judges timing, layout, function and power, but several targets of the specification lie outside it.
We cover those with short scripts of our own in ``scripts/checks/``, run by ``make checks`` or one ``make check-NAME`` each.
Every check reads the final layout's netlist and database.
While the flow has not reached the end, a check reads the last stage that exists and prints a note that the views are not final.
The clock check needs a clock tree and fails until one exists.

The checks serve every configuration of the block, chosen by ``DBF_CONFIG`` alone: ``dbf``, the product's base at R = 4, ``dbf_eco1`` and ``dbf_eco2``, its metal revisions (eco2, made on eco1, is the product), ``dbf_r2``, the derivative at R = 2 (``make DBF_CONFIG=dbf_r2 checks``), and ``dbf_eco2_r2``, the derivative's revision, which is the derivative delivered. A revision's checks read its final layout and the patched RTL and testbench in its own build folder.
The configuration's sign-off file names its design description, which gives the RTL, its defines (``DBF_ROWS=2`` for the derivative) and the testbench, and the configuration's build folder ``build/CONFIG`` holds the layout that the checks read.
A check that simulates the RTL reads it with the same defines as synthesis, and every limit below applies to both configurations alike.

The limits are those of the specification, sections Power and Test, and the reset lengths those of Clocks, resets and crossings, section Minimum reset length.
A check passes only when it ran to its end and every figure is within its limit.
A missing file, an unread line, a report without the expected section, a crash or a time-out ends the check with a non-zero exit, and so does a testbench run that does not end in ``BENCH PASS``.

Inputs
------

The checks find their inputs through make variables, which can be set on the command line to check another design or a bad copy.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``DBF_CONFIG``
     - ``dbf``, or ``dbf_r2`` for the derivative
   * - ``FINAL_STEM``
     - ``build/CONFIG/eco``, the final layout
   * - ``CHECK_STEM``
     - ``FINAL_STEM``, else ``route``, ``cts`` or ``place`` under ``build/CONFIG``, whichever exists first
   * - ``CHECK_NETLIST``, ``CHECK_DB``, ``CHECK_SPEF``
     - the stem's ``.v``, ``.odb`` and ``.spef``, the last only if it exists
   * - ``CLOCK_STEM``, ``CLOCK_DB``, ``CLOCK_SPEF``
     - as above, but only stages with a clock tree
   * - ``CLOCK_CONSTRAINTS``
     - ``constraints``, the folder of the three modes' SDC files
   * - ``SCAN_DESCRIPTION``
     - ``reports/scan_chains_eco.txt`` in the stem's folder for the ECO's stem, written by the ECO, and ``reports/scan_chains.txt`` by the place stage for an earlier stem
   * - ``BIST_MODELS``
     - the three macro models in ``models/``
   * - ``CHECK_DESIGN``
     - the design description that the configuration's sign-off file names (``design.json``, ``designs/dbf_r2.json``)
   * - ``CHECK_DEFINES``
     - the defines that synthesis reads, from the design description
   * - ``CHECK_ROWS``
     - R of the configuration, from ``DBF_ROWS`` in the defines, else 4
   * - ``CHECKS_BUILD``
     - ``build/CONFIG/checks``, for every log, report and generated file
   * - ``MODEL_VIEWS``
     - ``build/CONFIG/views``, the folder of the timing models ``dbf_SS.lib`` and ``dbf_FF.lib``
   * - ``MODEL_CONSTRAINTS``
     - ``build/CONFIG/views/dbf_func.sdc``, the written func constraints that give the clocks, each port's clock and the derates

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Check
     - Measures
     - Limit
     - Command
     - Seen to fail on
   * - scan
     - Traces all 16 chains in the netlist from ``scan_in`` through SI and QN pins, buffers and inverters (``INV`` and ``CKINVDC`` cells) to ``scan_out``, and compares each chain's clock, length, flop order and polarity with the chain description of the checked stage (``SCAN_DESCRIPTION``). Then shifts a different pseudo-random sequence through every chain in a simulation of the netlist with the kit's cell models (``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns), reads every flop's QN pin after every shift and compares 96 bits at each output. ``SCAN_OPTIONS=+single_one`` shifts a single 1 into every chain instead.
     - every chain intact, not empty, of one clock (chains 0 to 13 ``clk_core``, 14 and 15 ``clk_reg``) and as described, every scan flop on a chain unless its data, scan input and scan enable are driven by tie cells alone (an unused spare; its name does not exempt it), every flop and output bit right
     - ``make check-scan``
     - Five inputs, each against the routed netlist and description of the flow run on the RTL of commit d17189e. ``SCAN_OPTIONS=+wrong_polarity=11``, which expects chain 11 inverted against its trace, gave "96 of 96 bits wrong" and the first wrong flop at position 0 (``SCAN FAIL``). ``SCAN_DESCRIPTION=build/checks/bad/scan_chains_flipped.txt``, with chain 11 described as not inverting, stopped after the trace with "chain 11 inverts 1 in the netlist and 0 in the description". ``build/checks/bad/scan_inverter.v``, with the hold buffer in front of flop 109 of chain 11 made an ``INVx2``, stopped with "chain 11 differs from the description at position 109". ``build/checks/bad/scan_cut.v``, with the SI pin of chain 5's first flop on an undriven net, stopped with "chain 5 is cut after 0 flops, at its scan input" and "1503 scan flops are in no chain". ``build/checks/bad/scan_enable_open.v``, with the SE pin of flop 700 of chain 11 tied low, passed the trace, and the shift found chain 11's flops wrong from position 700 on (``SCAN FAIL``). A stage without a description failed with "does not exist". ``/tmp/bad/live_spare.v``, the release 1.4 base's netlist with the data input of ``spare_g05_05_flop_0`` moved from its tie to a live net, failed with "1 scan flops are in no chain and have a live input, such as spare_g05_05_flop_0" (runs/spares_base.rst).
   * - bist
     - Resets the netlist in function mode, writes 1 to ``BIST_CONTROL`` through the register port, polls ``BIST_STATUS`` every 20 ``clk_reg`` cycles and reads ``BIST_FAIL``, in a simulation of the netlist with the macro models and the kit's cell models. Counts the reads and writes at every macro's clock pin while the test runs. ``BIST_MODELS`` names the macro models.
     - done and pass, every ``BIST_FAIL`` bit 0, every macro read and written five times an address in each background (2,560 each, 640 for ``fakeram7_64x256``) with no unknown select, done no sooner than 5,120 ``clk_core`` cycles after the start
     - ``make check-bist``
     - ``build/checks/bad/fakeram7_64x256_stuck.sv``, a copy of the 64-word model whose data bit 17 is always written as 0. ``make check-bist BIST_MODELS="models/fakeram7_256x256.sv models/fakeram_256x128.sv build/checks/bad/fakeram7_64x256_stuck.sv"`` read pass 0 and ``BIST_FAIL`` 0000c000, reported both left-column macros (bits 14 and 15) as failing and the other 22 as passing, and ended in ``BIST FAIL``.
   * - xprop
     - Starts the netlist and the RTL from an all-unknown state in a four-state simulation, holds both resets for their minimum lengths with the clocks running (``rst_core_n`` 15 ns, ``rst_reg_n`` 30 ns) and every other input at 0, and reads the control outputs from the end of each reset for 64 ``clk_reg`` cycles.
     - ``smp_in_ready``, ``mode_in_ready``, ``smp_out_valid`` and ``csr_ack`` never unknown
     - ``make check-xprop``
     - ``build/checks/bad/ack_unknown.v``, with the output buffer of ``csr_ack`` fed from an undriven net. ``make check-xprop CHECK_NETLIST=build/checks/bad/ack_unknown.v`` ended in ``XPROP FAIL`` with 128 unknown ``clk_reg`` samples, the first at 31.3 ns. ``build/checks-own-r4-bad/no_files.json``, the product's design description without its file list: ``make check-xprop CHECK_DESIGN=build/checks-own-r4-bad/no_files.json`` stopped before simulating with "no RTL or testbench read from the design description".
   * - slvt
     - Counts the standard cells of the netlist by threshold. Taps, fillers, decaps and macros are left out of the count.
     - SLVT at most 35% of cells
     - ``make check-slvt``
     - ``build/checks/bad/slvt_inflated.v``, with every RVT and LVT logic cell renamed to its SLVT twin. ``make check-slvt CHECK_NETLIST=build/checks/bad/slvt_inflated.v`` gave 78.95% and failed. A netlist that does not exist (``missing.v``) failed with "does not exist".
   * - gating
     - Follows the clock pin of every flop and macro back to its port through buffers, inverters and clock gates. A flop counts as gated when a gate with a non-constant enable lies on that path. Each unit's flops and macros must reach the port through the unit's root gate (``u_NAME_clock_gate.u_cell``) as the first gate, and the root gate's clock must come from the port through buffers alone. A gate on the root gate's enable and test enable nets, also fed from the port through buffers alone, is a copy that the clock tree makes for the SRAM clocks, and counts as the root gate, as in the clock check. A flop whose clock pin a tie cell drives, an unused grid spare, is never clocked and is counted neither way. At R = 2 the filter halves (``u_filter_halves``) are checked against the root gate of ``u_filter``.
     - at least 95% of flops gated, and a root gate per unit
     - ``make check-gating``
     - ``build/checks/bad/gate_bypassed.v``, with the flops of ``u_decision`` on ``clk_core`` and their root gate driving an open net. ``make check-gating CHECK_NETLIST=build/checks/bad/gate_bypassed.v`` failed on 850 flops that are not behind the root gate of ``u_decision``. ``build/checks-own-r2-bad/copy_other_enable.v``, the first ECO netlist of the derivative with the enable of ``sram_clock_gate_1``, the copy of the root gate of ``u_bs`` above its eight macros, moved to the enable of ``u_store``: ``make DBF_CONFIG=dbf_r2 check-gating CHECK_NETLIST=build/checks-own-r2-bad/copy_other_enable.v`` failed on the eight macros, each "not behind the root gate of u_bs". Because the root gates of ``u_decision`` and ``u_filter`` share their enable, neither counts as a copy of the other: ``build/checks-own-r4-bad/filter_flop_on_decision_gate.v``, the release netlist with the clock pin of one ``u_filter`` flop moved to the output of the root gate of ``u_decision``, failed with that flop "not behind the root gate of u_filter".
   * - power
     - Standard-cell power (total less macros and pads) at the typical corner, from the activity of the testbench's ``workload``, ``quarter`` and ``idle`` runs on the netlist inside each run's power window. The same run writes the hand-off figures to ``power_figures.txt``, which are not judged.
     - idle at most 15% and quarter rate at most 40% of full load
     - ``make check-power``
     - Activities in ``build/checks/bad/power_idle_busy`` whose ``idle.vcd`` is the workload's dump. The power script, run by the layout tool as ``check-power`` runs it with ``CHECK_DIR`` set to that folder, gave idle at 100.0% of full load and failed. The script that also writes the hand-off figures failed the same way. ``build/checks-own-r4-bad/quarter``, the runs of the release build with the quarter log's ``FIGURE quarter_interval`` halved to 7522: ``make check-power CHECKS_BUILD=build/checks-own-r4-bad/quarter`` stopped before the power script with "the quarter run took one CTU every 7522 cycles, not four times 3761".
   * - sram-select
     - In the same three runs, counts at each macro's clock edge the cycles with ``ce_in`` high, the writes and the reads, and checks that the registers which take a read's data are clocked in the next cycle.
     - no macro selected while idle, every select a write or a read whose data a register takes, no unknown select
     - ``make check-sram-select``
     - ``build/checks/bad/sram_always_selected.v``, with ``ce_in`` of ``u_store.g_above_line[3]`` tied high. ``make check-sram-select CHECK_NETLIST=build/checks/bad/sram_always_selected.v`` found 30,005 reads in the workload run and 58,132 in the quarter-rate run whose data no register took, and failed. The idle run showed no select, because the macro's clock is gated off there. On the runs of the release build, ``make check-sram-select CHECK_ROWS=2`` stopped with "the workload run is at R = 4, the configuration dbf at R = 2".
   * - clocks
     - Clock latency and skew by clock and by root gate at SS, FF and typical in ``func``. At SS and FF in ``func``, for each macro: the root gate above its clock pin and above each of its interface registers (those driving its inputs and those taking its read data), whether each of its signal pins is timed (setup at SS, hold at FF), its lead over the mean arrival at its interface registers, its worst read, address, data and enable setup slack at SS, its worst input and read hold slack at FF, and the flow's hold-repair cells that feed only its inputs. The slew at every pin of the clock network at every corner and mode, where the mode's constraints set a clock-path transition limit.
     - every macro below the same root gate as its interface registers, except the BIST select and the picture configuration (named in the script with their reasons); every macro signal pin timed; clock-pin slew within the constraints' limit. Lead, slack and hold cells are figures without a limit.
     - ``make check-clocks``
     - Two inputs, against the routed database of release 1.0 (ECO DEF md5 490f3322d5e62217988a6574a1e0713e). ``build/dbf/checks/bad/untimed_constraints``, the three modes' constraints with a false path to the write data pins of ``u_store.g_work[1]`` added to ``func``: ``make check-clocks CLOCK_CONSTRAINTS=build/dbf/checks/bad/untimed_constraints`` failed at SS with "u_store.g_work[1].u_sram.u_macro has 256 signal pins untimed for setup at SS, first wd_in[0]" and at FF with the same for hold. ``build/dbf/checks/bad/macro_clock_moved/eco.odb``, the database with that macro's clock pin moved onto the clock net of ``u_bs.g_mode_map[0]``: ``make check-clocks CLOCK_DB=build/dbf/checks/bad/macro_clock_moved/eco.odb`` failed at SS and FF with "hangs below u_bs_clock_gate.u_cell, but 1657 of its interface registers below u_store_clock_gate.u_cell". Under the earlier rule of a 40 to 60 ps lead, a trial clock tree that did not balance the macro pins failed on all 24 macros; with ``CLOCK_CONSTRAINTS=build/checks/bad/constraints``, whose three modes add a clock-path limit of 20 ps, the check failed in every mode at every corner (24,412 pins over at SS).
   * - model
     - Times the block on its database with its extraction, and the timing model of the same corner as the one cell of a wrapper, at SS and at FF. Both sides get each port against its own clock with zero budgets, a 4 fF load on every output, the clocks' periods and uncertainty, and no paths between the clocks. The block keeps all of its derates and case analysis. The model gets only the global early and late derates, as a top level would give it, because its checks already hold the block's derates and its delay arcs do not. Compares the worst setup and hold slack of every port on the two sides.
     - 2 ps on every port, and a port timed on one side only fails
     - ``make check-model``
     - ``build/dbf/checks/bad/model_arc``, the two models with 3 ps added to every delay of ``smp_out_valid``. ``make check-model MODEL_VIEWS=build/dbf/checks/bad/model_arc`` failed on ``smp_out_valid`` at both corners (-2.92 ps at SS, -2.99 ps at FF, against -0.89 and -0.74 ps for the built models). ``build/dbf/checks/bad/model_corner``, with the SS model standing in for the FF one, passed at SS and failed at FF on 1,460 of 1,478 port checks (-347 ps on ``csr_ack``).

On the routed layout of about 114,000 cells, with two threads, the scan, BIST, reset, SLVT and gating checks take under a minute each and the clock check about a minute and a half.
The model check takes about ten seconds for both corners.
The power and SRAM checks share their simulations and take about 13 minutes together, most of it in writing and reading the full-load and quarter-rate activity (about 2 GB each).

Power runs
----------

Each power run is simulated twice on the netlist.
The first run is the whole testbench run, which must end in ``BENCH PASS``, and it also counts the SRAM selects.
The second run stops at the end of the power window that the testbench prints (``window_from_ns`` and ``window_to_ns``) and dumps the activity of the netlist's own nets inside it.
The quarter-rate run takes one CTU every four times the ``ctu_cycles`` of the workload run on the same netlist, so at R = 2 both the full load and the quarter rate are the derivative's own.
Before either check reads the runs, the workload run must report the configuration's R (``FIGURE rows_per_cycle``) and the quarter run the interval that it was given (``FIGURE quarter_interval``), or the check fails.
A run that ends before its window's end is refused (``DUMP CUT``), and so is a dump whose last time step falls short of it.

The power and clock checks read ``CHECK_SPEF`` where it is given.
Otherwise they extract a routed database with the kit's rules, and before routing they fall back on placement estimates of the wires and say so.
The macros' own power is reported beside the standard cells but not judged.
Once the wires are extracted the clocks are propagated, so that the slews along the tree are the tree's own.
With ideal clocks a register's clock pin showed 9.7 ps, against 14.8 ps propagated, which moved power between the tree and the registers.
A netlist that differs from the simulated one leaves pins without activity, so a run whose activity covers less than 95% of the pins is refused.

Power figures
-------------

The power script also writes ``power_figures.txt`` for hand-off, from the same activity and parasitics, at the typical corner and at SS.
Each run's power is split into three parts:

* cells, the sequential and combinational groups of the power report, where a register's internal power at its clock pin is counted;
* clock tree, the report's clock group, which holds every cell whose outputs all lie in the clock network (the clock gates and the tree's buffers and inverters), with the switching power of the nets that they drive, wires and clock pins included;
* macros, from the SRAMs' typical-only Liberty views at both corners, unscaled at SS, and so an estimate.

The script counts the cells of the clock group by kind.
Fillers, decaps and taps have no Liberty view and add nothing.

``make power-by-unit`` reads the same activity and parasitics at the typical corner and splits each run's power cell by cell (``scripts/power_by_unit.tcl``, written to ``power_by_unit.txt``).
It judges nothing.

* A register goes to the unit of its name, and is behind a fine gate, behind its unit's root gate only, or behind no gate. A gate on a root gate's enable net is a copy of the root gate.
* A logic gate goes to the unit of the nearest register or macro input that it feeds, as in the cell count by unit, and a gate that feeds only output ports to its drivers' unit.
* A clock gate, buffer or inverter goes to the unit and clock that most of the registers and macros below it have. Below a fine gate it belongs to that gate's branch, and above the fine gates to the trunk, which also clocks every register without a fine gate.

Its standard-cell totals came within 0.001 mW of the power check's on every layout of run ``r2_quarter_power``, which is the rounding of the per-cell figures.

What the SRAM check sees
------------------------

The monitors read ``ce_in`` and ``we_in`` at each rising edge of the macro's own clock pin, as the macro does.
A cycle with ``ce_in`` high and ``we_in`` low is a read, and its data counts as taken when at least one register behind the macro's read data, outside its own wrapper, is clocked at the next core clock edge.
Those registers are found in the netlist by following the read data through logic to the first registers.

The check cannot see whether the multiplexer in front of such a register selects this macro in that cycle, nor whether the word is used after it has been registered.
A read of the same word twice, or a read that the schedule later abandons, therefore passes.
Those are for the testbench and the RTL's own assertions.
Selects in cycles in which the macro's clock is gated off are not accesses and are not counted.

Clock figures
-------------

The rule for the macro clocks is in Clocks, resets and crossings, section SRAM clocks: each macro hangs below the same root gate as its interface registers, no lead is fixed, and sign-off times every macro path with the macro's own arcs and derate.
The check holds the structure and that every macro signal pin is timed, and reports the rest.
The interface registers include the BIST registers inside the wrapper, which sit under the same root gate.
Two kinds of interface register are allowed below another gate, and are counted in the report's ``named`` column: the BIST select ``u_bist.bist_select_q``, which ``func`` and ``bist`` hold constant by case analysis, and the picture configuration ``picture_config_q``, on the ungated clock and loaded between pictures.
A copy of a root gate counts as the gate.
Latency, skew and lead are taken without derates, from the arrival of the rising clock edge at each pin, and slack with the derates of the mode's constraints.
The lead of a macro is the mean arrival at its interface registers less the arrival at its clock pin; the smallest and largest lead over those registers are reported beside it.
A pin counts as untimed when the timer gives it no slack for the check in question.
A hold-repair cell (the flow names them ``hold*``) counts for a macro when it lies in the fan-in of the macro's inputs and everything it drives, through logic, ends at that macro's pins; one that also drives another register is not counted.
The slack is the flow's timer on the flow's extraction, which is not sign-off's, and the check judges none of it.

Timing model figures
--------------------

The model check allows 2 ps on each port's slack.
The model's clock-to-output arcs are tables over the load, read between their index points, and on the routed database of main's run at d17189e they differed from the block by up to 0.89 ps at SS and 0.74 ps at FF, while every input check agreed within 0.01 ps.
A band of 2 ps leaves room for that and is a quarter of the 8 ps hold uncertainty.
The ports ``scan_en`` and ``test_mode`` are held by case analysis in every mode, so neither side times them, and the four unread inputs and three constant outputs have no arcs on either side.

Continuous integration
----------------------

``make ci``, which ``.ci/run`` calls on a clean checkout, builds and checks the three configurations side by side.
Each configuration has six steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Holds
   * - function
     - ``make function``
     - testbench, coverage and mutants through sign-off
   * - flow
     - ``make ci-flow``
     - synthesis to the ECO on the routed layout (the derivative to the clock tree), at the flow's pinned thread count, so that the layout is the one a release run makes
   * - flow-gate
     - ``make flow-gate``
     - macros and placement of the last database, and for a routed one its supplies, routing, router markers and slack; before routing, slack on placement estimates
   * - floorplan-check
     - ``make check-floorplan``
     - outline, macros, keep-outs, pin sides, routing layers, spare groups and banks (for eco2_r2 the full bank on each ungated clock that it places itself), and scan chains of the placed layout (of the final layout for a metal revision)
   * - early
     - ``make early``
     - early sign-off of the constraints and taps on the placed layout
   * - equivalence
     - ``make equivalence``
     - the last layout netlist, without its unused spare cells, against the synthesized one register by register (registers free for a metal revision), and the synthesized netlist against the RTL read with the configuration's defines
   * - synthesis (revision)
     - ``make DBF_CONFIG=dbf_eco2 synth``
     - the revision's patches applied in order to a copy of the frozen RTL and testbench, and the patched RTL synthesized

The derivative's flow step stops after the clock tree (``CI_LAST_STAGE=cts``), because its routing and ECO take over half an hour at the pinned thread count. They run the stage scripts that the product's flow step runs through the ECO, with the derivative's settings, and ``make signoff`` rebuilds them from a clean checkout. The gate then holds the placement and the slack on estimates, and counts floating supply pins only on routed stages, since cells placed after the floorplan join the supplies in the routing stage.

The delivered revisions, ``dbf_eco2`` and ``dbf_eco2_r2``, run the same function step as the layouts, testbench, coverage and mutants on their patched RTL (``make function``), and ``dbf_eco1``, on which eco2 is made, runs the lock, design and bench checks (``make bench``). A revision's flow step waits for the flow step of the layout below it: eco1's for the product's, which also writes the base's GDS and digest, and eco2's for eco1's; the metal change stops when the base's digest differs from the committed one. A revision has no early sign-off, because it has no placement of its own. ``dbf_eco2_r2`` is made on the derivative's final layout, which CI does not build, so CI runs its synthesis and function steps only, and ``make signoff`` builds its layout.

The function steps and the layout steps of every configuration start together; each revision's metal change waits for the flow step below it.
Within a configuration the layout steps follow one another, and early sign-off and equivalence run side by side at the end.
Every step runs even when an earlier one failed, and a step that ends without a result counts as failed.
A step writes its output to ``build/ci/CONFIG-STEP.log``.
The end of each step is printed as it happens, and once all have ended the logs follow in order, then a table of verdicts and times and the line ``ci: N passed, N failed``.
``CI_CONFIGS`` limits a run to some of the configurations.

The flow gate takes a pending row only under its own configuration's name (``dbf_r2:slack``), so a row for one configuration never covers the other.

The parts of CI that follow the configuration were each seen to fail on a bad input:

* Equivalence, with the release netlist (``build/dbf/eco.v``) and its synthesized netlist proved against the RTL read with ``DBF_ROWS=2``: ``make equivalence EQUIVALENCE_DEFINES=DBF_ROWS=2 EQUIVALENCE_DIR=build/checks-own-r4-bad/equivalence`` passed the layout job and ended the RTL job not equivalent (exit 1) on bits 9 and 10 of ``u_csr.csr_rdata``, where the rows field of the ID register reads 4 in the netlist and 2 in the RTL. Without the define the same netlists passed both jobs in 54 s on two threads, and so did the first routed layout of the derivative against the RTL read with ``DBF_ROWS=2`` (47 s).
* The floorplan check, on the release 1.4 base's spare-stage DEF with the 16 cells of group ``spare_g05_05`` taken out: it failed with "tile 5,5 has room for a group but lacks spare_g05_05_flop_0 ..." (runs/spares_base.rst).
* The metal revision's mapper (``flow/eco_patch.py``), with the rectification of ``u_csr.csr_rdata[0]`` made to set the bit where it must clear it: the solver's proof of the whole new function failed and the stage stopped with "the rectification of u_csr.csr_rdata[0]$_DFFE_PP_ does not give the patched function". With a spare's master taken from the pins that it was wired by, as the first placement rounds did, it stopped with "spare spare_g02_03_nor2_1 (NOR2x1_ASAP7_75t_R) cannot be the nand2 wired by ['A', 'B']" (runs/eco1_metal.rst).
* The mapper's change of a shared net, with the proof of each candidate made on the opposite form (an OR where the change is an AND with a negated select): no candidate was proved, and the stage stopped with "the patch changes clock gate pins that no shared change gives: ['u_csr_clock_gate.u_cell/ENA']" (runs/eco2_bist_crossing.rst).
* The cells stage of eco2_r2, with the standing cells left unlocked while the new ones were legalized: it stopped with "placing the revision's cells moved 118 standing cells".
* The floorplan check's rule for a revision that places its own spares, run on the derivative's spare-stage DEF, which has none: it failed with "FAIL spare_cells: 2 problems", one for each bank.
* The stitching of a used bank flop beside a flop of its own leaf, on a bank hung on the leaf of a register that is in no chain: it stopped with "no chain of clk_reg for spare_reg_bank_flop_0" (runs/eco2_bist_crossing.rst).
* The metal revision's flow step, with one field of the committed base digest changed: it stopped with "the base in build/dbf is not the released base: its digest differs from handoff/dbf_base_layers.txt" before the plan was made (runs/release14.rst).
* The flow gate, on ``build/checks-own-r4-bad/gate``, the release database with its timing summary changed to -12.0 ps of setup slack in ``func`` at SS. With a pending row ``dbf:slack``, ``make flow-gate`` passed for ``DBF_CONFIG=dbf`` and failed for ``DBF_CONFIG=dbf_r2`` with "setup slack -12.0 ps, not listed in signoff/pending". Without the row it failed for ``dbf`` as well.
* The CI script, with a stand-in for make that failed the derivative's flow gate and killed its early sign-off: the run printed both logs, listed ``dbf_r2-flow-gate FAILED`` and ``dbf_r2-early FAILED (no result)``, ended with ``ci: 10 passed, 2 failed`` and exited 1.
