# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 at 1.0 GHz with 19 SRAM macros and a
thermal and supply sensor.

![hie: SRAM columns, the sensor with its halo at the centre, cell density and the clock wires](doc/layout_summary.png)

The picture is the final layout of release 1.0, drawn by
`make layout-picture-summary`: the SRAM columns, the sensor and its halo at
the centre of the bank array, the density of the standard cells and the
clock wires.

The ports, registers and outcomes are specified in `doc/interface.rst`, and
the structure, sizes and clocking in `doc/plan.rst`. The floorplan, power grid
and scan chains are in `doc/floorplan.rst`, the testbench and its runs in
`doc/verification.rst`, the protocol models in `doc/models.rst`, the design
review in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff.rst`, the sensor in `doc/sensor.rst` and the notes for chip
integration in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit 17b19f6. On a clean clone of it, `make signoff
SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release` rebuilt the layout from the
committed files and ran the sign-off command with the release bars and the
project's own checks on it. The command printed SIGNOFF PASS, every own check
passed, and `make views` then built the hand-off views of the same layout,
each of which passed its read-back check (`runs/release-1.0.rst`). The
layout is the one of the second whole run (`runs/signoff-second.rst`), DEF
and netlist byte for byte. The commits after 17b19f6 change only run
records, documents and this file. What stays open is listed under Open below,
each item with its reason.

## Targets

Each figure comes from the release run (`runs/release-1.0.rst`), and the last
column names the check or the own check of that run that measured it.

| target | limit | measured | check |
|---|---|---|---|
| core clock at SS, routed, 5% OCV, 30 ps | setup slack >= 0 in both modes | +3.7 ps (func; shift +7,537.6 ps at its 100 MHz), TNS 0 | slack |
| hold at FF, routed | hold slack >= 0 in both modes | +8.3 ps in both modes | slack |
| short-key commands | <= 2.0 cycles a command | 2.000 | bench |
| long keys | >= 16 key bytes a cycle | 16.000 | bench |
| hit latency | <= 8 cycles | 8 | bench |
| hop latency | <= 3 cycles a hop | 2 | bench |
| cells | about 50,000 (estimate) | 87,623 standard cells and 20 macros synthesized, 117,113 routed (fill and taps aside), 32 tracker entries | synthesis and size |
| SLVT share | <= 25% of cells | 12.92% of 117,113 routed cells | own check slvt_share |
| outline | rectangle, width 1.0 to 1.25 times height, die at most 118,000 um2 | 373.896 x 315.36 um, 117,912 um2, 1.19 | goals |
| starting utilization | 52% | 52.05%, routed 56.7% | floorplan and own check utilization |
| scan chains | <= 600 flops, one clock each | 40 chains, 36 to 575 flops | own check scan_flush |
| clock tree | skew <= 50 ps, insertion <= 400 ps | clk skew 41.5 ps at SS and 35.6 ps at FF, insertion 378.7 ps at SS | own check clock_tree |
| port registers | within the bound of each port's budget | 3,298 pairs within, record port worst 101.2 um against 192.9 | own check port_registers |
| sensor | within 25 um of the bank array's centre, 4 um clear, no signal below M6 over it, 1% drop at its pins | 1.60 um, no cell within 4 um, 19 nets below M6 each only on its own pin, 0.51% (3.58 mV) worst | own check sensor |
| signal layers | M1 to M7 | M2 to M7 (2,068,052 um), none on M1 or above M7 | routing |
| static IR drop | 2% per rail | 1.44% (10.1 mV) on VDD, 1.39% on VSS | ir |
| power | no limit | 120.0 mW at TT on the workload, 76.2 mW of it SRAM views, 3.0 mW leakage | power |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/verification.rst`) | mutants |
| coverage | 90% of lines and branches | 98.6% lines, 98.6% branches, no exclusions | coverage; also in every `make ci` |

`TRACKER_DEPTH` is 32, the accepted depth nearest 50,000 cells
(`runs/synth-tracker-depth.rst`): 32 entries synthesize to about 87,600
cells and 48 to about 107,000. The design is not cut or padded to reach the
estimate.

