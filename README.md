# Bradingo-DBF

Bradingo-DBF is the screen-content deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
It takes reconstructed 4x8 sample segments and 64-bit mode records CTU by CTU, filters the vertical and then the horizontal edges by the VVC or HEVC-SCC rules, and sends the final samples to the SAO stage.
It is one flat block (top module `dbf`) in ASAP7 with 24 SRAM macros, at 1.41 GHz at SS 0.63 V 100 C, and handles 8K at 144 Hz in 4:4:4 or 4:2:0 with 128x128 or 64x64 CTUs.

![Routed layout: above-line store and above mode row in the north band, working store, mode maps and left columns in the south band, standard cells in the middle band, pins on the west, east and south edges](doc/images/layout.png)

The picture is drawn from the release 1.4 base's GDS by `make picture` (flow/picture.py); the revisions' (doc/images/layout_eco1.png, layout_eco2.png) differ from it in metal only.

**Release 1.5 (commit 5381701)** repairs the BIST result crossing in both delivered layouts. A test whose end falls inside a register reset now reports its result after the reset, a passing test that a core reset follows before the result is captured keeps pass 1, and overlapping resets leave `BIST_STATUS` at 0 (doc/interface.rst, section Registers; doc/clocks_resets.rst, section BIST start and result). The RTL and testbench changes are the patch eco/eco2; the new register-reset and core-reset cases fail on the released RTL and on eco1 (32 cases), the overlapping-reset and power-on cases pass on both as they should, and every case passes with the patch. The product is now the metal revision eco2, made on eco1 in M1 to M7 alone with 19 spare gates, 12 spare buffers and 3 bank flops, so its base layers are release 1.4's and its digest holds. The derivative, which has no spares, is delivered as eco2_r2: the same change made on its release 1.4 layout after placing 130 cells of the spare mix in the fill, with no standing cell moved. On the development build, whose base, eco1 and derivative ECO DEFs are release 1.4's byte for byte, `signoff run --record` gave `SIGNOFF PASS dbf_eco2: 30 passed` and `SIGNOFF PASS dbf_eco2_r2: 30 passed`; every own check of both passes (runs/eco2_bist_crossing.rst). CI now runs coverage and mutants on both delivered revisions' patched RTL, and `.ci/run` with an empty `HOME` passed 26 of 26 steps in 23 min 12 s on a clean clone of 5381701 (runs/ci_five.rst). The interface specification also states ten outcomes that a reader had to guess (doc/interface.rst). The commits after 5381701 change only the README, run records and runs/signoff.csv.

Open at release 1.5: no `--release` run and no clean-checkout build were made for it; its figures come from the development build. `make signoff` was not run as one target. CI builds eco2_r2's layout in no step, because it rests on the derivative's routed layout, which CI builds only through the clock tree; `make signoff` builds it. The project's own equivalence of eco2_r2's layout netlist did not decide (exit 2) with registers free or paired, because of the derivative's copies of clock gates; sign-off's equiv and rtl checks prove it. `ID` is unchanged by eco2, so software cannot tell eco2 from eco1 or eco2_r2 from dbf_r2. The figures on macro paths and the macro power rest on the typical-only SRAM views and are estimates. The twelve bench runs take about 40 s at R = 2 against an aim of 32 s (runs/bench_speed.rst).

## Targets and measured results

