# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 at 1.0 GHz with 19 SRAM macros and a
thermal and supply sensor.

![hie: SRAM columns, the sensor with its halo at the centre, cell density and the clock wires](doc/layout_summary.png)

The picture is the final layout of the whole sign-off run on a clean clone
of commit 9d86674 (`runs/signoff-second.rst`), drawn by
`make layout-picture-summary`: the SRAM columns, the sensor and its halo at
the centre of the bank array, the density of the standard cells and the
clock wires. `doc/layout.png` (placed design of commit 830b4f4) and
`doc/layout_routed.png` (every signal layer, layout of
`runs/signoff-first.rst`) show more.

The ports, registers and outcomes are specified in `doc/interface.rst`, and
the structure, sizes and clocking in `doc/plan.rst`. The floorplan, power grid
and scan chains are in `doc/floorplan.rst`, the testbench and its runs in
`doc/verification.rst`, the protocol models in `doc/models.rst`, the design
review in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff.rst`, the sensor in `doc/sensor.rst` and the notes for chip
integration in `doc/integration.rst`.

## Status

Figures below come from the second whole sign-off run, `make signoff
SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record` on a clean clone of commit 9d86674
(`runs/signoff-second.rst`), unless a row names another run. It rebuilt the
layout from the committed files and ran every sign-off check and the
project's own checks on it in 1 h 40 min (5,977 s, of which 1 h 26 min in
the sign-off command), where the first whole run took 4 h 59 min.

The sign-off command printed SIGNOFF PASS: 28 checks passed, and six had
nothing to judge (frozen, rebuilt, levels and faults have nothing configured,
the kit has no antenna rules, and record wrote this run's figures to
`runs/signoff.csv` for the next run to compare). Both modes, func and shift,
were timed at SS, TT and FF. Every own check passed on the same layout: scan
flush, reset simulation, SLVT share, utilization, clock tree, port registers
and sensor. The commits after 9d86674 change only run records, documents,
this file and the recorded figures.

Closed since the first whole run (issue 8), each with its run record:

- functional weaknesses: a fill retried after a fill error no longer leaks
  pool buckets, and a walk of 255 hops answers `chain error` with an
  interrupt; each has a directed test that failed on the frozen RTL
  (`runs/functional-weaknesses.rst`). This is the one RTL change after the
  freeze at 02e7b56 (`doc/plan.rst`).
- clock tree: clock gates are copied for clusters of their registers before
  the tree is built (`runs/clock-tree-closure.rst`); `clock_tree` measures
  clk skew 41.5 ps at SS and 35.6 ps at FF, insertion 378.7 ps at SS.
- hold repair: the scan chains are stitched again after the tree, by clock
  leaf (`runs/scan-order.rst`); repair cells on shift paths fell from 17,374
  to 1,119 and all repair cells from 39,913 to 25,488.
- port registers: every port unit's registers are held to its strip along its
  pins (`runs/port-registers.rst`); `port_registers` passes, 3,298 pairs.
- sensor wiring: the check names every signal shape below M6 over the sensor
  by net and sets apart only a wire that ends on the sensor's own pin
  (`runs/sensor-wiring.rst`); the 19 nets of the first run were all such pin
  wires, and the sensor check passes.
- fill: decap cells first, then fillers (`runs/fill-decap.rst`): 222,170 fill
  cells instead of 1,538,907.
- outline: frozen with the RTL (`doc/floorplan.rst`), die 373.896 x
  315.36 um, 117,912 um2 against the goal of 118,000.

Open: the setup margin at SS is 3.7 ps, on the core reset input
(`rst_n` to the first flop of its synchronizer), met but thin. The
looping-chain test needs a fault build outside the sign-off bench, so
mutants and coverage do not reach the hop limit. Known weaknesses: bank_unit
and pool_unit repeat about 30 lines; the short-key and hit-latency figures
sit exactly on their limits; the sensor Liberty's hold, capacitance and
transition figures are estimates (`doc/sensor.rst`). The cell count is well
above the estimate of 50,000 at every accepted tracker depth
(`runs/synth-tracker-depth.rst`). `signoff/pending` is empty.

The hand-off views (issue 9) are built by `make views` and read back by
`make views-check` (`tools/README.rst`, `doc/integration.rst`); the sensor
note is `doc/sensor.rst`. On the layout of the second whole run the manifest,
GDS, LEF and plain-SDC checks and the FF timing model pass, and three checks
fail: the SDC read-back at TT (1.4 ps off sign-off, tolerance 1 ps; the
other corners within 0.6 ps), and the SS and TT timing models (up to 23.0
and 12.1 ps from flat timing, tolerance 12 ps). Each check rejects its bad
copy (`make views-check-bad`). Release 1.0 is not declared.

## Targets

Figures come from the run named in the last column: `make signoff` is the
second whole run on a clean clone of 9d86674 (`runs/signoff-second.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, routed, 5% OCV, 30 ps | setup slack >= 0 in both modes | +3.7 ps (func; shift +7,537.6 ps at its 100 MHz), TNS 0 | `make signoff`, slack |
| hold at FF, routed | hold slack >= 0 in both modes | +8.3 ps in both modes | `make signoff`, slack |
| short-key commands | <= 2.0 cycles a command | 2.000 | `make signoff`, bench |
| long keys | >= 16 key bytes a cycle | 16.000 | `make signoff`, bench |
| hit latency | <= 8 cycles | 8 | `make signoff`, bench |
| hop latency | <= 3 cycles a hop | 2 | `make signoff`, bench |
| cells | about 50,000 (estimate) | 87,643 synthesized, 117,113 routed (fill and taps aside), 32 tracker entries | `make signoff`, synthesis and size |
| SLVT share | <= 25% of cells | 12.92% of 117,113 routed cells | `make signoff`, own check slvt_share |
| outline | rectangle, width 1.0 to 1.25 times height, die at most 118,000 um2 | 373.896 x 315.36 um, 117,912 um2, 1.19 | `make signoff`, goals |
| starting utilization | 52% | 52.05%, routed 56.7% | `make signoff`, floorplan and own check utilization |
| scan chains | <= 600 flops, one clock each | 40 chains, 36 to 575 flops | `make signoff`, own check scan_flush |
| clock tree | skew <= 50 ps, insertion <= 400 ps | clk skew 41.5 ps at SS and 35.6 ps at FF, insertion 378.7 ps at SS | `make signoff`, own check clock_tree |
| port registers | within the bound of each port's budget | 3,298 pairs within, record port worst 101.2 um against 192.9 | `make signoff`, own check port_registers |
| sensor | within 25 um of the bank array's centre, 4 um clear, no signal below M6 over it, 1% drop at its pins | 1.60 um, no cell within 4 um, 19 nets below M6 each only on its own pin, 0.51% (3.58 mV) worst | `make signoff`, own check sensor |
| signal layers | M1 to M7 | M2 to M7 (2,068,052 um), none on M1 or above M7 | `make signoff`, routing |
| static IR drop | 2% per rail | 1.44% (10.1 mV) on VDD, 1.39% on VSS | `make signoff`, ir |
| power | no limit | 120.0 mW at TT on the workload, 76.2 mW of it SRAM views, 3.0 mW leakage | `make signoff`, power |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/verification.rst`) | `make signoff`, mutants |
| coverage | 90% of lines and branches | 98.6% lines, 98.6% branches, no exclusions | `make signoff`, coverage; also in every `make ci` |

`TRACKER_DEPTH` is 32, the accepted depth nearest 50,000 cells
(`runs/synth-tracker-depth.rst`): 32 entries synthesize to about 87,600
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
