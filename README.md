# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 at 1.0 GHz with about 50,000 cells,
19 SRAM macros and a thermal and supply sensor.

The ports, registers and outcomes are specified in `doc/interface.rst`, and the
structure, clocking and floorplan in `doc/plan.rst`.

The design is not signed off. Open items are listed in `signoff/pending`.

## Building

The repository builds from its own checkout with the installed tools. It needs
the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Every output goes under `build/`.

| command | result |
|---|---|
| `make synth` | synthesized netlist `build/synth/hie.v`, with its reports |
| `make place` | floorplan, scan and placement through global placement |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized or placed netlist with the RTL |
| `make check-function` | sign-off checks of the RTL and testbench |
| `make check-early` | sign-off checks of the constraints on the placed design |
| `make signoff` | every sign-off check on the finished layout |
| `make model` | the protocol models (outside CI) |

## Testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off checks of the RTL and testbench,
mutants included, beside the flow: synthesis, then placement with its checks,
then three checks of the placed design side by side (equivalence of the placed
netlist with the RTL, the early sign-off of its constraints and taps, and the
floorplan and scan check). Each step writes its log to `build/ci/` and reports
its result and time, and the run ends with a line of the form
`ci: 6 passed, 0 failed, 0 skipped`. A step whose prerequisite failed is
skipped, and the run then fails. The run takes about 12 minutes.

## Tools

`tools/README.rst` gives the version of each tool and the steps that it runs.
