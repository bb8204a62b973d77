# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 at 1.0 GHz with 19 SRAM macros and a
thermal and supply sensor.

![placed layout](doc/layout.png)

The ports, registers and outcomes are specified in `doc/interface.rst`, and
the structure, sizes and clocking in `doc/plan.rst`. The floorplan, power grid
and scan chains are in `doc/floorplan.rst`, the testbench and its runs in
`doc/verification.rst`, the protocol models in `doc/models.rst`, the design
review in `doc/design_review.rst`, and the project's own sign-off scripts in
`doc/signoff.rst`.

## Status

The design is synthesized and placed at full size, and the committed flow
goes on through clock tree, routing, fill and GDS to the hand-off views. The
first routed layout closed with no router marker, at -25.2 ps of setup at SS
and -2.4 ps of hold at FF by the flow's own extraction
(`runs/route-first.rst`). It is not signed off: no whole sign-off run has read
a routed layout yet, so every layout, timing, power and deck check of the
sign-off command is open, and each stands in `signoff/pending` with its
reason.

Closed: the specification, the Murphi models (no error), the RTL of every
unit at full size, the testbench with its four goal figures, mutants and
coverage, the constraints of both modes, synthesis, placement with setup met
at SS before the clock tree, scan chains within their limit, equivalence of
the placed netlist with the RTL, and the early sign-off of the placed design.

Open: timing closure of the routed layout and the whole sign-off run; the port registers
of the record, fill and response ports lie too far from their pins
(`port_registers`, 321 pairs); the cell count is well above the estimate of
50,000 at every accepted tracker depth. Known weaknesses: a fill retried after
a fill error leaks the pool buckets that the failed fill had linked, and a
corrupted chain that loops would keep a walk running; neither is tested.

## Targets

Figures come from the run named in the last column. Unless that column says
otherwise, they were measured at commit 830b4f4 by `make ci` on a clean clone, and the layout
picture shows that run's placed design.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, placed, ideal clocks, 5% OCV, 30 ps | setup WNS >= -50 ps (placement goal) | +47.6 ps, TNS 0 | `make ci`, place |
| hold at FF, placed, ideal clocks | repaired after the tree | -3.6 ps | `make ci`, place |
| short-key commands | <= 2.0 cycles a command | 2.000 | `make ci`, bench workload |
| long keys | >= 16 key bytes a cycle | 16.000 | `make ci`, bench workload |
| hit latency | <= 8 cycles | 8 | `make ci`, bench workload |
| hop latency | <= 3 cycles a hop | 2 | `make ci`, bench workload |
| cells | about 50,000 (estimate) | 86,369 synthesized, 32 tracker entries | `make ci`, synth |
| SLVT share | <= 25% of cells | 4.9% synthesized, 7.7% placed | synth; `runs/flow-negative-checks.rst` (own-place) |
| outline | rectangle, width 1.0 to 1.25 times height | 373.9 x 315.4 um die, 1.19 | `make ci`, check-floorplan |
| starting utilization | 52% | 52.0%, placed 55.1% | `make ci`, check-floorplan |
| scan chains | <= 600 flops, one clock each | 40 chains, at most 554 flops | `make ci`, check-floorplan |
| sensor | within 25 um of the bank array's centre | 1.60 um, 4 um clear | `make ci`, check-floorplan |
| signal layers | M1 to M7 | M2 to M7, M1 for pin access, first routed layout | `runs/route-first.rst` |
| static IR drop | 2% per rail, 1% at the sensor pins | not measured | open |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/verification.rst`) | `make ci`, check-function |
| coverage | 90% of lines and branches | 99.1% lines, 99.0% branches | coverage check at 0eaea1e (`doc/verification.rst`); passed again in `make ci` |

`TRACKER_DEPTH` is 32, the accepted depth nearest 50,000 cells
(`runs/synth-tracker-depth.rst`): 32 entries synthesize to about 85,000
cells and 48 to about 107,000. The design is not cut or padded to reach the
estimate.

## Building

The repository builds from its own checkout with the installed tools. It needs
the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, rumur for `make model`, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Every output goes
under `build/`.

| command | result |
|---|---|
| `make synth` | synthesized netlist `build/synth/hie.v`, with its reports |
| `make place` | floorplan, grid, scan swap, placement, scan stitch, repair |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized or placed netlist with the RTL |
| `make check-function` | sign-off checks of the RTL and testbench, with mutants and coverage |
| `make check-early` | early sign-off of the constraints and taps on the placed design |
| `make check-floorplan` | floorplan and scan targets of the placed design, after its bad case |
| `make own-checks` | the project's own sign-off scripts on one layout |
| `make bench-4state` | the testbench runs in four-state simulation |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every sign-off check on the finished layout |

## Testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's tests, the sign-off
checks of the RTL and testbench (mutants and coverage included) beside the
flow: synthesis, then placement with its checks, then three checks of the
placed design side by side (equivalence of the placed netlist with the RTL,
the early sign-off of its constraints and taps, and the floorplan and scan
check). Each step writes its log to `build/ci/` and reports its result and
time, and the run ends with a line of the form
`ci: 7 passed, 0 failed, 0 skipped`. A step whose prerequisite failed is
skipped, and the run then fails.

## Tools

`tools/README.rst` gives the version of each tool and the steps that it runs.
The sign-off command `signoff` is required: only its SIGNOFF PASS signs the
design off.
