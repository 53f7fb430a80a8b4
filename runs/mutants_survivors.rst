Function: mutant survivors and coverage on the closure RTL
==========================================================

We ran sign-off's function checks on commit d17189e, the RTL with one core reset synchronizer and the BIST pattern registers once per 64 bits.
The first two runs used the testbench as committed, and the last one the testbench with the new HEVC picture:

.. code-block:: text

   signoff run signoff/dbf.toml --only lock,design,bench,mutants --out build/s-mutants
   signoff run signoff/dbf.toml -j 2 --only lock,design,bench,coverage --out build/s-coverage
   signoff run signoff/dbf.toml -j 2 --seed 2 --only lock,design,bench,mutants --out build/s-mutants-seed2
   signoff run signoff/dbf.toml -j 2 --only lock,design,bench,coverage,mutants,gatesim --out build/s-final

The first run used the tool's default core count and the others were pinned to 2.

The check's own draw
--------------------

The mutant check passed at the bar over all modules and with one to spare in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 350 s
   pass all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   note: survivor 31 (all): rtl/dbf_filter.sv:51: the value after 'if (rst) begin' stuck at 0, in the logic of u_filter.res_valid

The RTL changes moved part of the draw.
The earlier cases still catch the store-control and CTU-walk mutants (15 and 94), and one survivor is new, the filter's ``res_valid`` held at 0 (31).
The other eight are the survivors that Verification, section Mutants, already answered, with the SRAM wrapper's now on line 26.
Every survivor's proof was cut off by its time limit, and every run passed with each mutant on.

We read the RTL around each survivor and ran the workload on sign-off's mutated netlist with the delay mutants on, to see what the ports show:

.. list-table::
   :header-rows: 1

   * - Mutant on
     - First output word (ns)
     - Last output word (ns)
     - ``ctu_cycles``
   * - none
     - 1,165.2
     - 21,584.4
     - 3,761
   * - 13 (written row reset in every cycle)
     - 1,363.1
     - 21,781.5
     - 3,761
   * - 101 (written row never advanced)
     - 1,363.1
     - 21,781.5
     - 3,761
   * - 106 (unused word taken as an above-row word)
     - 1,165.2
     - 21,584.4
     - 3,761
   * - 31 (filter result valid held at 0)
     - 1,165.2
     - 21,584.4
     - 3,761

Mutants 13 and 101 only delay the first CTU by 279 cycles, and every interval between CTUs is the same, so only the latency changes, which the specification does not bound.
Mutant 31 cannot change a port, because the store's busy flag covers every cycle in which ``res_valid`` is high.
None of the nine changes a port within the specification's rules, so each is answered by its reasoning in Verification, section Mutants.
The all-module count sits at its bar, so a later RTL change that moves the draw can fail the check.

A second draw
-------------

With ``--seed 2`` the committed testbench failed the all-module bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1140 s
   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   pass control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   note: survivor 12 (all): rtl/dbf_decision_table.sv:173: u_decision.g_table[0].u_table.beta_sum[2] stuck at 0 in 'beta_sum > $signed({2'b00, beta_limit})'

Survivor 12 was a real gap.
In HEVC a beta index sum of 52 to 55 then escapes the clip to 51, and no run put an HEVC edge there, because QP and the slice offsets were drawn around the middle of their ranges.
We added a fourth picture to the ``hevc`` run, 256x128 4:4:4 with 64 CTUs, QP from 46 to 51 and slice offsets from 1 to 3, drawn through a new generator flag so that no other picture changes.
On that draw's mutated netlist, built with the new testbench:

.. list-table::
   :header-rows: 1

   * - ``hevc`` seed
     - Without a mutant
     - With mutant 12
   * - 1
     - pass
     - fail, 377 samples of the new picture differ
   * - 2, 3
     - pass
     - fail, 3 samples of the first picture differ
   * - 4
     - pass
     - fail, 87 samples of the new picture differ
   * - 5
     - pass
     - fail, 24 samples of the second picture differ
   * - 6
     - pass
     - fail, 66 samples of the new picture differ

A first try with 128x64, QP from 44 and offsets from -6 to 6 differed in 1 sample with seed 1, and with seed 4 the mutant passed, because the picture's two slices could both miss the window.
The other survivors of that draw are listed, with the reason why no port shows them, in Verification, section Mutants.
The whole check was not repeated with ``--seed 2`` on the new testbench.

The last check
--------------

With the new picture the check's own draw gave the same verdict for every mutant, and the other checks passed as before, gatesim aside (see the record of the gatesim runs):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 450 s
   PASS  coverage     3 of 3 items passed, 456 s
   OPEN  gatesim      12 of 13 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 1561 s
   pass all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   lines_percent 98.81, branches_percent 97.61, rtl_simulation_s 20.2

Coverage was the same in the coverage run before the change.
The check times are wall times on a loaded machine with 2 cores, with the checks sharing them.

In the last check the twelve runs took 20.2 s of processor time, against 40 s and 20.7 s before the change, with the ``hevc`` run at 1.26 s instead of 0.91 s.
