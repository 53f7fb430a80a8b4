# Bradingo-DBF

Bradingo-DBF is the screen-content deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
It takes reconstructed 4x8 sample segments and 64-bit mode records CTU by CTU, filters the vertical and then the horizontal edges by the VVC or HEVC-SCC rules, and sends the final samples to the SAO stage.
It is one flat block (top module `dbf`) in ASAP7 with 24 SRAM macros, at 1.41 GHz at SS 0.63 V 100 C, and handles 8K at 144 Hz in 4:4:4 or 4:2:0 with 128x128 or 64x64 CTUs.

![Routed layout: above-line store and above mode row in the north band, working store, mode maps and left columns in the south band, standard cells in the middle band, pins on the west, east and south edges](doc/images/layout.png)

The picture is drawn from the closing layout's GDS by `make picture` (flow/picture.py).

**Release 1.3 (commit 4680061) signs off both configurations.** The product `dbf` at R = 4 keeps release 1.1's layout byte for byte (synthesized netlist md5 f16a58b88cb2668755d50c1a603a5cc9, ECO DEF md5 490f3322d5e62217988a6574a1e0713e) and stays signed off: its sign-off on a clean checkout of 0dff21f, whose product layout is the same, gave `SIGNOFF PASS dbf: 29 passed` with every figure of release 1.1. The derivative `dbf_r2` at R = 2 opens its decision and filter root gates only while a segment is in flight, which takes its quarter-rate power to 37.8% of its own full load (39.3% at release 1.2), and its layout closes with three new flow rules (runs/r2_wake_closure.rst): a copy of an inferred gate beside a far register that launches a tight path, set for the derivative only because on the product's placement it would copy 9 gates and so change release 1.1's layout; and in the ECO, a slew check and repair on the last extraction and the split of tree buffers whose registers' clock slew is over 57 ps at TT, which the product's layout does not trigger. On a clean checkout with an empty build folder every own check passed for the derivative, and sign-off with `--record` gave `SIGNOFF PASS dbf_r2: 29 passed` and renewed runs/signoff.csv. A first `--release` run beside a `--record` run that the kernel killed for memory passed 29 checks and failed only the record check, on `excepted_endpoints` (4,284 against release 1.2's 4,282), since the file was not yet renewed; the `--record` run was then made alone on the same build, and `signoff run signoff/dbf_r2.toml --release` against the renewed file gave `SIGNOFF PASS dbf_r2: 30 passed`, with the lock, rebuilt (4 of 4), goals and record (23 of 23) checks passing (runs/release13.rst). What none of this covers: the figures on macro paths and the macro power rest on the typical-only SRAM views and are estimates.

Open at release 1.3: the twelve bench runs take about 40 s at R = 2 against an aim of 32 s, because the SRAM wrappers' per-bit BIST loops, not the testbench, take most of the simulator's time (runs/bench_speed.rst).

## Targets and measured results

