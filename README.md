# Karuizawa-HIE

Karuizawa-HIE (`hie`) is the hash index engine of a key-value SSD controller.
It maps keys of 4 to 128 bytes to 39-bit flash record pointers, held in eight
SRAM banks and an overflow pool, and serves get, put, delete and relocate
commands. It is one flat block in ASAP7 at 1.0 GHz with 19 SRAM macros and a
thermal and supply sensor.

![hie: SRAM columns, the sensor with its halo at the centre, cell density and the clock wires](doc/layout_summary.png)

The picture is the final layout of release 1.1, drawn by
`make layout-picture-summary`: the SRAM columns, the sensor and its halo at
the centre of the bank array, the density of the standard cells and the
clock wires. Release 1.2 changes sixteen short nets on M1 to M4 of that
layout, which the picture does not show.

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
| 1.1 | de2256b | `runs/release-1.1.rst` | SIGNOFF PASS under `--release`, every goal, own check and view check passed | power and area recovery with the same die, pins, clocks and budgets: SRAM clock gates, clock gates from synthesis, gates as leaves of an SLVT tree, placement without its own repair passes, the reset bound, the reset synchronizers beside their pins, 1,000 spare cells |
| 1.2 | 682404f | `runs/release-1.2.rst` | SIGNOFF PASS under `--release` for `hie` and `hie-eco`, every goal, own check and view check passed | metal-only change on release 1.1: a hash register write while `CTRL.ENABLE` is 1 answers ERROR; six spare gates, sixteen nets on M1 to M4, no cell moved |

Each release is rebuilt from its own commit by `make signoff
SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release` on a clean clone, with the lock of
its time beside the clone. For releases 1.0 to 1.2 that lock holds `rtl/`
and `signoff/hie.limits.toml` as they stand at the release's commit. At
682404f the command rebuilds release 1.1's layout and the change of release
1.2 on it, and judges both, one after the other. After release 1.1 was declared, release 1.0 was
rebuilt so from 17b19f6: SIGNOFF PASS again, every own check passed, and
the synthesized netlist, the final DEF and the final netlist came out equal
to those of its release run (same SHA-256), the GDS equal record by record
but for its dates, and 112 of the 113 figures of the report equal (the one
that differs is the wall time of the RTL simulation). Release 1.1's layout
was rebuilt from de2256b to GDS with the same result; it was not signed off
again (`runs/release-rebuilds.rst`).

## The tree after release 1.2

The RTL and testbench of the tree carry release 1.2's function in their own
files: `csr_block` answers ERROR to a hash register write while
`CTRL.ENABLE` is 1, and the testbench checks it. This RTL has no released
layout of its own. Release 1.2's layout is release 1.1's with the change
made in metal, and it is rebuilt only from 682404f, where the change is
still a patch applied to a copy. The patches, the change's sign-off
configuration and its flow scripts were removed from the tree after that
commit. `make signoff` on the tree builds a new layout from the RTL, which
has not been run. Every figure in this file names the run and the commit it
comes from.

The testbench holds at the released core period of 1.0 ns and at 0.9375 ns,
the period of the next speed grade (`make check-bench-period`, in CI), with
mutants and coverage unchanged at both and gate-level simulation of release
1.2's netlists passing at both, and the own checks take the clock
periods from the design file (`runs/bench-periods.rst`). A first look at
timing at 0.9375 ns, with no fix made, is in `runs/speed-grade.rst`:

| layout at a 0.9375 ns core clock | setup at SS | failing endpoints | hold at FF |
|---|---|---|---|
| release 1.2, routed, sign-off's parasitics | -10.3 ps, TNS -13.0 ps | 2, both in the occupancy sum of `u_csr` | +12.3 ps |
| the tree's RTL synthesized and placed at 0.9375 ns, ideal clocks | -24.6 ps, TNS -159.5 ps | 22, in `u_tracker`'s issue select (14), `u_ingest` to `u_crc` (2), `u_bank` to `u_tracker` (4), `u_csr` (1) and `u_record` to `u_compare` (1) | +10.7 ps |

