# Bradingo-DBF

Bradingo-DBF is the screen-content deblocking filter of one core of a VVC and HEVC-SCC desktop decoder.
It takes reconstructed 4x8 sample segments and 64-bit mode records per CTU, filters the vertical and then the horizontal edges by the VVC or HEVC-SCC rules, and sends the final samples to SAO.
It is one flat block (top module `dbf`) in ASAP7 with 24 SRAM macros, clocked at 1.41 GHz at SS 0.63 V 100 C.

The design is **not signed off**. See Status below.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Worst-case CTU, ctu_cycles x R | at most 15,360 | not measured yet | |

## Status

Work in progress.

## Building

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`.
`build/` is the output folder and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench through sign-off, the layout flow at full size as far as it goes, early sign-off on the placed layout, the floorplan check and equivalence |
| `make bench` | the testbench runs through sign-off |
| `make synth floorplan place` | the layout flow stage by stage, each from the database of the stage before |
| `make signoff` | every stage from a clean checkout and the whole sign-off run |

## Documents

The specification starts at doc/specification.rst. The ports and registers are in doc/interface.rst.