Every figure comes from `make signoff` on a clean checkout of commit 813a3ed, release 1.1 (runs/signoff_release11.rst), unless the row names another run. Its layout is that of release 1.0 and of the closing run at commit 50e16c0, byte for byte, and every figure equals theirs (runs/signoff_clean.rst, runs/signoff_closing.rst). Releases 1.2 and 1.3 rebuilt the same layout byte for byte, and their sign-off runs of the product gave every figure in this table again, with the same `SIGNOFF PASS` (runs/release12.rst, runs/release13.rst).
Figures on paths through a macro, and the macro share of power and IR drop, rest on the typical-only SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| worst-case CTU, `ctu_cycles` x R | at most 15,360 | 3,761 x 4 = 15,044 | sign-off bench |
| R (rows per cycle) | 2 to 4 | 4 | sign-off bench |
| synthesized cells at R = 4 | at most 1.5 times the plan (size check); about 90,000 in the specification, first planned at 74,000 | 88,077 (sign-off counts 87,917 without buffers and ties); 90,691 at RTL freeze | sign-off size |
| die area (outline frozen at RTL freeze, 414.72 x 261.36 um) | at most 108,400 um2 | 108,391 um2 | sign-off goals |
| utilization at the floorplan | 66% sizes the outline (flow setting, held by the floorplan check) | 65.0% of the frozen core with the released netlist | floorplan stage log of the release 1.1 build |
| utilization after placement, taps and repair cells counted | 65.5% to 75% (floorplan check) | 66.4% | `make check-floorplan` on the release 1.1 build |
| utilization of the final layout, fill and decaps not counted | 65.5% to 75% (floorplan check) | 67.9% | `DBF_CHECK_DEF=build/dbf/final/dbf.def make check-floorplan` on the release 1.1 build |
| setup slack, SS, func and bist, extracted, 5% OCV | at least 0 | +7.8 ps | sign-off slack |
| hold slack, every mode and corner | at least 0 | +9.2 ps (FF) | sign-off slack |
| register clock-pin slew at TT | at most 60 ps | 56.7 ps worst, none of 20,602 pins over | sign-off clocks |
| port skew at the port registers | within the port budgets | 16.8 ps worst on `clk_core` (limit 35.5 ps), 0 of 934 port registers over | sign-off clocks |
| static IR drop per rail at the workload's power | at most 2.4% | 0.94% VDD, 0.94% VSS (6.6 mV) | sign-off ir |
| power on the workload, extracted | (figure) | 185.8 mW at TT, macros estimated | sign-off power |
| router DRC, DRC deck, LVS, routing | clean | 0 router markers; DRC deck, LVS and routing pass | sign-off routing, drc, lvs |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off equiv, rtl, crossings, structure |
| bench on RTL and both netlists | every run | 12 runs pass on the RTL, and on the synthesized and final netlists from three random starts and all ones | sign-off bench, gatesim |
| line and branch coverage | at least 90% | 98.8% and 97.6% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 with the testbench that bounds CTU latency (26 and 15 at release 1.1) | sign-off mutants, run `mutants_r2` |
| CTU latency, last input word to the window's last output word (doc/interface.rst, section Latency) | at most the measured figure plus 10%, in every run | 3,257 cycles, bound 3,582 | sign-off bench, run `bench_latency` |
| SLVT cells | at most 35% | 16.2% | `make check-slvt` |
| flops behind clock gates | at least 95% | 99.5% | `make check-gating` |
| idle and quarter-rate standard-cell power | at most 15% and 40% of full load | 1.3% and 35.1% | `make check-power` |
| SRAM selected without a read or write | never | never, in the three power runs | `make check-sram-select` |
| scan shift through every chain | all 16 | 16 of 16, as the chain description gives them | `make check-scan` |
| memory BIST on the routed netlist | every macro passes | 24 of 24 pass | `make check-bist` |
| no control output unknown after reset | none | none, on the netlist and the RTL | `make check-xprop` |
| SRAM clocks (rule of release 1.1: doc/clocks_resets.rst, section SRAM clocks) | each macro below the same root gate as its interface registers, every macro signal pin timed; lead, slack and hold cells reported without a limit | 24 of 24 macros below their root gates, every pin timed; leads -40.6 to +42.5 ps at FF; in the flow's timer, macro setup from +0.3 ps (write data of `g_work[1]`) and input hold from +21.1 ps; 594 hold-repair cells (47.2 um2) on macro inputs | `make check-clocks` |
| timing model against the block, SS and FF | within 2 ps per port | -0.92 ps worst at SS, -0.54 ps at FF | `make check-model` |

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
By unit, from the synthesis of the RTL of release 1.2 at both R (runs/cells_by_unit.rst, generated by scripts/cells_by_unit.py), each gate counted with the nearest register or macro pin that it feeds; release 1.3's wake change at R = 2 gives 76,020 cells with the same 19,338 flops, and the split was not run again:

| Unit | R = 4 cells | R = 4 flops | R = 2 cells | R = 2 flops |
|---|---|---|---|---|
| filter array (`u_filter`, four or two lanes) | 31,167 | 5,212 | 15,525 | 2,608 |
| segment hold and result assembly (`u_filter_halves`, R = 2 only) | | | 3,310 | 1,302 |
| store controller (`u_store`, without its SRAM wrappers) | 28,420 | 11,272 | 28,579 | 11,310 |
| SRAM wrappers, BIST port multiplexers at the macro pins | 7,641 | 0 | 7,670 | 0 |
| SRAM wrappers, BIST compare and fail flags | 4,954 | 416 | 4,953 | 416 |
| SRAM wrappers, BIST bus and pattern registers | 527 | 472 | 528 | 472 |
| boundary strength (`u_bs`, without its SRAM wrappers) | 8,473 | 1,987 | 8,488 | 1,987 |
| decision (`u_decision`) | 5,650 | 850 | 5,858 | 850 |
| register unit, BIST controller, synchronizers and top | 1,245 | 393 | 1,266 | 393 |
| SRAM macros | 24 | | 24 | |
| total | 88,101 | 20,602 | 76,201 | 19,338 |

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
- CI: runs/ci_release.rst (a CI run that failed in the ECO stage, most likely on a full disk, the same commit passing on a clean clone, and the release 1.1 commit passing on a clean clone with each step's time); runs/ci_both.rst (both configurations side by side, 12 of 12 steps in 20 min 34 s on a clean clone of 1acbd29).

Open:

- The pending list is empty for both configurations. The product's one row up to release 1.0, the SRAM clock lead of 40 to 60 ps at FF, was a figure of the plan that 22 of 24 macros missed; the per-macro paths show that the working store's write data, not its read, is the tight side, and that the late macro clocks cost 594 hold-repair cells, so release 1.1 replaces the window by a rule that fixes no lead (runs/macro_clock_rule.rst, design review S6). The derivative's one row, the port skew of scan chain 11's head, was closed at its cause for release 1.2 (runs/r2_chain_ends.rst).
- Macro timing and power rest on typical-only SRAM models and are estimates.
- The bench at R = 2 is above the aim of 32 s (section Derivative at R = 2).
- At R = 2 the ECO's split of one tree buffer below an inferred gate left its 15 output-unit registers 145 to 165 ps after the clock's mean at SS, because the copy loads the gate's output with a long branch; timing passes, but the skew is a cost (runs/r2_wake_closure.rst, section Weakness of the buffer split).
- The ECO's slew repair on the last extraction is one round: on the derivative it left 3 of 16 misses, which the following setup round's routing cleared, so its end result rests on the sign-off run's electrical check (runs/r2_wake_closure.rst).
- Every surviving mutant at both R was applied by hand in the twelve runs and moves no port by a cycle; each reason is in doc/verification.rst, section Mutants (runs/mutants_r2.rst).

The design is flat, so there is no hierarchy to time flat.

## Derivative at R = 2

The derivative `dbf_r2` is the same block at two rows per cycle: the same top module, clocks, modes, ports, pin sides and 24 macros, with its own design description (designs/dbf_r2.json, define `DBF_ROWS=2`), sign-off configuration (signoff/dbf_r2.toml with the locked signoff/dbf_r2.limits.toml, which carries its outline), build folder (build/dbf_r2) and hand-off views (handoff/dbf_r2/). `make DBF_CONFIG=dbf_r2 <target>` runs any flow, check or sign-off target for it. It was first signed off at release 1.2, and release 1.3 signs off its layout with the per-segment wake; its notes for a top level are in doc/integration.rst, section Derivative at R = 2.

![Routed layout of the derivative: the same bands as the product, with the macro pairs face to face and six channels of 11.61 um](doc/images/layout_r2.png)

Every figure comes from the release 1.3 run on a clean checkout of 4680061 (run `release13`, runs/release13.rst) unless the row names another run.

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
| `make ci` | the test command, for `dbf`, `dbf_eco1` and `dbf_r2` side by side: for the product and the derivative the testbench, coverage and mutants through sign-off beside the flow at full size through the ECO and its gate, then the floorplan check, the early sign-off run on the placed layout and equivalence; for the revision its bench, the patch and its synthesis, and once the product's flow has ended the base's digest, the metal change, its gate, the floorplan check and equivalence against the patched RTL |
| `make DBF_CONFIG=dbf_r2 <target>` | any target below for the derivative at R = 2, in build/dbf_r2 |
| `make DBF_CONFIG=dbf_eco1 eco1-sources synth eco` | the metal revision eco1: its patches applied to a copy of the frozen RTL and testbench in build/dbf_eco1, the patched RTL synthesized, and the metal change made on build/dbf (which `make DBF_CONFIG=dbf gds` builds first); it stops when the base's digest differs from handoff/dbf_base_layers.txt |
| `make base-digest` | the digest of the final layout's base layers (flow/base_digest.py) |
| `make bench`, `make mutants`, `make function` | the testbench runs, with mutants and coverage, through sign-off |
| `make synth floorplan scan place spares cts route eco gds` | the flow stage by stage, each from the database of the stage before and only when an input's content changed |
| `make views` | the hand-off views in build/dbf/views: GDS, LEF abstract, Liberty model at SS, TT and FF, netlists with and without physical-only cells, SPEF per corner and each mode's SDC |
| `make handoff` | copies the fresh LEF and Liberty models into handoff/ (handoff/dbf_r2/ for the derivative), which sign-off's rebuilt check compares with every new build |
| `make checks` | the project's own checks (doc/own_checks.rst) |
| `make power-by-unit` | the power runs' activity split by unit, clock, register gating and clock tree, judging nothing |
| `make signoff` | for the three configurations: every stage from a clean checkout and the views (the product and the derivative side by side, the revision once the product's base is built), then for each the whole sign-off run with `--record` and the own checks, one after the other |

## Documents

The specification starts at doc/specification.rst, the ports, formats and registers are in doc/interface.rst, and the notes for the top level are in doc/integration.rst.
The run records are in runs/, with one row each in runs/runs.csv, and runs/signoff.csv holds the figures of the last recorded sign-off run.