Release 1.3, the 0.9375 ns speed grade, is in progress and not declared.
At ff1296e, `make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record` built the
tree's RTL to GDS at 0.9375 ns and printed SIGNOFF PASS for `hie`, with
`frozen` passing against release 1.1's pins and every own check passed:
setup +22.5 ps at SS, hold +11.7 ps at FF, 58.95 mW with 8.56 mW of clock,
16,547.4 um2, 99,105 placed cells, 18.78% SLVT (`runs/speed-grade.rst`,
`runs/signoff.csv`). Open for 1.3: the `--release` run on a clean clone,
the views of this layout and their checks, the integration notes and
README for 1.3, and the release record. The items below on models, gate
copies, the sensor's registers and `scan_en` are addressed in that layout
(`doc/floorplan.rst`, `doc/sensor.rst`, `runs/views-models-1.3.rst`) and
stay listed until 1.3 is released.

The first look's trial placement has 93,454 cells (taps aside, spares in), 15,481.3 um2
of cells and 9.90% SLVT, against 93,453, 15,565.1 um2 and 7.24% for the same
RTL placed at 1.0 ns. Shift mode is not changed by the core period.

## Release 1.2

Release 1.2 is commit 682404f. It makes one functional change as a
metal-only ECO on the release 1.1 layout: a write to `HASH_SEED_LO`,
`HASH_SEED_HI` or `HASH_FIELDS` while `CTRL.ENABLE` is 1 completes with
ERROR, with the two-cycle response, and still has no effect
(`doc/interface.rst`, Registers). At that commit release 1.1's RTL and scripts
stay as they are, so that make rebuilds its layout. The RTL and testbench
changes are the patches `eco/rtl.patch` and `eco/tb.patch`, which make
applies to a copy in `build/eco/src`. `make eco` checks that the rebuilt base's final DEF is
release 1.1's by its SHA-256, builds the new term of `u_csr.reg_error` from
six spare gates near it, routes the sixteen nets whose pins change on M2 to
M4 in a scratch design in which every other net is held, splices them into
a copy of the base DEF, and ends by comparing the two GDS files layer by
layer. The change has its own sign-off configuration, `signoff/hie_eco.toml`
(`hie-eco`), with the same limits, a `[frozen]` table that keeps the base
layers, pins, pin order and outline and holds V4 to M7, and release 1.1's
goals with `nets_rerouted` at most 40. The change is recorded in
`runs/eco-1.2.rst` and the release run in `runs/release-1.2.rst`: on a clean
clone of 682404f with an empty HOME, `make signoff SIGNOFF_JOBS=8
SIGNOFF_RELEASE=--release` printed SIGNOFF PASS for `hie` and `hie-eco`
(5,938 s in all), every own check passed on both layouts, and `make
eco-views`, `eco-views-check` and `eco-views-check-bad` passed. The picture of
the change, `doc/layout_change_1.2.png`, was drawn by `make eco-picture` at
that commit.