The product is the revision `dbf_eco2`, made on the revision `dbf_eco1` of the release 1.4 base `dbf`. The rows marked eco2 come from eco2's sign-off run with `--record` on the development build (commit bf48d9f's inputs, run `eco2 dev signoff`) and the `make` rows from its own checks on that build; the rows marked base come from the base's release 1.4 `--release` run (runs/release14.rst), whose layout the development build rebuilt byte for byte, unless the row names another run.
Figures on paths through a macro, and the macro share of power and IR drop, rest on the typical-only SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| worst-case CTU, `ctu_cycles` x R | at most 15,360 | 3,761 x 4 = 15,044 | eco2 sign-off bench |
| R (rows per cycle) | 2 to 4 | 4 | eco2 sign-off bench |
| synthesized cells at R = 4 | at most 1.5 times the plan (size check); about 90,000 in the specification, first planned at 74,000 | base 88,077 (sign-off counts 87,917 without buffers and ties); eco2's patched RTL 88,047 (sign-off counts 87,929), synthesized for equivalence only | sign-off size |
| spare cells, not counted above | a group on every tile with room, a bank of 16 flops on each ungated clock | 110 groups and both banks, 1,796 cells, 233.16 um2, 0.22% of the core and 1.27% of the 18,309 um2 of standard cells in the final layout; eco1 uses 63 gates, 16 buffers and 13 bank flops of them, and eco2 19 gates, 12 buffers and 3 bank flops more | `make check-floorplan`, runs/spares_base.rst, runs/eco1_metal.rst, runs/eco2_bist_crossing.rst |
| die area (outline frozen at RTL freeze, 414.72 x 261.36 um) | at most 108,400 um2 | 108,391 um2 | eco2 sign-off goals |
| utilization at the floorplan | 66% sizes the outline (flow setting, held by the floorplan check) | 65.0% of the frozen core with the released netlist | floorplan stage log (same netlist since release 1.1) |
| utilization after the spare stage, taps and repair cells counted | 65.5% to 75% (floorplan check) | 66.6% with spares, 66.4% without | `make check-floorplan` |
| utilization of the final layout, fill and decaps not counted | 65.5% to 75% (floorplan check) | 68.0% with spares, 67.8% without | `DBF_CHECK_DEF=build/dbf/final/dbf.def make check-floorplan` |
| metal revision | no cell added, moved or removed; base layers, pins, pin order, outline and ports kept | eco2 against eco1: 0 cells added, moved, removed or resized; base layers, pins, pin order, outline, ports and the M8, V8 and M9 layers unchanged; 109 nets rerouted | eco2 sign-off frozen and goals |
| setup slack, SS, func and bist, extracted, 5% OCV | at least 0 | +6.6 ps (base +6.6 ps; release 1.3 +7.8 ps, runs/spares_base.rst) | eco2 sign-off slack |
| hold slack, every mode and corner | at least 0 | +8.6 ps (FF) (base +8.6 ps) | eco2 sign-off slack |
| register clock-pin slew at TT | at most 60 ps | 56.4 ps worst, no register clock pin over | eco2 sign-off clocks |
| port skew at the port registers | within the port budgets | 18.0 ps worst on `clk_core` (limit 35.5 ps), 0 of 934 port registers over | eco2 sign-off clocks |
| slew, capacitance and fanout | Liberty's and the SDC's limits | no pin over in any mode and corner; worst slew 297 ps at SS (limit 320 ps), on an input of a spare that eco2 uses | eco2 sign-off electrical |
| static IR drop per rail at the workload's power | at most 2.4% | 1.02% (7.1 mV) | eco2 sign-off ir |
| power on the workload, extracted | (figure) | 184.9 mW at TT, macros estimated | eco2 sign-off power |
| router DRC, DRC deck, LVS, routing | clean | 0 router markers; DRC deck, LVS and routing pass | eco2 sign-off routing, drc, lvs |
| equivalence, RTL match, crossings, structure | pass | pass; the revision's netlist is also equivalent to the patched RTL in the project's own equivalence job | eco2 sign-off equiv, rtl, crossings, structure; `make DBF_CONFIG=dbf_eco2 equivalence` |
| bench on RTL and both netlists | every run | 12 runs pass on the patched RTL (eco1's cases inside three of them, eco2's inside `bist`), and on the synthesized and final netlists; `bist` also passes from four random start states | eco2 sign-off bench, gatesim; `make DBF_CONFIG=dbf_eco2 bist-random-start` |
| line and branch coverage | at least 90% | 98.8% and 97.6% of the patched RTL | eco2 sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 on the patched RTL; of seven hand mutants of the new logic five fail the bench, and two differ only where a synchronizer resolves late (doc/verification.rst, section Revision eco2) | eco2 sign-off mutants |
| CTU latency, last input word to the window's last output word (doc/interface.rst, section Latency) | at most the measured figure plus 10%, in every run | 3,257 cycles, bound 3,582 | eco2 sign-off bench |
| SLVT cells | at most 35% | 14.87% | `make DBF_CONFIG=dbf_eco2 check-slvt` |
| flops behind clock gates | at least 95% | 99.37% (20,634 flops with the 32 bank flops; the 220 grid flops with a tied clock are not clocked and not counted) | `make DBF_CONFIG=dbf_eco2 check-gating` |
| idle and quarter-rate standard-cell power | at most 15% and 40% of full load | 1.3% and 35.3% | `make DBF_CONFIG=dbf_eco2 check-power` |
| SRAM selected without a read or write | never | never, in the three power runs | `make DBF_CONFIG=dbf_eco2 check-sram-select` |
| scan shift through every chain | all 16 | 16 of 16, with the 16 used spare flops stitched in, as the revision's chain description gives them | `make DBF_CONFIG=dbf_eco2 check-scan` |
| memory BIST on the routed netlist | every macro passes | 24 of 24 pass | `make DBF_CONFIG=dbf_eco2 check-bist` |
| no control output unknown after reset | none | none, on the netlist and the RTL | `make DBF_CONFIG=dbf_eco2 check-xprop` |
| SRAM clocks (doc/clocks_resets.rst, section SRAM clocks) | each macro below the same root gate as its interface registers, every macro signal pin timed | 24 of 24 macros below their root gates, every pin timed | `make DBF_CONFIG=dbf_eco2 check-clocks` |
| timing model against the block, SS and FF | within 2 ps per port | -0.62 ps worst at SS, -0.49 ps at FF | `make DBF_CONFIG=dbf_eco2 check-model` |

The power table for the top level (standard cells, clock tree and macros at TT and SS, full load, quarter rate and idle) is in doc/integration.rst, section Power.

## Status

RTL freeze was declared at commit e6082c2, with the outline that the flow now keeps for every netlist: a core of 410.40 x 257.04 um inside a die of 414.72 x 261.36 um (108,391 um2).
Three RTL changes followed it, each for a reason from a report or a review, each passing the bench, mutants, coverage and equivalence:

- one core reset synchronizer with a replicated third stage, so that the four reset copies assert and release in the same cycle (design review S4; sign-off crossings passes);
- the above-line write registers once per half row and the BIST pattern registers once per 64 bits, which cleared the 46 router markers and 16 LVS shorts at the channel mouth (runs/closure_base.rst);
- the boundary-strength unit's 8-entry parameter FIFO and credit counter removed (846 RTL flops), because the store's 16-entry FIFO and request count already reserve an entry for every answer; every bench figure is unchanged (design review S5, runs/fifo_params.rst).

R is 4 because of the rate.
8K at 144 Hz is 2,040 CTUs a frame, which leaves 4,800 cycles a CTU at 1.41 GHz, and a worst-case CTU needs 6,144 filter cycles at R = 2 and 3,072 at R = 4 (the workload run measures 7,470 and 3,761).
The top parameter `ROWS` takes 2 or 4 (any other value stops elaboration). At R = 2 the store, its schedule and the decision unit are those of R = 4, the loop steps every second cycle, and a two-lane filter array takes each segment in two beats (doc/specification.rst, section Two rows per cycle).
The specification first planned about 74,000 cells; the synthesis of the frozen RTL has 90,691, and the specification now gives about 90,000 rather than the design being cut or padded.
By unit, from the synthesis of the RTL of release 1.2 at R = 4 and of release 1.3 at R = 2 (runs/cells_by_unit.rst, generated by scripts/cells_by_unit.py), each gate counted with the nearest register or macro pin that it feeds; the spare cells of release 1.4 are not synthesized and not counted here:

| Unit | R = 4 cells | R = 4 flops | R = 2 cells | R = 2 flops |
|---|---|---|---|---|
| filter array (`u_filter`, four or two lanes) | 31,167 | 5,212 | 15,565 | 2,608 |
| segment hold and result assembly (`u_filter_halves`, R = 2 only) | | | 3,243 | 1,302 |
| store controller (`u_store`, without its SRAM wrappers) | 28,420 | 11,272 | 28,516 | 11,310 |
| SRAM wrappers, BIST port multiplexers at the macro pins | 7,641 | 0 | 7,661 | 0 |
| SRAM wrappers, BIST compare and fail flags | 4,954 | 416 | 4,951 | 416 |
| SRAM wrappers, BIST bus and pattern registers | 527 | 472 | 529 | 472 |
| boundary strength (`u_bs`, without its SRAM wrappers) | 8,473 | 1,987 | 8,449 | 1,987 |
| decision (`u_decision`) | 5,650 | 850 | 5,825 | 850 |
| register unit, BIST controller, synchronizers and top | 1,245 | 393 | 1,257 | 393 |
| SRAM macros | 24 | | 24 | |
| total | 88,101 | 20,602 | 76,020 | 19,338 |

R = 2 comes nearest the first planned 74,000 cells, but it saves 13.5% rather than a third, because only the filter array depends on R, and it rates the decoder at about 90 Hz for 8K, so the product stays at R = 4 (doc/specification.rst).
The frozen netlist's split (runs/docs_cell_count.rst) differs from the R = 4 column by the RTL changes after the freeze and by a few tens of border gates.
The BIST logic in the wrappers is about 13,600 cells of that.

The closure, class by class, is recorded in runs/ (one row each in runs/runs.csv):

