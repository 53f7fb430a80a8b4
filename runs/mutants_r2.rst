Mutant survivors at R = 2 and R = 4
===================================

The function runs of the derivative (run ``r2_function``) and of R = 4 on the same RTL and testbench left six survivors at R = 2 and seven at R = 4.
They are the same mutants at both R, apart from the filter's ``res_valid`` held at 0, which only the R = 4 draw holds.
We read the RTL around each of them and ran the testbench with each applied by hand, to find out whether a test at the ports can catch it.
None can, so no case was added and the testbench is unchanged.
The reason for each is in Verification, section Mutants.

Mutants by hand
---------------

Each mutant was written into its own scratch copy of ``rtl/``, with the working tree's testbench and model, and built as sign-off's bench check builds it, with ``DBF_ROWS=2`` for the derivative.
Where sign-off's mutant sits in one instance only, a parameter set by that instance alone carries the edit.

.. list-table::
   :header-rows: 1

   * - R = 4
     - R = 2
     - Edit in the scratch copy
   * - 10
     - 10
     - ``above_rdata[read_macro] ^ (128'd1 << 35)`` in the true arm of the capture in ``dbf_bs_copy.sv``
   * - 30
     - 31
     - ``tc_entry[3]`` forced to 1 in ``g_table[1]`` only
   * - 31
     - not drawn
     - ``res_valid <= 1'b0`` in place of ``res_valid <= s5_valid``
   * - 96
     - 95
     - ``if (!(!rst && config_load))`` on the shadow load
   * - 99
     - 98
     - ``1'b1`` in place of ``p_exists`` in ``row_boundary``
   * - 106
     - 106
     - word 3 taken as valid in ``g_uses_above``
   * - 108
     - 107
     - ``bist_we_q`` inverted at both its readers in ``g_mode_map[0]`` only

All twelve runs passed with every mutant at both R, 156 runs in all, and no mutant changed a line of any run log apart from the file paths.
Every picture's completion cycle, every interval between CTUs and every CTU latency stayed as without a mutant, for example in the R = 2 workload:

.. code-block:: text

   picture workload (number 0) complete at cycle 59255: 12288 words, longest CTU interval 7470, CTU latency 6966 cycles
   CTU latency over 8 CTUs: longest 6966 cycles, 6966 with held cycles, bound 7662
   FIGURE ctu_cycles 7470
   BENCH PASS

Mutant 106 was the one that could have moved a port, because it makes the requests of a CTU's bottom block row wait for the copy into the above mode row.
That copy is over long before the walk reaches the bottom row, and no output word moved.
The configuration mutant (96 and 95) could only show through a register write at the ``clk_reg`` edge just before the shadow load, and the ports give no event that places that edge.

The function checks
-------------------

We then ran sign-off's function checks on the working tree, side by side with 4 cores each:

.. code-block:: text

   signoff run signoff/dbf.toml -j 4 --only lock,design,bench,coverage,mutants --out build/s-surv-r4
   signoff run signoff/dbf_r2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/s-surv-r2

Both passed every check, with the same draw and the same survivors as before:

.. code-block:: text

   R = 4  PASS  mutants      2 of 2 items passed, 682 s
          pass all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
          pass control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   R = 2  PASS  mutants      2 of 2 items passed, 649 s
          pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
          pass control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - R = 4 before
     - R = 4 now
     - R = 2 before
     - R = 2 now
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20
     - 16 of 20
     - 16 of 20
   * - ``ctu_cycles``
     - 3,761
     - 3,761
     - 7,470
     - 7,470
   * - longest CTU latency
     - 3,257
     - 3,257
     - 6,966
     - 6,966
   * - line and branch coverage
     - 98.8%, 97.6%
     - 98.8%, 97.6%
     - 98.8%, 97.5%
     - 98.8%, 97.5%
   * - twelve runs, processor seconds
     - 21.1
     - 22.0
     - 38.9
     - 38.4

The bench time is the sum of the simulator's processor time over the twelve runs in the bench check, on a machine shared with other work.
At R = 2 it stays under the 40 s that sign-off asks for, with little to spare, so a later case there must again be cheap.

Not checked here: the hand edits are our own forms of sign-off's mutants, not its mutated netlist, and no run used a ``clk_reg`` period other than 5.0 ns.
Gate-level simulation was not run.
