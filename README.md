# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 with 19 SRAM macros and a thermal and
supply sensor. Its core clock runs at up to 1,066.7 MHz (0.9375 ns) from
release 1.3 and at 1.0 GHz in the releases before.

![hie: SRAM columns, the sensor with its halo at the centre, cell density and the clock wires](doc/layout_summary.png)

The picture is the layout of release 1.3, drawn by `make
layout-picture-summary` from the final DEF of the release run's layout: the SRAM columns, the
sensor and its halo at the centre of the bank array, the density of the
standard cells and the clock wires.

The ports, registers and outcomes are specified in `doc/interface.rst`, and
the structure, sizes and clocking in `doc/plan.rst`. The floorplan, power grid
and scan chains are in `doc/floorplan.rst`, the testbench and its runs in
`doc/verification.rst`, the protocol models in `doc/models.rst`, the design
review in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff.rst`, the sensor in `doc/sensor.rst` and the notes for chip
integration in `doc/integration.rst`.

## Releases

| release | commit | run record | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 17b19f6 | `runs/release-1.0.rst` | SIGNOFF PASS under `--release`, every own and view check passed | first hand-off |
| 1.1 | de2256b | `runs/release-1.1.rst` | SIGNOFF PASS under `--release`, every goal, own check and view check passed | power and area recovery with the same die, pins, clocks and budgets |
| 1.2 | 682404f | `runs/release-1.2.rst`, `runs/eco-1.2.rst` | SIGNOFF PASS under `--release` for `hie` and `hie-eco`, every goal, own check and view check passed | metal-only change on release 1.1: a hash register write while `CTRL.ENABLE` is 1 answers ERROR |
| 1.3 | 68ca7a3 | `runs/release-1.3.rst`, `runs/port-faults.rst`, `runs/speed-grade.rst` | SIGNOFF PASS under `--release`, every goal, own check and view check passed | a new layout of the same die and pins at a 0.9375 ns core clock, with four faults at the ports mended and the sensor's code modelled as changing at the clock edge |
| 1.3.1 | e648d86 | none | no run of its own: documents only, and every file that the build reads equals release 1.3's | `doc/interface.rst`: after a fill error `fil_ready` can rise again for up to two cycles, not one |

Each release is rebuilt from its own commit by `make signoff SIGNOFF_JOBS=8
SIGNOFF_RELEASE=--release` on a clean clone, with the lock of its time beside
the clone (`runs/release-rebuilds.rst`). Release 1.2's metal change runs at
682404f; its patches and scripts are kept in `eco/release-1.2` and
`tools/release-1.2`, outside make and CI.

Release 1.3.1 changes one sentence of the interface specification. Between
68ca7a3 and e648d86 only `README.md`, `doc/` and `runs/` differ, none of
which the build reads, so the layout, views and sign-off verdict of release
1.3 are those of release 1.3.1, and no sign-off run was made for it.

## Release 1.3

Release 1.3 is a new layout of the tree's RTL on release 1.1's die, rows and
pins, with the core clock at 0.9375 ns at SS with 5% OCV and 30 ps of setup
uncertainty. It replaces release 1.2 in a chip unchanged, at 1.0 GHz as well.
Against release 1.2 it changes:

- four faults at the ports, each mended at its cause with a test that failed
  before (`runs/port-faults.rst`): an AHB transfer in the first edges after
  `hresetn` rises is held with wait states and served, a core register write
  answered ERROR around a core reset never lands, a probe id is never in
  flight twice, and a relocate's probe comes 8 cycles after its last key beat;
- the sensor views model the earliest change of `code` at the clock edge, and
  the layout holds the code registers' hold check on that model;
- the closure at 0.9375 ns (`runs/speed-grade.rst`): the `scan_en` bound into
  every clock, clock gate copies of up to four registers joined, the tree's
  nets at twice the spacing, the sensor's registers beside its pins, and
  timing models within 5 ps of flat timing at every port.

On a clean clone of 68ca7a3 with an empty HOME and the lock beside it, `make
signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release` rebuilt the layout and
printed SIGNOFF PASS with nothing open, `frozen` passing against release
1.1's pins (release 1.2's), every goal met and every recorded figure equal to
the record run's. Every own check passed, and `make views`, `views-check`
and `views-check-bad` passed (`runs/release-1.3.rst`). The same layout, run
without `--release` at 4c328c5, also printed SIGNOFF PASS.

## Targets

The release 1.3 figures come from the record run of its layout, `make
signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record` at 4c328c5, whose RTL,
constraints and scripts are those of the release commit 68ca7a3
(`runs/signoff.csv`), and the release run gave the same figures, the
coverage aside, since its testbench holds the tracker run's held relocates. The release 1.2 figures
are those of its release run (`runs/release-1.2.rst`), at a 1.0 ns core
clock.

| target | limit or goal | release 1.2 | release 1.3 | check |
|---|---|---|---|---|
| core clock | period at most 0.9375 ns (goal), 1.0 ns (limit) | 1.0 ns | 0.9375 ns | goals |
| setup at SS, routed, 5% OCV, 30 ps | slack at least 0 | +52.2 ps | +43.0 ps (func; shift +7,593.1 ps) | slack |
| hold at FF, routed | slack at least +8.3 ps (goal) | +12.3 ps | +8.303 ps (`rec_addr[23]` to `u_record.spare[31]`) | slack, goals |
| short-key commands | at most 2.0 cycles a command | 2.000 | 2.000 | bench |
| long keys | at least 16 key bytes a cycle | 16.000 | 16.000 | bench |
| hit latency | at most 8 cycles | 8 | 8, relocates included | bench |
| hop latency | at most 3 cycles a hop | 2 | 2 | bench |
| cells | about 50,000 (estimate) | 79,064 synthesized, 99,377 placed | 81,089 synthesized, 101,493 placed (goal at most 104,000), 32 tracker entries | synthesis, size |
| cell area | at most 17,400 um2 (goal) | 16,603.5 um2 | 16,832.8 um2 | goals |
| power at TT on the workload | at most 64.0 mW (goal) | 58.8 mW | 59.35 mW, 28.89 mW of it SRAM views | power |
| clock power | at most 10.2 mW (goal) | 9.52 mW | 9.33 mW | power |
| SLVT share | at most 25% of cells | 17.49% | 18.68% | own check slvt_share |
| outline | rectangle, die at most 118,000 um2, pins of release 1.2 | 373.896 x 315.36 um | the same die, pins, pin order and rows | frozen |
| utilization | 52% at the start | 55.2% routed | 55.4% routed | own check utilization |
| scan chains | at most 600 flops, one clock each | 40 chains, 21,260 flops | 40 chains, 21,354 flops | own check scan_flush |
| clock tree | skew at most 5%, insertion at most 40% of the period | 38.4 ps, 323.4 ps | 43.9 ps at SS and 31.4 ps at FF (limit 46.9), 335.0 ps (limit 375) | own check clock_tree |
| port registers | within the bound of each port's budget | 2,650 pairs | 2,646 pairs | own check port_registers |
| sensor | at the bank array's centre, 4 um clear, 1% drop at its pins | 0.514% | 1.60 um from the centre, 0.508% (3.55 mV), registers 5.4 to 9.5 um from its pins | own check sensor |
| static IR drop | 2% per rail | 1.36% | 1.24% (8.68 mV) | ir |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 (1,851,902 um) | routing |
| mutants | at least 85% of all, 70% in control | 30 of 30, 17 of 20 | 29 of 30, 16 of 20 (five survivors that no port shows, `doc/verification.rst`) | mutants |
| coverage | 90% of lines and branches | 98.6%, 98.7% | 98.61%, 98.70% (release run) | coverage |

## Open

Each item is met or outside the limits, and is listed with its reason.

- Hold at FF is +8.303 ps against the goal of +8.3 ps, on a port input
  (`rec_addr[23]`) whose hold buffers the repair sized to its own 15 ps
  margin in the layout tool's timing.
- The earliest change of the sensor's `code` is taken as 0 ns, because no
  figure gives it, and the sensor's hold, capacitance and transition figures
  are estimates (`doc/sensor.rst`).
- The sign-off list holds at most twelve runs, so four port runs
  (`ahb_release`, `write_reset`, `probe_ids`, `relocate_latency`) run in CI
  by `make bench-ports`. Their checks also run at the end of `reset_side`,
  `reset_core` and the workload, but the relocate latency reaches sign-off
  only through the `hit_latency_cycles` figure.
- Five mutants of the draw survive, none of which a port can show
  (`doc/verification.rst`). No run puts a core reset on the cycle in which
  the register block answers.
- While `hresetn` falls, a transfer already waiting can keep `ahb_readyout`
  low for the two to three edges before the slave enters reset.
- The looping-chain test needs a fault build outside the sign-off bench
  (`make bench-fault`, in CI), so mutants and coverage do not reach the hop
  limit.
- bank_unit and pool_unit repeat about 30 lines.
- The short-key and hit-latency figures sit exactly on their limits.
- The cell count is well above the estimate of 50,000 at every accepted
  tracker depth (`runs/synth-tracker-depth.rst`).
- The testbench's mark sweep tests one phase of the two clocks in each run,
  and a core period whose phase against 4 ns does not repeat within 64
  `hclk` edges fails the bench with a message rather than passing.
- The GDS has no metal fill, and the DRC deck ran on 244 of the die's 1,216
  windows as the command draws them.

## Hand-off

`make views` builds the hand-off views of the layout in `build/pnr/views`:
GDS, abstract LEF, Liberty at SS, TT and FF, SPEF, the final netlist with and
without fill and taps, plain SDC for each mode and corner, the sensor's views
and `manifest.json`. `make views-check` reads each back, and `make
views-check-bad` shows that each check rejects a bad copy. `doc/integration.rst`
gives what a parent needs, and what differs between releases 1.2 and 1.3.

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
| `make check-bench-period` | the design and bench checks with the core clock at `BENCH_PERIOD` ns (1.0 by default), from a copy of `design.json` |
| `make unit-benches` | the unit testbenches |
| `make speed-sdc` | the constraints with the core clock at `SPEED_PERIOD_PS` ps (1000 by default), in `build/speed-$(SPEED_PERIOD_PS)/constraints` |
| `make check-early` | early sign-off of the constraints and taps on the placed design |
| `make check-floorplan` | floorplan and scan targets of the placed design, after its bad case |
| `make own-checks` | the project's own sign-off scripts on one layout |
| `make own-checks-bad`, `make own-checks-period-bad` | each own check on its bad case, and the two that follow the core period on a case that must pass and a bad case at 0.9375 ns |
| `make bench-4state` | the testbench runs in four-state simulation |
| `make model` | the protocol models (outside CI) |
| `make bench-fault` | the looping-chain run of the fault build of the testbench |
| `make bench-ports` | the four port runs that the sign-off list of twelve runs cannot take |
| `make signoff` | the layout from a clean checkout to GDS, every sign-off check and the own checks |
| `make views`, `make views-check`, `make views-check-bad` | the hand-off views of the layout with their manifest, their read-back checks, and each check on its bad copy |
| `make frozen-start` | release 1.1's final DEF rebuilt from de2256b and checked by its SHA-256, the start of the `frozen` check |
| `make layout-picture-summary` | the picture at the top of this file, from the final DEF |

## Testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's tests, the sign-off
checks of the RTL and testbench (mutants and coverage included), the design
and bench checks with the core clock at 1.0 ns, the own checks on their bad
cases (`own-checks-bad`, `own-checks-period-bad`), the unit testbenches, the
four port runs (`bench-ports`) and the looping-chain fault run beside the
flow: synthesis, then placement with its checks, then three checks of the
placed design side by side (equivalence of the placed netlist with the RTL,
the early sign-off of its constraints and taps, and the floorplan and scan
check). Each step writes its log to `build/ci/` and reports its result and
time, and the run ends with a line of the form `ci: 13 passed, 0 failed, 0
skipped`. A step whose prerequisite failed is skipped, and the run then
fails. On a clean clone of 68ca7a3 with an empty HOME it passed 13 of 13 in
6 min 54 s, against its aim of 20 minutes, while the release run went on
beside it.

## Tools

`tools/README.rst` gives the version of each tool and the steps that it runs.
The sign-off command `signoff` is required: only its SIGNOFF PASS signs the
design off.