| figure | release 1.1 | release 1.2 | goal |
|---|---|---|---|
| cells added, removed, resized, moved | | 0, 0, 0, 0 | |
| `nets_rerouted` | | 16 | at most 40 |
| masks that differ from 1.1 | | M1 (V1 landings), V1, M2, V2, M3, V3, M4 | at most these seven |
| spare cells left | 1,000 | 994 | |
| `placed_cells` | 99,377 | 99,377 | at most 101,000 |
| `cell_area_um2` | 16,603.5 | 16,603.5 | at most 17,000 |
| `power_mw` at TT on the workload | 58.8 | 58.8 | at most 114.0 |
| `clock_power_mw` | 9.52 | 9.52 | at most 10.0 |
| setup slack at SS | +52.2 ps | +52.2 ps | at least +3.6 ps |
| hold slack at FF | +12.3 ps | +12.3 ps | at least +8.3 ps |
| `u_csr.reg_error` setup at SS, hold at FF (layout tool's extraction) | +458.4 ps, +54.1 ps | +346.0 ps, +81.8 ps | |

The hand-off views of release 1.2 come from the changed layout (`make
eco-views` at 682404f). Its abstract LEF has the same pins, shapes and obstructions as
release 1.1's, with the pins written in another order, no Liberty table
value moved by more than 0.81 ps, and the plain SDC differs only in the
reference register that 2,906 port budgets name (`doc/integration.rst`).

## Release 1.1

Release 1.1 is commit de2256b, a drop-in replacement for release 1.0. On a
clean clone of it, `make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release`
rebuilt the layout from the committed files and ran the sign-off command with
the release bars and the project's own checks on it. The command printed
SIGNOFF PASS with every goal below met, every own check passed, and `make
views` then built the hand-off views of the same layout, each of which passed
its read-back check (`runs/release-1.1.rst`). The layout is the one on which
the figures were recorded, DEF and netlist byte for byte. Release 1.0 stays
buildable from 17b19f6.

The recovery is recorded in `runs/area-power-baseline.rst` (where release 1.0
spent its power and area), `runs/recovery-trials.rst` (what was tried at
placement and at the clock tree, and what was kept), `runs/reset-inputs.rst`
(the reset inputs) and `runs/release-1.1.rst` (the release run).

| figure | release 1.0 | release 1.1 | goal |
|---|---|---|---|
| standard cells synthesized | 87,623 | 79,064 | |
| `placed_cells` (fill, decap and taps aside, spares in) | 117,113 | 99,377 | at most 101,000 |
| clock gates | 2,545 | 2,251 | |
| `cell_area_um2` | 18,418.6 | 16,603.5 | at most 17,000 |
| `power_mw` at TT on the workload | 120.0 | 58.8 | at most 114.0 |
| `clock_power_mw` | 13.5 | 9.52 | at most 10.0 |
| `macro_power_mw` | 76.2 | 28.7 | |
| `sequential_power_mw` | 15.9 | 7.6 | |
| `combinational_power_mw` | 14.4 | 13.0 | |
| `leakage_power_mw` | 3.0 | 3.1 | |
| setup slack at SS | +3.65 ps (reset input) | +52.2 ps | at least +3.6 ps |
| hold slack at FF | +8.31 ps | +12.3 ps | at least +8.3 ps |

The SRAM figures rest on the macros' typical-only views and are estimates.
The worst path of the design's own logic at SS is
`u_csr.last_slots[1]` to `u_csr.slots_used[14]`, at +52.2 ps, which is also
the worst setup path of the design.

## Targets

Each figure comes from the release 1.2 run on a clean clone of 682404f
(`runs/release-1.2.rst`), from its sign-off of `hie-eco` on the changed
layout and the own checks on that layout, and the last column names the
check or the own check that measured it. The base `hie` run of the same
make gave release 1.1's figures again (`runs/release-1.2.rst` lists both).

| target | limit | measured | check |
|---|---|---|---|
| core clock at SS, routed, 5% OCV, 30 ps | setup slack >= 0 in both modes | +52.2 ps (func, on the design's own logic; shift +7,451.9 ps at its 100 MHz), TNS 0 | slack |
| hold at FF, routed | hold slack >= 0 in both modes | +12.3 ps in both modes | slack |
| short-key commands | <= 2.0 cycles a command | 2.000 | bench |
| long keys | >= 16 key bytes a cycle | 16.000 | bench |
| hit latency | <= 8 cycles | 8 | bench |
| hop latency | <= 3 cycles a hop | 2 | bench |
| cells | about 50,000 (estimate) | 79,064 standard cells and 20 macros synthesized for the base (79,519 for the patched RTL, the reference of `equiv`), 99,377 routed (fill, decap and taps aside, 1,000 spares and their 161 ties in, six spares in use), 32 tracker entries | synthesis, size and placement |
| SLVT share | <= 25% of cells | 17.49% of 99,377 routed cells | own check slvt_share |
| outline | rectangle, width 1.0 to 1.25 times height, die at most 118,000 um2 | 373.896 x 315.36 um, 117,912 um2, 1.19 | goals |
| starting utilization | 52% | 52.05% at the freeze, routed 55.2% | floorplan and own check utilization |
| scan chains | <= 600 flops, one clock each | 40 chains, 21,260 flops | own check scan_flush |
| clock tree | skew <= 50 ps, insertion <= 400 ps | clk skew 38.4 ps at SS and 36.0 ps at FF, insertion 323.4 ps at SS | own check clock_tree |
| port registers | within the bound of each port's budget | 2,650 pairs within, record port worst 68.5 um against 192.9 | own check port_registers |
| sensor | within 25 um of the bank array's centre, 4 um clear, no signal below M6 over it, 1% drop at its pins | 1.60 um, no cell within 4 um, 19 nets below M6 each only on its own pin, 0.514% (3.60 mV) worst | own check sensor |
| signal layers | M1 to M7 | M2 to M7 (1,861,003 um), none on M1 or above M7 | routing |
| static IR drop | 2% per rail | 1.25% (8.74 mV) on VDD, 1.36% (9.52 mV) on VSS | ir |
| power | goal of the project: at most 114.0 mW, clock at most 10.0 mW | 58.8 mW at TT on the workload, 28.7 mW of it SRAM views, 9.52 mW clock, 3.1 mW leakage | power and goals |
| cell area | goal of the project: at most 17,000 um2 and 101,000 cells | 16,603.5 um2, 99,377 cells | placement and goals |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 on the patched RTL and testbench (three survivors that no port shows, `doc/verification.rst`) | mutants |
| coverage | 90% of lines and branches | 98.6% lines, 98.7% branches, no exclusions | coverage; also in every `make ci` |
| metal-only change | no cell changed, only M1 to M4 and V1 to V3 | 0 cells added, removed, resized or moved, 16 nets rerouted, V4 to M7 unchanged; GDS differs on M1, V1, M2, V2, M3, V3 and M4 only | frozen, goals; `make eco-masks` |

`TRACKER_DEPTH` is 32, the accepted depth nearest 50,000 cells
(`runs/synth-tracker-depth.rst`): before the clock gates from synthesis, 32
entries synthesized to about 87,600 cells and 48 to about 107,000; with them,
32 entries give 79,064. The design is not cut or padded to reach the
estimate.

## Closed

Release 1.2: a whole `make signoff` with `--release` on a clean clone of
682404f gave SIGNOFF PASS for `hie` (release 1.1's layout, rebuilt) and for
`hie-eco` (the change), with `frozen` passing on V4 to M7, every goal met,
every own check passed on both layouts, and every view check of the 1.2
views passed and rejected its bad copy (`runs/release-1.2.rst`). The change
has its review rows (R25 to R27 in `doc/design_review.rst`). The patched
testbench fails on release 1.1's RTL in exactly its new checks, and passes
on the patched RTL and in gate simulation of the change's final netlist. The
unit testbenches in `tb/unit` build and pass (`make unit-benches`, in CI),
since 682404f on the RTL that carries the change.

From release 1.1: every check of the sign-off command passed under the
release bars, every goal of the project's own was met, and `signoff/pending`
is empty. The README points to run records rather than work items, and the
reset inputs are bounded by one period of their own clock with the clock
latency left out at both ends and no hold check, with each synchronizer
beside its own pin (`runs/reset-inputs.rst`). Each change of the RTL and of
the clock and reset structure has its row in `doc/design_review.rst`.

## Open

Each item is met or outside the limits, and is listed with its reason. The
items that need a new layout stay open while release 1.1's layout is frozen.

- The timing models are up to 24.9 ps pessimistic against flat timing at
  SS in release 1.1, because the layout tool's timer, which writes them,
  times weakly driven nets wider than sign-off's (`runs/views-readback.rst`).
  The models also leave out the reset inputs' bound of one period, which a
  parent must hold itself (`doc/integration.rst`).
- 456 clock gate copies still drive one or two registers, because the
  copies keep release 1.0's grouping of at most 24 registers within 40 um.
  Wider groups cut 280 copies in a trial but raised the skew
  (`runs/recovery-trials.rst`).
- The registers of `sensor_if` stand near the south-west corner, so the trim
  and code nets run about 110 um to the sensor. Their slacks are large
  (`doc/sensor.rst`), and the placement was not constrained.
- The clock power is 9.52 mW against its goal of 10.0, a margin of 0.48 mW.
- No mutant of the sign-off draw lies in the new term of `reg_error`. Of
  eight faults planted by hand there, one (the refusal judged on
  `CTRL.ENABLE` a cycle late) passes every run; no port should show it,
  since an access reaches the core only after the one before it was
  answered, but that is not proved (`doc/verification.rst`).
- The abstract LEF of release 1.2 lists its pins in another order than
  release 1.1's (`VDD` and `VSS` first), with the same shapes.
- The looping-chain test needs a fault build outside the sign-off bench
  (`make bench-fault`, in CI), so mutants and coverage do not reach the hop
  limit.
- bank_unit and pool_unit repeat about 30 lines.
- The short-key and hit-latency figures sit exactly on their limits.
- The sensor Liberty's hold, capacitance and transition figures are
  estimates, since no sensor datasheet is among the reference documents
  (`doc/sensor.rst`).
- The cell count is well above the estimate of 50,000 at every accepted
  tracker depth (`runs/synth-tracker-depth.rst`).
- At a 0.9375 ns core clock the released layout misses setup by 10.3 ps in
  the occupancy sum of `u_csr`, and the trial placement of the tree's RTL by
  24.6 ps, mostly in `u_tracker`'s issue select, which lies on the hit path
  with no cycle to give (`runs/speed-grade.rst`). At that period the flow's
  own timing, with `scan_en` free, also sees `scan_en` into the sensor
  domain's scan enables at -237.8 ps, since 20 ns is no longer a whole number
  of core periods and `flow/place.sdc` bounds `scan_en` only into `clk`.
  Sign-off does not time these paths.
- The testbench's mark sweep tests one phase of the two clocks in each run,
  and a core period whose phase against 4 ns does not repeat within 64
  `hclk` edges fails the bench with a message rather than passing.
- The GDS has no metal fill, and the DRC deck ran on 244 of the die's 1,216
  windows as the command draws them.

## Hand-off

The views of release 1.2 come from the changed layout and are built at
682404f; those of release 1.1 from its own commit.

| make target | result | note |
|---|---|---|
| `make eco` at 682404f | `build/eco/pnr/hie.gds`, the block's GDS of release 1.2 with the SRAMs and the sensor as empty cells | `runs/eco-1.2.rst` |
| `make eco-views` at 682404f | `build/eco/pnr/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, SPEF, final netlist with and without fill and taps, plain SDC for each mode and corner, the sensor's views, and `manifest.json` | `doc/integration.rst` |
| `make eco-views-check` at 682404f | each view read back: manifest, GDS cells, LEF in an empty top against the final DEF, plain SDC and its slack, a wrapper timed on each model | `runs/release-1.2.rst` |
| `make eco-views-check-bad` at 682404f | each view check run on a bad copy, which it must reject | `runs/release-1.2.rst` |
| `make gds`, `make views` at de2256b | the same for release 1.1's layout, in `build/pnr` | `runs/release-1.1.rst` |
| (document) | sensor placement, keep-out, IR at its pins and interface | `doc/sensor.rst` |
| (document) | outline, pins, clocks, budgets, power, routing over the block, scan, through-bus, what the GDS leaves out, what differs between 1.1 and 1.2 | `doc/integration.rst` |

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
| `make signoff` | the layout from a clean checkout to GDS, every sign-off check and the own checks |
| `make views`, `make views-check` | the hand-off views of the layout with their manifest, and their read-back checks |
| `make layout-picture-summary` | the picture at the top of this file, from the final DEF |

## Testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's tests, the sign-off
checks of the RTL and testbench (mutants and coverage included), the design
and bench checks with the core clock at 0.9375 ns, the own checks on their
bad cases (`own-checks-bad`, `own-checks-period-bad`), the unit testbenches and the
looping-chain fault run beside the flow: synthesis, then placement with its
checks, then three checks of the placed design side by side (equivalence of
the placed netlist with the RTL, the early sign-off of its constraints and
taps, and the floorplan and scan check). Each step writes its log to
`build/ci/` and reports its result and time, and the run ends with a line of
the form `ci: 12 passed, 0 failed, 0 skipped`. On a clean clone of 6ed37a7
with an empty HOME it passed in 6 min 8 s, against its aim of 20 minutes. A step whose prerequisite failed is
skipped, and the run then fails.

## Tools

`tools/README.rst` gives the version of each tool and the steps that it runs.
The sign-off command `signoff` is required: only its SIGNOFF PASS signs the
design off.
