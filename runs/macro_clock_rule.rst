Macro clocks: the per-macro table and the rule of release 1.1
==============================================================

The SRAM clock lead of 40 to 60 ps at FF, a figure of the plan that ``make check-clocks`` held, was missed on 22 of 24 macros in release 1.0 and stayed in the pending list after four attempts (runs/clock_read_lead.rst, runs/clock_slew.rst, runs/clock_lead_copies.rst).
This run tabulates every macro's paths on the signed-off layout, and the rule that follows from the table replaces the window (Clocks, resets and crossings, section SRAM clocks).
The layout is not changed.

Input
-----

The build of release 1.0: ``make signoff`` on a clean checkout of bf6a782, whose ECO DEF (md5 490f3322d5e62217988a6574a1e0713e) is that of the closing run (runs/signoff_clean.rst).
``make check-clocks`` with the script of this change reads ``build/dbf/eco.odb`` and the flow's extraction ``build/dbf/eco.spef``, and times ``func`` at SS and FF in sessions of their own, at four threads.
Slack is taken with the derates of ``constraints/func.sdc`` (5% OCV, 10% on the macros' cell delays and checks), lead and latency without derates.
The flow's extraction is not sign-off's: the flow reads the block's worst setup at +0.3 ps on ``g_work[1]``'s write data, where sign-off reads +7.8 ps on its own worst path.

Output
------

``make check-clocks`` passed (exit 0), in 18 s.
The two macro sections of ``build/dbf/checks/clocks/func.SS.txt`` and ``func.FF.txt``, as the check wrote them (lead, slack and area in ps and um2):

.. code-block:: text

   regs: interface registers; named: those of them below another gate, as the check names them
   macro clocks at SS: lead (ps), worst setup slack by pin class (ps)
   macro                                    root gate                 regs named    lead     min     max    read address    data enables
   u_bs.g_above_mode[0].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -31.0   -46.6   -20.1   114.6   125.7   126.2   137.2
   u_bs.g_above_mode[1].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -37.0   -52.8   -26.3   122.5   111.2   133.1   139.1
   u_bs.g_above_mode[2].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -36.8   -52.4   -26.0   114.4    95.5   123.6   137.9
   u_bs.g_above_mode[3].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -56.5   -72.1   -45.7    93.8   119.2   121.5   135.2
   u_bs.g_mode_map[0].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1    -2.2   -17.2     8.1    87.9    93.0   139.2    82.3
   u_bs.g_mode_map[1].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1     7.8    -7.1    18.2   106.2   119.5   163.9   152.1
   u_bs.g_mode_map[2].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1    10.1    -4.9    20.3   107.2   119.9   159.9   126.2
   u_bs.g_mode_map[3].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1    -8.6   -23.7     1.5    87.5    98.7   123.9    63.5
   u_store.g_above_line[0].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    -4.9   -29.0    19.2    49.2   113.8    64.0   126.0
   u_store.g_above_line[1].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    18.3    -6.1    42.1    65.4    88.4    95.8   134.9
   u_store.g_above_line[2].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    17.3    -7.1    41.1    90.3    69.4   105.0   112.4
   u_store.g_above_line[3].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    46.5    22.2    70.4   114.4    99.5   122.5   106.3
   u_store.g_above_line[4].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    44.9    21.8    59.3   144.6   100.9    97.2   146.8
   u_store.g_above_line[5].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1     8.6   -14.4    23.1    61.3   100.2   122.8   114.8
   u_store.g_above_line[6].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    12.3   -10.8    26.7    57.1    79.6    69.2   119.8
   u_store.g_above_line[7].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1   -15.2   -38.3    -0.8    60.6    79.7    82.9    99.1
   u_store.g_left_column[0].u_sram.u_macro  u_store_clock_gate.u_cell  1340     1    13.4    -4.8    33.7    40.4    81.2    56.4    87.6
   u_store.g_left_column[1].u_sram.u_macro  u_store_clock_gate.u_cell  1340     1    -5.4   -23.7    14.9    37.3    83.1    49.1    62.9
   u_store.g_work[0].u_sram.u_macro         u_store_clock_gate.u_cell  1660     3    20.0   -11.8    41.9    41.9    59.5    14.4    57.7
   u_store.g_work[1].u_sram.u_macro         u_store_clock_gate.u_cell  1660     3    50.8    19.0    72.8    34.2    34.6     0.3    50.3
   u_store.g_work[2].u_sram.u_macro         u_store_clock_gate.u_cell  1650     3    53.6    21.8    75.5    81.3    69.8    10.0    94.9
   u_store.g_work[3].u_sram.u_macro         u_store_clock_gate.u_cell  1650     3    67.9    36.1    89.8   102.4    30.4    12.5    74.3
   u_store.g_work[4].u_sram.u_macro         u_store_clock_gate.u_cell  1660     3    67.1    35.3    89.0    91.0    21.8    14.9    21.6
   u_store.g_work[5].u_sram.u_macro         u_store_clock_gate.u_cell  1650     3    32.6     0.6    54.3    55.9    20.9     9.6    38.6

   regs: interface registers; named: those of them below another gate, as the check names them
   macro clocks at FF: lead (ps), worst hold slack (ps), hold-repair cells that feed only the macro's inputs
   macro                                    root gate                 regs named    lead     min     max   input    read  cells area um2
   u_bs.g_above_mode[0].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -26.7   -34.0   -18.0    30.1   238.2     74     5.86
   u_bs.g_above_mode[1].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -27.1   -34.5   -18.4    26.7   239.5     25     2.06
   u_bs.g_above_mode[2].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -26.9   -34.2   -18.2    27.5   235.9     22     1.72
   u_bs.g_above_mode[3].u_sram.u_macro      u_bs_clock_gate.u_cell     446     1   -40.6   -48.0   -32.0    26.7   257.6     56     4.49
   u_bs.g_mode_map[0].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1    -5.7   -14.4     2.8    27.8   235.4     56     4.52
   u_bs.g_mode_map[1].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1     0.8    -7.8     9.4    21.1   233.5     28     2.36
   u_bs.g_mode_map[2].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1     2.3    -6.3    10.9    27.8   227.9     21     1.82
   u_bs.g_mode_map[3].u_sram.u_macro        u_bs_clock_gate.u_cell     575     1   -10.1   -18.8    -1.6    48.6   231.9     54     4.34
   u_store.g_above_line[0].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1   -11.4   -20.1    15.6    26.5   224.0     80     6.02
   u_store.g_above_line[1].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1     5.4    -3.4    32.3    54.4   202.0      4     0.29
   u_store.g_above_line[2].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1     4.9    -3.9    31.9    58.4   215.2      0     0.00
   u_store.g_above_line[3].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    24.7    16.0    51.7    50.0   186.5      0     0.00
   u_store.g_above_line[4].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    23.9    14.3    37.5    24.7   187.3      0     0.00
   u_store.g_above_line[5].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1    -2.7   -12.3    10.9    26.5   215.3      9     0.69
   u_store.g_above_line[6].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1     0.7    -9.0    14.2    33.3   216.3      2     0.17
   u_store.g_above_line[7].u_sram.u_macro   u_store_clock_gate.u_cell  1080     1   -18.1   -27.8    -4.5    30.6   219.8    161    12.74
   u_store.g_left_column[0].u_sram.u_macro  u_store_clock_gate.u_cell  1340     1     4.7    -5.5    24.6    32.1   186.2      1     0.07
   u_store.g_left_column[1].u_sram.u_macro  u_store_clock_gate.u_cell  1340     1    -8.6   -18.8    11.4    25.8   208.5      0     0.00
   u_store.g_work[0].u_sram.u_macro         u_store_clock_gate.u_cell  1660     3     9.6    -4.0    29.6    31.1   215.0      1     0.07
   u_store.g_work[1].u_sram.u_macro         u_store_clock_gate.u_cell  1660     3    29.6    16.0    49.7    37.5   212.8      0     0.00
   u_store.g_work[2].u_sram.u_macro         u_store_clock_gate.u_cell  1650     3    32.1    18.5    52.2    49.9   188.7      0     0.00
   u_store.g_work[3].u_sram.u_macro         u_store_clock_gate.u_cell  1650     3    42.5    28.9    62.6    66.3   174.2      0     0.00
   u_store.g_work[4].u_sram.u_macro         u_store_clock_gate.u_cell  1660     3    42.1    28.5    62.1    64.1   158.7      0     0.00
   u_store.g_work[5].u_sram.u_macro         u_store_clock_gate.u_cell  1650     3    17.3     3.6    37.3    31.7   202.7      0     0.00

Reading
-------

* Every macro and all its interface registers hang below one root gate, but for the BIST select (one register for every macro; ``func`` and ``bist`` hold it constant) and two bits of the picture configuration (``picture_config_q[31]`` and ``[32]``, for each working-store macro), which the check names and counts in the ``named`` column.
  Every macro signal pin is timed for setup at SS and hold at FF.
* The working store's tight side is the write data: 0.3 to 14.9 ps of setup at SS, against 34.2 to 102.4 ps on its reads, at leads of 9.6 to 42.5 ps at FF.
  Raising its leads to 40 ps at FF would take the write data of ``g_work[0]``, ``[1]``, ``[2]`` and ``[5]`` to about -49, -18, -3 and -33 ps at SS (the added lead times each macro's ratio of SS to FF lead; an estimate).
* The least read setup at SS is 34.2 ps (``g_work[1]``), and the least read hold at FF 158.7 ps (``g_work[4]``): the read side needs no lead.
* The input hold at FF is 21.1 ps or more on every macro.
  The cost of the late macro clocks is the hold-repair cells on their inputs: 594 cells that drive only one macro's pins, 47.2 um2 in all, of the block's 12,174 hold-repair cells (``grep -c`` of ``hold`` instances in ``build/dbf/eco.v``).
  They sit on the macros with a lead at FF below about 5 ps: the above-mode row (177 cells at -40.6 to -26.7 ps), the mode maps (159 at -10.1 to +2.3 ps) and the above-line store (256, of which 161 on ``g_above_line[7]`` at -18.1 ps); the working store and the left columns, at -8.6 to +42.5 ps, have two in all.
  Hold-repair cells that also drive other registers are not counted.

Bad inputs
----------

Both against the same database, each with a ``CHECKS_BUILD`` of its own under ``build/dbf/checks/bad/``:

* ``CLOCK_CONSTRAINTS=build/dbf/checks/bad/untimed_constraints``, the three modes' constraints with ``set_false_path -to`` the write data pins of ``u_store.g_work[1]`` added to ``func``: exit 2, "u_store.g_work[1].u_sram.u_macro has 256 signal pins untimed for setup at SS, first wd_in[0]", and the same for hold at FF.
* ``CLOCK_DB=build/dbf/checks/bad/macro_clock_moved/eco.odb``, the database with the clock pin of ``u_store.g_work[1]`` moved onto the clock net of ``u_bs.g_mode_map[0]`` by a short script of the layout tool: exit 2, "u_store.g_work[1].u_sram.u_macro hangs below u_bs_clock_gate.u_cell, but 1657 of its interface registers below u_store_clock_gate.u_cell, first u_store.g_work[1].u_sram.bist_addr_q[0]$_DFF_P_", at SS and at FF.

Floorplan check
---------------

In the same build, the project's floorplan check (``make check-floorplan``) read the placed DEF at 66.4% utilization and, with ``DBF_CHECK_DEF=build/dbf/final/dbf.def``, the final DEF at 67.9%, both passing; the flow starts at 66%.
Fill and decap cells do not count, and taps and repair cells do.
