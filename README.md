# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 at 1.0 GHz with 19 SRAM macros and a
thermal and supply sensor.

![placed layout](doc/layout.png)

![routed layout](doc/layout_routed.png)

The first picture is the placed design of commit 830b4f4; the second is the
routed design of the first whole sign-off run (clean clone of cc895ef), every
signal layer shown, drawn by `make layout-picture-routed` from its final DEF.

The ports, registers and outcomes are specified in `doc/interface.rst`, and
the structure, sizes and clocking in `doc/plan.rst`. The floorplan, power grid
and scan chains are in `doc/floorplan.rst`, the testbench and its runs in
`doc/verification.rst`, the protocol models in `doc/models.rst`, the design
review in `doc/design_review.rst`, and the project's own sign-off scripts in
`doc/signoff.rst`.

## Status

Figures below come from the first whole sign-off run, `make signoff` on a
clean clone of commit cc895ef (`runs/signoff-first.rst`), unless a row names
another run. The RTL is frozen at commit 02e7b56 (`doc/plan.rst`, RTL
freeze): from there on an RTL change needs a reason from a report, a review
or a failing test.

The committed flow rebuilds the routed layout from a clean checkout to the
same figures each time: setup +6.1 ps at SS and hold +10.7 ps at FF by the
flow's extraction, and +12.1 ps and +9.3 ps by the sign-off timing of every
mode at every corner.

The first whole sign-off run ended SIGNOFF FAIL with 20 checks passed and
nine failed. Seven of the nine (antenna, power, ir, drc, lvs, parasitics,
clocks) passed every item and failed only on rows that `signoff/pending`
still held for them, now removed; `structure` failed on the reserved probe
bits and the ignored AHB inputs, now listed under `[[allow]]` and passed by
`signoff run --only structure` on the same netlist; `routing` passed every
item (0 violations, opens and shorts) and failed only on its pending row.
No sign-off check is open. The run is not yet repeated on the commit that
holds these fixes, so the design is not signed off.

Closed: the specification, the Murphi models (no error), the RTL (frozen),
the testbench with its four goal figures, mutants and coverage, synthesis,
scan, placement, clock tree, routing, fill, GDS and the make targets of the
hand-off views; the
function, logic, layout, deck and timing checks of the sign-off command on the
routed layout.

Open, each in `signoff/pending` with its figure: the clock tree's skew (123.6 ps at SS against the 50 ps of `clock_tree`) and
insertion (530.4 ps against 400); 263 port-register pairs farther apart than `port_registers` allows, the
fill port worst (299.4 um against 192.9); 19 signal wires on M4 over the sensor's outline (`sensor`), at least
one of them the wire of the sensor's own pin. Known
weaknesses: a fill retried after a fill error leaks the pool buckets that the
failed fill had linked, and a corrupted chain that loops would keep a walk
running; neither is tested. The cell count is well above the estimate of
50,000 at every accepted tracker depth (`runs/synth-tracker-depth.rst`).

## Targets

Figures come from the run named in the last column: `make signoff` is the
whole sign-off run on a clean clone of cc895ef (`runs/signoff-first.rst`),
`make ci` the CI run on a clean clone of 4f29d58.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, routed, 5% OCV, 30 ps | setup slack >= 0 in both modes | +16.1 ps, TNS 0 | `make signoff`, slack |
| hold at FF, routed | hold slack >= 0 in both modes | +9.3 ps | `make signoff`, slack |
| short-key commands | <= 2.0 cycles a command | 2.000 | `make signoff`, bench |
| long keys | >= 16 key bytes a cycle | 16.000 | `make signoff`, bench |
| hit latency | <= 8 cycles | 8 | `make signoff`, bench |
| hop latency | <= 3 cycles a hop | 2 | `make signoff`, bench |
| cells | about 50,000 (estimate) | 86,369 synthesized, 128,299 routed (fill and taps aside), 32 tracker entries | `make signoff`, synthesis and size |
| SLVT share | <= 25% of cells | 12.87% of 128,299 routed cells | `make signoff`, own check slvt_share |
| outline | rectangle, width 1.0 to 1.25 times height | 373.9 x 315.4 um die, 1.19 | `make signoff`, floorplan |
| starting utilization | 52% | 52.0%, routed 57% | `make signoff`, floorplan and placement |
| scan chains | <= 600 flops, one clock each | 40 chains, at most 554 flops | `make ci`, check-floorplan |
| sensor | within 25 um of the bank array's centre | 1.60 um, 4 um clear | `make ci`, check-floorplan |
| signal layers | M1 to M7 | M2 to M7, M1 for pin access | `make signoff`, routing |
| static IR drop | 2% per rail, 1% at the sensor pins | 1.58% (11.1 mV) static, 0.51% at the sensor pins | `make signoff`, ir and own check sensor |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/verification.rst`) | `make signoff`, mutants |
| coverage | 90% of lines and branches | 99.1% lines, 99.0% branches, no exclusions | `make signoff`, coverage; also in every `make ci` |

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