## Closed

Every check of the sign-off command passed or had nothing to judge, and
`signoff/pending` is empty. The closure work before the release is recorded
in `runs/signoff-second.rst` and the records it names: the fill-error and
looping-chain fixes (`runs/functional-weaknesses.rst`, the one RTL change
after the freeze at 02e7b56), the clock gate copies
(`runs/clock-tree-closure.rst`), the chain order after the tree
(`runs/scan-order.rst`), the port strips (`runs/port-registers.rst`), the
sensor wiring check (`runs/sensor-wiring.rst`), the decap fill
(`runs/fill-decap.rst`) and the frozen outline (`doc/floorplan.rst`). The
hand-off views, their read-back checks and the integration notes are
below, and the plain SDC and model fixes are in `runs/views-readback.rst`.

## Open

Each item is met or outside the limits, and is listed with its reason.

- The setup margin at SS is 3.7 ps, on the core reset input (`rst_n` to the
  first flop of its synchronizer), whose port budget and one-period bound set
  it. It is met but thin, and it was not widened.
- The timing models are up to 23.0 ps pessimistic against flat timing at SS
  (`cmd_data[107]`), because the layout tool's timer, which writes them,
  times weakly driven nets wider than sign-off's. The models also leave out
  the reset inputs' bound of one period, which a parent must hold itself
  (`doc/integration.rst`).
- The looping-chain test needs a fault build outside the sign-off bench
  (`make bench-fault`, in CI), so mutants and coverage do not reach the hop
  limit.
- bank_unit and pool_unit repeat about 30 lines, and 591 of the 1,878 clock
  gate copies drive only one or two registers.
- The short-key and hit-latency figures sit exactly on their limits.
- The sensor Liberty's hold, capacitance and transition figures are
  estimates, since no sensor datasheet is among the reference documents
  (`doc/sensor.rst`).
- The cell count is well above the estimate of 50,000 at every accepted
  tracker depth (`runs/synth-tracker-depth.rst`).

## Hand-off

| make target | result | note |
|---|---|---|
| `make gds` | `build/pnr/hie.gds`, the block's GDS with the SRAMs and the sensor as empty cells | `doc/integration.rst` |
| `make views` | `build/pnr/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, SPEF, final netlist with and without fill and taps, plain SDC for each mode and corner, the sensor's views, and `manifest.json` | `doc/integration.rst` |
| `make views-check` | each view read back: manifest, GDS cells, LEF in an empty top against the final DEF, plain SDC and its slack, a wrapper timed on each model | `runs/release-1.0.rst` |
| `make views-check-bad` | each view check run on a bad copy, which it must reject | `runs/release-1.0.rst` |
| (document) | sensor placement, keep-out, IR at its pins and interface | `doc/sensor.rst` |
| (document) | outline, pins, clocks, budgets, power, routing over the block, scan, through-bus, what the GDS leaves out | `doc/integration.rst` |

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
| `make bench-fault` | the looping-chain run of the fault build of the testbench |
| `make signoff` | the layout from a clean checkout to GDS, every sign-off check and the own checks on it |
| `make views`, `make views-check` | the hand-off views with their manifest, and their read-back checks |
| `make layout-picture-summary` | the picture at the top of this file, from the final DEF |

## Testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's tests, the sign-off
checks of the RTL and testbench (mutants and coverage included) and the
looping-chain fault run beside the flow: synthesis, then placement with its checks, then three checks of the
placed design side by side (equivalence of the placed netlist with the RTL,
the early sign-off of its constraints and taps, and the floorplan and scan
check). Each step writes its log to `build/ci/` and reports its result and
time, and the run ends with a line of the form
`ci: 8 passed, 0 failed, 0 skipped`. A step whose prerequisite failed is
skipped, and the run then fails.

## Tools

`tools/README.rst` gives the version of each tool and the steps that it runs.
The sign-off command `signoff` is required: only its SIGNOFF PASS signs the
design off.