- routing and LVS: runs/closure_base.rst;
- setup: read repeaters on long macro outputs and root-gate copies for the SRAM clock lead (runs/clock_read_lead.rst), the ECO's SLVT swap on the routed block (runs/signoff_third.rst), and at R = 2 a copy of an inferred gate beside a far register that launches a tight path (runs/r2_wake_closure.rst);
- clock tree: gates sized by their flops' slew (runs/clock_slew.rst) and split in the ECO where their flops lie far apart (runs/closure_final.rst), and tree buffers split in the ECO where their registers' slew at TT is over 57 ps (runs/r2_wake_closure.rst);
- static IR: M8 and M9 straps of 2.0 um every 6.25 um, centred between the bumps (runs/grid_upper_straps.rst);
- test: the scan trace counts clock inverters, the ECO writes the chain description (`build/dbf/reports/scan_chains_eco.txt`), and BIST runs on the routed netlist (runs/test_scan_polarity.rst, runs/test_bist.rst);
- function on netlists and mutants: runs/mutants_survivors.rst, runs/mutants_gatesim.rst;
- macro clocks: the per-macro table and the rule that replaced the plan's lead of 40 to 60 ps (runs/macro_clock_rule.rst);
- whole sign-off runs: runs/signoff_first.rst, runs/signoff_second.rst, runs/signoff_third.rst, runs/signoff_closing.rst, and from a clean checkout runs/signoff_clean.rst (release 1.0) and runs/signoff_release11.rst (release 1.1);
- spare cells and the metal revision: runs/spares_base.rst (the spare stage, the far-register gate copy that the base took from the derivative, and the checks seen to fail), runs/eco1_metal.rst (each attempt at the revision, with its cause and fix), and runs/eco2_bist_crossing.rst (the BIST result crossing as eco2 and eco2_r2, the derivative's new layout that was not kept, and the mappings and stitching tried);
- CI: runs/ci_release.rst (a CI run that failed in the ECO stage, most likely on a full disk, the same commit passing on a clean clone, and the release 1.1 commit passing on a clean clone with each step's time); runs/ci_both.rst (both configurations side by side, 12 of 12 steps in 20 min 34 s on a clean clone of 1acbd29); runs/ci_three.rst (the three configurations, the derivative through the clock tree); runs/ci_five.rst (the five configurations of release 1.5).

Open:

- The pending list is empty and removed; the revision's slew row of the first release 1.4 landing was closed by the rectifying mapper (runs/eco1_metal.rst). The product's one row up to release 1.0, the SRAM clock lead of 40 to 60 ps at FF, was a figure of the plan that 22 of 24 macros missed; the per-macro paths show that the working store's write data, not its read, is the tight side, and that the late macro clocks cost 594 hold-repair cells, so release 1.1 replaces the window by a rule that fixes no lead (runs/macro_clock_rule.rst, design review S6). The derivative's one row, the port skew of scan chain 11's head, was closed at its cause for release 1.2 (runs/r2_chain_ends.rst).
- Macro timing and power rest on typical-only SRAM models and are estimates.
- CI builds the derivative through the clock tree only, since its routing and ECO alone take over half an hour at the pinned thread count, and so builds no layout of eco2_r2; `make signoff` builds both (runs/ci_three.rst for the cut).
- Release 1.5's figures come from the development build; no clean-checkout build or `--release` run was made for it, and `make signoff` with `--record` was not run as one target.
- The project's own equivalence of eco2_r2's layout netlist to its synthesized netlist is undecided (exit 2): with registers free it found no register relation within 120 s nor within 1,200 s, the derivative's copies of clock gates having no partner, and with registers paired it stopped on registers behind a clock gate that the new synthesis groups otherwise. Sign-off's equiv and rtl checks compare it register by register.
- `ID` is unchanged by eco2, so the register port does not tell eco2 from eco1 nor eco2_r2 from dbf_r2.
- Two of seven hand mutants of eco2's new logic pass the bench, because they differ from the design only where a synchronizer resolves late, which the simulation never does (doc/verification.rst, section Revision eco2).
- The bench at R = 2 is above the aim of 32 s (section Derivative at R = 2).
- At R = 2 the ECO's split of one tree buffer below an inferred gate left its 15 output-unit registers 145 to 165 ps after the clock's mean at SS, because the copy loads the gate's output with a long branch; timing passes, but the skew is a cost (runs/r2_wake_closure.rst, section Weakness of the buffer split).
- The ECO's slew repair on the last extraction is one round: on the derivative it left 3 of 16 misses, which the following setup round's routing cleared, so its end result rests on the sign-off run's electrical check (runs/r2_wake_closure.rst).
- Every surviving mutant at both R was applied by hand in the twelve runs and moves no port by a cycle; each reason is in doc/verification.rst, section Mutants (runs/mutants_r2.rst).

The design is flat, so there is no hierarchy to time flat.

## Derivative at R = 2

The derivative `dbf_r2` is the same block at two rows per cycle: the same top module, clocks, modes, ports, pin sides and 24 macros, with its own design description (designs/dbf_r2.json, define `DBF_ROWS=2`), sign-off configuration (signoff/dbf_r2.toml with the locked signoff/dbf_r2.limits.toml, which carries its outline), build folder (build/dbf_r2) and hand-off views (handoff/dbf_r2/). `make DBF_CONFIG=dbf_r2 <target>` runs any flow, check or sign-off target for it. It was first signed off at release 1.2, and release 1.3 signs off its layout with the per-segment wake; its notes for a top level are in doc/integration.rst, section Derivative at R = 2.

![Routed layout of the derivative: the same bands as the product, with the macro pairs face to face and six channels of 11.61 um](doc/images/layout_r2.png)

The derivative is delivered as its revision `dbf_eco2_r2` (signoff/dbf_eco2_r2.toml with the same locked limits, designs/dbf_eco2_r2.json, build/dbf_eco2_r2, handoff/dbf_eco2_r2/): the BIST result crossing of eco2 made on the derivative's release 1.4 layout, after 130 cells of the spare mix were placed in its fill beside the BIST and register units (doc/floorplan.rst, section Spare cells). Its figures below come from its sign-off run with `--record` on the development build (run `eco2_r2 dev signoff`) and its own checks there; the table after them holds the derivative's release 1.3 figures, which the revision keeps unless this one gives another.

| Figure | Limit | dbf_eco2_r2 | Run |
|---|---|---|---|
| worst-case CTU, `ctu_cycles` x R | at most 15,360 | 7,470 x 2 = 14,940 | sign-off bench |
| CTU latency | measured plus 10% | 6,966 cycles, bound 7,662 | sign-off bench |
| synthesized cells of the patched RTL | at most 98,600 | 76,053 (sign-off counts 75,898) | sign-off size |
| revision | no standing cell moved or removed; pins, pin order, outline, ports and M8 to M9 kept | 0 moved or removed, 124 added, 135 nets rerouted | sign-off frozen and goals |
| setup and hold slack, extracted, 5% OCV | at least 0 | +9.7 ps (SS), +4.9 ps (FF) | sign-off slack |
| register clock-pin slew at TT, port skew | at most 60 ps, 35.45 ps | 58.8 ps; 23.9 ps, 0 of 934 port registers over | sign-off clocks |
| slew, capacitance and fanout | Liberty's and the SDC's limits | no pin over; worst slew 296.6 ps at SS | sign-off electrical |
| static IR drop, power on the workload | at most 2.4%, (figure) | 1.01% (7.1 mV), 162.3 mW at TT | sign-off ir, power |
| line and branch coverage, mutants | at least 90%; 26 of 30, 14 of 20 | 98.8% and 97.5%; 28 of 30, 16 of 20 | sign-off coverage, mutants |
| routing, DRC, LVS, equivalence, RTL match, crossings, bench and netlist simulation | pass | pass; `bist` also from four random start states | sign-off; `make DBF_CONFIG=dbf_eco2_r2 bist-random-start` |
| own checks | as for `dbf_r2` | all pass: SLVT 17.95%, gating 99.32%, idle 2.1% and quarter rate 37.8% of 49.77 mW, 16 chains with the 3 used bank flops, 24 of 24 macros, models within 1.00 ps at SS and 0.74 ps at FF | `make DBF_CONFIG=dbf_eco2_r2 checks` |

Every figure comes from the release 1.3 run on a clean checkout of 4680061 (run `release13`, runs/release13.rst) unless the row names another run. Release 1.4's clean build gave its ECO DEF byte for byte (runs/release14.rst).

| Figure | Limit | dbf_r2 | Run |
|---|---|---|---|
| worst-case CTU, `ctu_cycles` x R | at most 15,360 | 7,470 x 2 = 14,940 | sign-off bench |
| 64x64 CTU inside a row, `ctu64_cycles` | (figure; 84.9 Hz for 8K) | 2,052 | sign-off bench, run `bench_speed` |
| CTU latency | measured plus 10% | 6,966 cycles, bound 7,662 | sign-off bench |
| synthesized cells | at most 98,600 | 76,020 (sign-off counts 75,996) | sign-off size, synthesis log |
| die area (outline locked at the derivative's RTL freeze, 494d982) | at most 104,610 um2 | 104,601 um2 (406.944 x 257.04 um), core 402.624 x 252.72 um | sign-off goals |
| utilization of the final layout | (figure) | 68.5% of the core, macros counted | sign-off placement |
| line and branch coverage | at least 90% | 98.8% and 97.5% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants |
| setup slack, SS, func and bist, extracted, 5% OCV | at least 0 | +9.7 ps (release 1.2: +16.0 ps; the flow repairs to 5 ps, runs/r2_wake_closure.rst) | sign-off slack |
| hold slack, every mode and corner | at least 0 | +4.9 ps (FF; release 1.2: +8.8 ps, the ECO's hold margin is 5 ps) | sign-off slack |
| register clock-pin slew at TT | at most 60 ps | 58.8 ps worst, none of 19,338 pins over | sign-off clocks |
| port skew at the port registers | 35.45 ps | 24.0 ps worst on `clk_core`, 0 of 934 port registers over; every scan chain's ends within 17.7 ps | sign-off clocks, `scripts/chain_end_skew.py` |
| static IR drop per rail | at most 2.4% | 1.01% (7.1 mV) | sign-off ir |
| power on the workload, extracted | (figure) | 162.3 mW at TT, macros estimated | sign-off power |
| router DRC, DRC deck, LVS, routing | clean | 0 router markers; DRC deck, LVS and routing pass | sign-off routing, drc, lvs |
| bench on RTL and both netlists | every run | 12 runs pass on the RTL, and on the synthesized and final netlists | sign-off bench, gatesim |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off equiv, rtl, crossings, structure |
| idle and quarter-rate standard-cell power | at most 15% and 40% of its own full load | 2.1% and 37.8% of 49.73 mW of standard cells at TT | `make DBF_CONFIG=dbf_r2 check-power` |
| SLVT cells, flops behind clock gates | at most 35%, at least 95% | 17.97%, 99.49% | `make DBF_CONFIG=dbf_r2 checks` |
| scan, BIST, four-state reset, SRAM select, macro clocks, timing model | as for `dbf` | all pass: 16 chains traced and shifted, 24 of 24 macros, no unknown control output, no idle select, every macro below its root gate with every pin timed, models within 1.00 ps at SS and 0.74 ps at FF | `make DBF_CONFIG=dbf_r2 checks` |

- The derivative's first sign-off run failed one port register: the head of scan chain 11, 45.7 ps after the mean, below an inferred gate whose routed output net came out 70% heavier than the tree's estimate. Stitching picks chain ends by location before the tree exists, so the ECO now moves any chain end whose clock arrives more than 25 ps from its domain's mean, on extracted wires, by rewiring SI pins alone (doc/floorplan.rst, section Scan; runs/r2_chain_ends.rst). No end of the product moved, so its layout is unchanged.
- The quarter rate was read by unit, clock and clock-tree part (`make power-by-unit`, doc/integration.rst). The registers of the two-lane array, its 512-bit hold and result assembly included, load only with a valid segment behind fine gates and were never clocked between CTUs. The excess over the work's 25% is the clock trunk and root-gated registers, because the store's busy holds the root gates open for a whole picture (runs/r2_quarter_power.rst). From release 1.3 the decision and filter gates at R = 2 open only while a segment is in flight, and the quarter rate reads 37.8%. The store's and the boundary-strength unit's gates keep the store's busy, as the product's do.
- The first layouts from that RTL missed setup on the working store's write data: its select register `write_second_q` sat 190 to 207 um from its inferred gate and took its clock 45 to 55 ps late from a lone far leaf. The tree stage now gives a far register that launches a tight path a copy of its gate, set for the derivative only (runs/r2_wake_closure.rst). The first release attempt then failed sign-off's slew check on four SI pins of moved chain ends and its clock slew check on ten register clock pins below three tree buffers at TT; the ECO now checks slew on its last extraction and splits tree buffers judged at TT, and neither touches the product's layout.
- The bench at R = 2 takes 36.3 to 40.7 s as sign-off reports it (40 s, which sign-off gives as a note). The testbench's own code is about 4% of that: the scoreboard now works by table lookups, which saved 0.2%, and the SRAM wrappers' per-bit BIST loops take most of the rest; written as vector expressions in a scratch copy they brought the twelve runs to 7.3 s, which is an RTL change and was not made (runs/bench_speed.rst).
- CI builds and checks both configurations side by side (runs/ci_both.rst): `ci: 12 passed, 0 failed` in 21 min 33 s on a clean clone of 28af5db with an empty `HOME`.

## Release 1.5

Release 1.5 (commit 5381701) carries the repair of the BIST result crossing as the revision eco2 of the product and eco2_r2 of the derivative, the interface specification's new outcomes, and CI's coverage and mutants on both revisions (runs/eco2_bist_crossing.rst). The base, eco1 and the derivative are release 1.4's layouts, unchanged; the development build rebuilt each of them byte for byte (ECO DEFs 1ff1b75dec33e4eb894dcac80b745671, 07471e1cdd852cfe0c026fdcc60a72a3 and 9bfd655a5db091964b3ac27a33e6ce11), and eco1 with the changed mapper too.

- eco2, development build, `signoff run signoff/dbf_eco2.toml -j 8 --record`: `SIGNOFF PASS dbf_eco2: 30 passed; not applicable: antenna, levels, faults, record`, with frozen 8 of 8 against eco1's final layout and the goals cells added, moved and removed 0; 109 nets rerouted, setup +6.6 ps, hold +8.6 ps, worst slew 297 ps at SS (limit 320 ps). Its own checks all passed (SLVT 14.87%, gating 99.37%, idle 1.3% and quarter rate 35.3%, models within 0.62 ps).
- eco2_r2, development build, `signoff run signoff/dbf_eco2_r2.toml -j 8 --record`: `SIGNOFF PASS dbf_eco2_r2: 30 passed; not applicable: antenna, levels, faults, record`, with frozen 8 of 8 against the derivative's final layout (placement, pins, pin order, outline, ports and M8 to M9 unchanged) and no cell moved; 124 cells added as the check counts them and 135 nets rerouted; setup +9.7 ps and hold +4.9 ps as release 1.3's, worst slew 296.6 ps at SS. A first run failed only its frozen check, on a fill exception that matched no change; the configuration no longer has it. Its own checks all passed (SLVT 17.95%, gating 99.32%, idle 2.1% and quarter rate 37.8%, models within 1.00 ps).
- CI: `.ci/run` with an empty `HOME` on a clean clone of 5381701: `ci: 26 passed, 0 failed` in 23 min 12 s, the last 12 minutes beside eco2_r2's sign-off run; every layout that it built equals the development build's (runs/ci_five.rst).
- The derivative was first tried as a new layout from the patched RTL; its route stage read -132.95 ps of setup on the working store's write data and it was not kept. Its release 1.4 layout takes the change instead, as the product's does.
- The first product mapping missed setup by 86.86 ps on a reset path through a stand-in inverter and two buffers in series; the mapper now takes an inverter's input as its net's other polarity and buffers a net of many loads by groups, options that eco1's mapping does not take.

Changed since 1.4:

- eco/eco2 (RTL and testbench patches), signoff/dbf_eco2.toml and signoff/dbf_eco2_r2.toml with designs/dbf_eco2.json and designs/dbf_eco2_r2.json, and handoff/dbf_eco2/ and handoff/dbf_eco2_r2/.
- The mapper reads the mapping report of a revision below it, counts a spare that an earlier revision wired as used, and changes one shared base net for many registers or a clock gate's enable, proved by z3 (flow/eco_patch.py).
- flow/eco_cells.tcl places cells of the spare mix for a revision of a layout without spares; flow/metal_eco.tcl stitches a bank flop hung on a built tree beside a flop of its own leaf; the floorplan check holds a revision's own banks.
- `make bist-random-start`; the patched sources of a configuration apply several patches in order (`make patched-sources`).
- CI runs five configurations (doc/own_checks.rst, section CI), and `make signoff` builds each layout's revisions in order.
- doc/interface.rst states the outcomes of a cut bottom CTU, the words sent, input independence, a lowered valid, the order error, unlisted bits, a request caught by a register reset, `STATUS` core busy, `clk_reg` below 28 MHz, and the BIST result across both resets.

## Release 1.4

Release 1.4 was first landed at commit 2a253d5 with the revision open on slew, and is completed at commit 2b4dd02, whose revision was rebuilt with the rectifying mapper; the base and the derivative are those of the first landing. It carries the product's base with spare cells, the base's digest, the metal revision eco1 as the product, and the derivative of release 1.3, unchanged (runs/release14.rst).

- A clean clone of b5aaad0 with an empty build folder built the base and the derivative side by side and then the revision on the base's final database; the commits after it change CI, the equivalence job's file handling, documents and run records, and no build input. The base's ECO DEF is 1ff1b75dec33e4eb894dcac80b745671 and its digest equals handoff/dbf_base_layers.txt; the revision's is fee5c84e6cc31923955c7e0624573e82; the derivative's is release 1.3's (9bfd655a5db091964b3ac27a33e6ce11).
- The revision, first landing: `signoff run signoff/dbf_eco1.toml --record` gave `SIGNOFF OPEN dbf_eco1 (not signed off): 29 passed; open: electrical`, with 67 spare pins over the slew limit at SS and 1,718 nets rerouted.
- The revision, released: rebuilt on the release build from commit 7a1f861 (ECO DEF 07471e1cdd852cfe0c026fdcc60a72a3, the same as the development and CI builds), it takes 63 spare gates, 16 spare buffers and 13 bank flops. `signoff run signoff/dbf_eco1.toml --release` gave `SIGNOFF PASS dbf_eco1: 31 passed; not applicable: antenna, levels, faults`, with lock, rebuilt (4 of 4), frozen (8 of 8), the goals (cells added, moved and removed 0) and record (23 of 23, against the rows that `--record` on the development build renewed) passing; no pin is over the slew limit (worst 290.1 ps at SS, on a base cell), 256 nets were rerouted, setup is +6.6 ps and hold +8.6 ps. Its own checks on that build all passed.
- The base: `signoff run signoff/dbf.toml --release` gave `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults`, with setup +6.6 ps at SS (release 1.3: +7.8 ps; the worst path is the BIST compare from `g_work[5]`'s read data, runs/spares_base.rst), hold +8.6 ps at FF (9.2), clock slew 56.4 ps at TT, port skew 18.1 ps, IR 1.02% and 185.2 mW; the record check held its 23 figures against the rows renewed by `--record` on the development build, whose ECO DEF is the same byte for byte. No `make signoff` with `--record` was run on the clean build itself. Its own checks all passed.
- The derivative: `signoff run signoff/dbf_r2.toml --release` gave `SIGNOFF PASS dbf_r2: 30 passed; not applicable: frozen, antenna, levels, faults`, the record check holding its 23 figures against release 1.3's rows, since its layout is release 1.3's byte for byte; its own checks all passed, the gating table now listing `u_filter_halves`.
- `.ci/run` with an empty `HOME` on a clean clone of 2a253d5: `ci: 18 passed, 0 failed` in 46 min 18 s beside the revision's sign-off run, above the aim of 30 minutes; the derivative's flow was the longest path (43 min). A first attempt on b5aaad0 failed five steps on two faults of the new CI steps, both fixed before this run.
- CI now builds the derivative through the clock tree, and the revision's synthesis runs before its bench (the two had made the patched copy at once). On clean clones: c98300c passed 18 of 18 in 24 min 30 s beside the revision's sign-off run, and 2b4dd02 in 19 min 22 s alone (runs/ci_three.rst).

Base digest (handoff/dbf_base_layers.txt, generated by flow/base_digest.py from the final DEF and GDS): instances 8062c1bf...8581 (313,301 instances, fill, decaps and taps included), layers below M1 0d522b42...ca8b (65,766 shapes on 12 layers, with every cell's layout and place), M8, V8 and M9 3f2f7633...b169.

Changed since 1.3:

- The product's base has spare cells (doc/floorplan.rst, section Spare cells), placed by a spare stage between placement and the tree; the derivative's setting is off.
- The tree stage's copy of an inferred gate beside a far register now serves the product too (9 copies); its layout changes, so its closure was redone (runs/spares_base.rst).
- The floorplan check holds the spare grid and the banks; the scan checks exempt a flop by its tied data, scan input and scan enable, not by its name; the gating check leaves tied-clock flops out and lists the filter halves at R = 2.
- The ECO's repeated round is one procedure and the case lifting is written once; the derivative's ECO DEF is unchanged.
- The metal revision eco1 (eco/eco1, flow/eco_patch.py, flow/metal_eco.tcl, signoff/dbf_eco1.toml) with its specification, testbench cases, views and CI steps.
- The revision's mapper rectifies each changed register on its old data net, with the proofs and witnesses of the SMT solver z3 (tools/README.rst), and places and buffers its spare cells by stand-ins, exchanges and buffer rules (runs/eco1_metal.rst).
- CI builds the derivative through the clock tree (runs/ci_three.rst).

## Release 1.3

Release 1.3 is cut from commit 4680061. It carries the derivative's per-segment wake of its decision and filter root gates and the three flow rules that close its layout; the product's layout is release 1.1's byte for byte. The commits after 4680061 change only documents and run records (runs/release13.rst).

- A clean clone of 66ffd8b with an empty build folder built both configurations to GDS and views side by side (18:02 to 18:37). The product's synthesized netlist and ECO DEF are release 1.1's, and the derivative's ECO DEF (md5 9bfd655a5db091964b3ac27a33e6ce11) is that of the build whose views were committed. The clone was then moved on to 4680061, which adds those views and the picture and changes no build input.
- `make DBF_CONFIG=dbf_r2 signoff-config` there: the own checks all passed (scan, BIST 24 of 24, four-state reset, SLVT 17.97%, gating 99.49%, power 2.1% idle and 37.8% quarter rate, SRAM select, macro clocks, models within 1.00 ps at SS and 0.74 ps at FF), but its `--record` sign-off run was killed by the kernel for memory after its power check, beside the release run below.
- `signoff run signoff/dbf_r2.toml -j 10 --record` alone on the same build (19:51 to 20:34): `SIGNOFF PASS dbf_r2: 29 passed; not applicable: frozen, antenna, levels, faults, record`, with the same figures as the release run below; it renewed the derivative's rows of runs/signoff.csv.
- `signoff run signoff/dbf_r2.toml -j 6 --release` on that build, beside the killed run: `SIGNOFF FAIL dbf_r2 (not signed off): 29 passed; failed: record`, the record check holding 22 of 23 figures within 2% of release 1.2's rows and failing `excepted_endpoints` (4,284 against 4,282). Every other check passed: slack (+9.7 ps setup at SS, +4.9 ps hold at FF), clocks (58.8 ps worst clock pin at TT, port skew 24.0 ps), electrical, routing, DRC, LVS, IR, power, bench, gate simulation, equivalence, coverage and mutants.
- `signoff run signoff/dbf_r2.toml -j 14 --release` alone on that build, after the record run (20:38 to 21:11): `SIGNOFF PASS dbf_r2: 30 passed; not applicable: frozen, antenna, levels, faults`, with the record check holding all 23 main figures against the renewed runs/signoff.csv.
- The product's sign-off ran on the first release attempt's clean clone of 0dff21f, whose product netlist and ECO DEF are the same: `SIGNOFF PASS dbf: 29 passed` with every main figure of release 1.1, and every own check passed.
- `.ci/run` with an empty `HOME` on a clean clone of 4680061, beside two sign-off runs: `ci: 12 passed, 0 failed` in 42 min 3 s; on a clean clone of 0dff21f, beside the first release attempt: 12 passed in 38 min 20 s. Both are above the aim of 30 minutes on a loaded machine, the derivative's flow taking 35 to 39 minutes (runs/release13.rst).

Changed since 1.2:

- At R = 2 the decision unit's root gate opens on its own busy, and the filter's on the store's S2 valid and the busy of the filter halves and lanes; R = 4 keeps the store's busy in both, and its netlist is unchanged.
- The tree stage copies an inferred gate beside a far register that launches a tight path (flow setting `gate_copy_reach`, on for `dbf_r2` only).
- The ECO checks slew and capacitance on its last extraction and repairs any miss, and splits tree buffers whose registers' clock slew exceeds 57 ps at TT on the routed wires (flow/clock_leaves.tcl); neither changes the product's layout.

## Release 1.2

Release 1.2 is cut from commit 4f8493b. It adds the derivative at R = 2, signed off, beside the product at R = 4, whose layout is release 1.1's byte for byte; the commits after 4f8493b change only documents, run records, the order of the sign-off runs in `make signoff` and the power-by-unit reading.

- `make signoff` on a clean checkout of 4f8493b, with an empty build folder, rebuilt both configurations, their GDS and views from 11:25 to 11:50. The derivative's sign-off gave `SIGNOFF PASS dbf_r2: 29 passed; not applicable: frozen, antenna, levels, faults, record` and every own check passed. The product's sign-off process was killed by the kernel for memory beside the derivative's, after its equivalence check; its own checks all passed, and its sign-off run alone on the same build with the same command line gave `SIGNOFF PASS dbf: 29 passed` with every main figure of release 1.1. `make signoff` now runs the two sign-off runs one after the other (commit 07e7506).
- The product's synthesized netlist and ECO DEF are release 1.1's (md5 f16a58b88cb2668755d50c1a603a5cc9 and 490f3322d5e62217988a6574a1e0713e), so no release run of the product was made and release 1.1's stands for it.
- `signoff run signoff/dbf_r2.toml --release` on that build: `SIGNOFF PASS dbf_r2: 30 passed; not applicable: frozen, antenna, levels, faults`, with the lock, rebuilt (4 of 4) and goals checks passing and the record check holding all 23 main figures against runs/signoff.csv, which the two `--record` runs renewed (a new row `bench_ctu64_cycles` for each configuration, and the derivative's figures of its closing layout).
- `.ci/run` on a clean clone of 28af5db with an empty `HOME`: `ci: 12 passed, 0 failed` in 21 min 33 s (runs/ci_both.rst).

Changed since 1.1:

- R is a real parameter for 2 and 4, and the derivative `dbf_r2` has its own floorplan, bumps, limits with its locked outline, views and sign-off configuration (section Derivative at R = 2).
- The ECO moves a scan chain's first or last flop whose clock arrives more than 25 ps from its domain's mean and writes the hand-off chain description (`reports/scan_chains_eco.txt`); no end of the product moved.
- The testbench prints the worst cycles per 64x64 CTU (`ctu64_cycles`), and its scoreboard checks output words by table lookups.
- `make signoff` builds both configurations and signs off and checks each; `make handoff` puts the derivative's views in handoff/dbf_r2/.

## Release 1.1

Release 1.1 is cut from commit 813a3ed. The commits after it make R a real parameter and add the derivative at R = 2 (section above); they leave the product's synthesized netlist (md5 f16a58b88cb2668755d50c1a603a5cc9) and its layout up to the ECO DEF (md5 490f3322d5e62217988a6574a1e0713e) byte for byte as release 1.1 builds them, on a clean clone of 55def61 (runs/r2_config_flow.rst, runs/r2_signoff_first.rst).

- `make signoff` on a clean checkout of 813a3ed, with an empty build folder, rebuilt every stage, the GDS and the views in 52 min 18 s and gave `SIGNOFF PASS dbf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`. The lock check was not applicable there only because that checkout had no locked limits beside it to compare; the release run below, on the same build, compared them. The ECO DEF is byte for byte that of release 1.0 (md5 490f3322d5e62217988a6574a1e0713e), the record left runs/signoff.csv unchanged, and every own check passed (`make checks`, exit 0).
- `signoff run signoff/dbf.toml --release` on that build: `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults`, with the lock check comparing the locked limits and the record check holding every main figure within 2% of runs/signoff.csv (21 of 21), in 34 min 20 s.
- `.ci/run` on a clean clone of 813a3ed with an empty `HOME`: `ci: 6 passed, 0 failed` in 13 min 53 s (runs/ci_release.rst).

Changed since 1.0: the SRAM clock lead of 40 to 60 ps, a figure of the plan that 22 of 24 macros missed, is replaced by a rule from the per-macro paths (doc/clocks_resets.rst, section SRAM clocks; runs/macro_clock_rule.rst): each macro hangs below the same root gate as its interface registers, no lead is fixed, and sign-off times every macro path with the macro's own arcs and derate. `make check-clocks` holds that structure, requires every macro signal pin to be timed, and reports each macro's lead, slack and hold-repair cells; the pending list is empty and removed. The README's table has the utilization at the floorplan, after placement and on the final layout. The RTL, constraints, flow and layout are unchanged.

Open at release 1.1: the estimates that rest on the typical-only SRAM views, and R = 2 (not built).

## Release 1.0

Release 1.0 is cut from commit bf6a782, whose layout is that of the closing run at 50e16c0; the commits after bf6a782 change only documents, run records and the wording of the pending list.

- `make signoff` on a clean checkout of bf6a782, with an empty build folder, rebuilt every stage, the GDS and the views in 50 minutes and gave `SIGNOFF PASS dbf: 29 passed` with the figures in the table above (runs/signoff_clean.rst, runs/signoff.csv). Its ECO DEF is byte for byte that of the closing run at 50e16c0, and its record left runs/signoff.csv unchanged.
- `signoff run signoff/dbf.toml --release` on that build: `SIGNOFF PASS dbf: 30 passed`, with the record check holding every main figure within 2% of runs/signoff.csv (21 of 21), and frozen, antenna, levels and faults not applicable.
- The own checks (`make checks`) passed but for the SRAM clock lead, which release 1.0 listed in `signoff/pending`.

Hand-off views, built by `make views` into `build/dbf/views/` (and by `make signoff`):

| View | File |
|---|---|
| GDS | `dbf.gds` |
| LEF abstract (die-sized, pins on their layers, VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed) | `dbf.lef`, committed as `handoff/dbf.lef` |
| Liberty timing model at SS, TT and FF | `dbf_SS.lib`, `dbf_TT.lib`, `dbf_FF.lib`, committed in `handoff/` |
| netlist without and with physical-only cells | `dbf.v`, `dbf_physical.v` |
| SPEF at each corner (one set of extraction rules serves all three) | `dbf_SS.spef`, `dbf_TT.spef`, `dbf_FF.spef` |
| SDC of each mode for the top level | `dbf_func.sdc`, `dbf_shift.sdc`, `dbf_bist.sdc` |

Sign-off's rebuilt check shows that the committed LEF and models equal a fresh build, and `make check-model` holds each port of the SS and FF models within 2 ps of the block's own timing.
The notes for the top level (outline, straps and bumps, IR budget, pins, clocks, resets, input order, port budgets, scan, BIST, power and what is estimated) are in doc/integration.rst.

Still open at release: the SRAM clock lead (own check), so release 1.0 goes out with SIGNOFF PASS but not signed off at every target, and the estimates that rest on the typical-only SRAM models.


## Building

The project needs the installed tools named in tools/README.rst and the sign-off command `signoff`.
`build/` is the output folder and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, for `dbf`, `dbf_eco1`, `dbf_eco2`, `dbf_r2` and `dbf_eco2_r2` side by side: for the base and the derivative the testbench, coverage and mutants through sign-off beside the flow at full size (the base through the ECO, the derivative through the clock tree) and its gate, then the floorplan check, the early sign-off run on the placed layout and equivalence of the last netlist; for each revision its patches and synthesis, then its function step (testbench, coverage and mutants for the delivered revisions eco2 and eco2_r2, the bench for eco1), and for eco1 and eco2, once the flow below has ended, the metal change, its gate, the floorplan check and equivalence against the patched RTL |
| `make DBF_CONFIG=dbf_r2 <target>` | any target below for the derivative at R = 2, in build/dbf_r2 |
| `make DBF_CONFIG=dbf_eco2 patched-sources synth eco` | a revision: its patches applied in order to a copy of the frozen RTL and testbench in its build folder (eco1's, then eco2's), the patched RTL synthesized, and the change made on the final database below it (build/dbf_eco1 for eco2, build/dbf for eco1, build/dbf_r2 for eco2_r2, each built first by its own `make ... gds`); a product revision stops when the base's digest differs from handoff/dbf_base_layers.txt |
| `make base-digest` | the digest of the final layout's base layers (flow/base_digest.py) |
| `make bench`, `make mutants`, `make function` | the testbench runs, with mutants and coverage, through sign-off |
| `make synth floorplan scan place spares cts route eco gds` | the flow stage by stage, each from the database of the stage before and only when an input's content changed |
| `make views` | the hand-off views in build/dbf/views: GDS, LEF abstract, Liberty model at SS, TT and FF, netlists with and without physical-only cells, SPEF per corner and each mode's SDC |
| `make handoff` | copies the fresh LEF and Liberty models into handoff/ (handoff/dbf_r2/ for the derivative), which sign-off's rebuilt check compares with every new build |
| `make checks` | the project's own checks (doc/own_checks.rst) |
| `make power-by-unit` | the power runs' activity split by unit, clock, register gating and clock tree, judging nothing |
| `make signoff` | for the five configurations: every stage from a clean checkout and the views (the base and the derivative side by side, each layout's revisions in order once it is built), then for each the whole sign-off run with `--record` and the own checks, one after the other |

## Documents

The specification starts at doc/specification.rst, the ports, formats and registers are in doc/interface.rst, and the notes for the top level are in doc/integration.rst.
The run records are in runs/, with one row each in runs/runs.csv, and runs/signoff.csv holds the figures of the last recorded sign-off run.
