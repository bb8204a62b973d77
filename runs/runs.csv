run,stage,tracker_depth,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth-depth48,synthesis,48,0.003,0.0,,,,16676,106657,synth-tracker-depth.rst
synth-depth32,synthesis,32,0.006,0.0,,,,13114,84800,synth-tracker-depth.rst
place-first,detailed placement,32,-0.284,-120.055,-0.006,0,,,,place-first.rst
place-regions-strips,detailed placement,32,-1.031,-1233.660,0.003,,,,,place-regions.rst
place-regions-pins,detailed placement,32,-0.476,-37.734,,,,,,place-regions.rst
place-repair,detailed placement,32,-0.021,-0.021,0.010,0,,16505,102461,place-repair.rst
place-a,detailed placement,32,-0.159,-14.720,-0.010,0,,,,place-legalized.rst
place-b,detailed placement,32,-0.147,-0.347,-0.007,0,,,,place-legalized.rst
place-c,detailed placement,32,0.035,0.0,-0.007,0,,16564,102976,place-legalized.rst
place-chains,detailed placement,32,0.050,0.0,-0.004,0,,17009,104445,place-chains.rst
ci-depth32,synthesis,32,0.003,0.0,,,,13522,86602,constraints-first-placement.rst
place-40-chains,detailed placement,32,0.0385,0.0,-0.0039,0,,17046,105473,place-40-chains.rst
own-place,detailed placement,32,0.0385,0.0,-0.0039,0,,17046,105473,flow-negative-checks.rst
neg-unconstrained,floorplan (stopped),32,,,,,,,,flow-negative-checks.rst
neg-no-match,floorplan (stopped),32,,,,,,,,flow-negative-checks.rst
neg-macro-r90,floorplan (stopped),32,,,,,,,,flow-negative-checks.rst
neg-macro-r180,floorplan (stopped),32,,,,,,,,flow-negative-checks.rst
neg-macro-grid,floorplan (stopped),32,,,,,,,,flow-negative-checks.rst
neg-supply-pin,floorplan (stopped),32,,,,,,,,flow-negative-checks.rst
neg-supply-grid,power grid (stopped),32,,,,,,,,flow-negative-checks.rst
neg-supply-float,power grid (stopped),32,,,,,,,,flow-negative-checks.rst
route-tree-f,global route,32,-0.257,,-0.280,0,,,,route-clock-tree.rst
route-tree-a,global route,32,-0.097,,-0.0004,0,,,,route-clock-tree.rst
route-floorplan-committed,detailed route,32,-0.044,,0.010,0,26,,,route-first.rst
route-first,final (extracted),32,-0.0252,-0.197,-0.0024,0,0,18814,123547,route-first.rst
route-repaired,final (extracted),32,0.0061,0.0,0.0107,0,0,19201,128299,route-first.rst
route-signoff,sign-off slack and routing check,32,0.0161,0.0,0.0093,0,515,19201,128299,route-first.rst
signoff-first,whole sign-off (make signoff on a clean clone of cc895ef),32,0.0121,0.0,0.0093,0,0,18665,128299,signoff-first.rst
functional-weaknesses,synthesis of the fixed RTL,32,0.009,0.0,,,,13568,87643,functional-weaknesses.rst
fill-decap,"sign-off drc, lvs, routing, power, ir (build/p2, frozen netlist)",32,0.0149,0.0,0.0044,0,0,,,fill-decap.rst
scan-order,final (extracted),32,0.0110,0.0,0.0077,,,17591,115554,scan-order.rst
port-regions-r3,"final (extracted), fixed RTL, tree and scan order (build/r3)",32,0.0040,0.0,0.0074,,,,,port-registers.rst
clock-tree-closure,sign-off clocks and slack (build/cts/signoff-r2),32,0.0178,0.0,0.0074,,0,18578,119756,clock-tree-closure.rst
signoff-second,whole sign-off (make signoff on a clean clone of 9d86674),32,0.003651,0.0,0.008308,0,0,18419,117113,signoff-second.rst
views-readback,hand-off views of the second whole run's layout (views built again with 17b19f6),32,0.003651,0.0,0.008308,,,,,views-readback.rst
release-1.0,whole sign-off with --release and views (make signoff on a clean clone of 17b19f6),32,0.003651,0.0,0.008308,0,0,18419,117113,release-1.0.rst
recovery-gpl-passes,"detailed placement, synthesis clock gates, placement's repair passes on",32,0.0391,0.0,,,,15499,93777,recovery-trials.rst
recovery-gpl-no-passes,"detailed placement, synthesis clock gates, placement's repair passes off",32,0.0536,0.0,,,,15347,90441,recovery-trials.rst
recovery-synth-gates,"final (flow extraction), synthesis clock gates, copies of 32 within 50 um",32,-0.0279,-0.0376,0.0130,,,16853,104326,recovery-trials.rst
recovery-sram-gates,"final (flow extraction), SRAM gates at their pins, SLVT tree, spares",32,0.0124,0.0,0.0124,,,18451,116811,recovery-trials.rst
recovery-no-synth-gates,"final (flow extraction), SRAM gates at their pins, SLVT tree, placement without its repair passes, hold margin 12 ps",32,0.0085,0.0,0.0140,,,18429,115988,recovery-trials.rst
recovery-synth-gates-leaves,"final (flow extraction), as above with synthesis clock gates as leaves of the tree",32,0.0465,0.0,0.0128,,,16604,99377,recovery-trials.rst
reset-inputs,"timing of release 1.0's final layout with the new reset constraints",32,0.020159,0.0,0.008308,,,,,reset-inputs.rst
record-1.1,"sign-off with --only and --record on the layout of the release 1.1 code (timing, power, routing, placement, goals)",32,0.05223,0.0,0.012297,,0,16604,99377,release-1.1.rst
release-1.1,whole sign-off with --release and views (make signoff on a clean clone of de2256b),32,0.05223,0.0,0.012297,0,0,16604,99377,release-1.1.rst
rebuild-1.0,whole sign-off with --release (make signoff on a clean clone of 17b19f6; DEF and netlist equal to the release run's),32,0.003651,0.0,0.008308,0,0,18419,117113,release-rebuilds.rst
rebuild-1.1,layout to GDS only (make gds on a clean clone of de2256b; DEF and netlist equal to the release run's; not signed off again),32,,,,,,,,release-rebuilds.rst
eco-1.2,metal-only change on the release 1.1 layout (make eco; six spares; 16 nets routed again on M2 to M4; timed by the layout tool's extraction),32,0.0465,0.0,0.0128,,0,16604,99377,eco-1.2.rst
signoff-eco-first,whole sign-off of hie-eco with the RTL patch and the release testbench (bench and gatesim failed in reset_core and registers; stopped in its timing audits),32,,,,,0,,,eco-1.2.rst
record-1.2,whole sign-off of hie-eco with both patches and --record (SIGNOFF PASS; frozen 0 cells changed and 16 nets rerouted),32,0.05223,0.0,0.012297,0,0,16604,99377,eco-1.2.rst
release-1.2-first,make -j 2 signoff with four jobs each on a clean clone of 909faf3 (the hie-eco run was killed for memory; stopped),32,,,,,,,,release-1.2.rst
release-1.2,whole sign-off of hie and hie-eco with --release and the 1.2 views (make signoff on a clean clone of 682404f; hie-eco figures),32,0.05223,0.0,0.012297,0,0,16604,99377,release-1.2.rst
speed-check-1.0,"timing of the release 1.2 layout at 1.0 ns in the own sessions (sign-off's SPEF, func at SS and FF), equal to sign-off",32,0.05223,0.0,0.012297,,,,,speed-grade.rst
speed-937.5-release,"timing of the release 1.2 layout at a 0.9375 ns core clock in the own sessions (sign-off's SPEF, func and shift at SS and FF; no change made)",32,-0.01027,-0.013001,0.012297,,,,,speed-grade.rst
speed-937.5-release-placement,"detailed placement of release 1.2 timed at 0.9375 ns (ideal clocks, placement estimates; check of the placed form)",32,-0.036771,-0.623229,0.00524,,,,,speed-grade.rst
speed-trial-1000,"detailed placement of the tree's RTL at 1.0 ns (own session in the placed form, ideal clocks, placement estimates)",32,0.0067,0.0,0.0108,,,15565,93453,speed-grade.rst
speed-trial-937.5,"detailed placement of the tree's RTL synthesized and placed at a 0.9375 ns core clock (own session in the placed form, ideal clocks, placement estimates)",32,-0.0246,-0.1595,0.0107,,,15481,93454,speed-grade.rst
speed-flow-1,"flow at 438eb94 to GDS at a 0.9375 ns core clock (scan_en bounded into every clock), sign-off's slack check, func setup at SS and hold at FF",32,0.0209,0.0,0.0150,,,16952,103489,speed-grade.rst
speed-placed-3,"detailed placement with the sensor's registers boxed (558367a) timed at 0.9375 ns (own session in the placed form, func at SS, ideal clocks, placement estimates)",32,-0.0085,-0.0170,,,,,,speed-grade.rst
speed-flow-3,"layout at 0.9375 ns with gate copies of one or two registers joined, sign-off's slack check (clock power 10.30 mW)",32,0.0314,0.0,0.0143,,,16674,100612,speed-grade.rst
speed-gates-e,"the same placement with gate copies of up to four registers joined and the tree's nets at twice the spacing, sign-off's slack check (clock power 8.56 mW)",32,0.0225,0.0,0.0117,,,,,speed-grade.rst
speed-record,"make signoff --record at ff1296e: the layout at 0.9375 ns from the RTL, SIGNOFF PASS, every own check passed (clock power 8.56 mW, power 58.95 mW)",32,0.022491,0.0,0.011656,,,16547,99105,signoff.csv
ports-trial-1,"flow to GDS at 5a87869 (the AHB slave, bridge and probe id mends) at a 0.9375 ns core clock, the layout tool's final timing",32,0.0370,0.0,0.0119,,,,,port-faults.rst
ports-trial-2,"flow to GDS at 69b06b3 (all four mends and the sensor's 0 ns code arc), the layout tool's final timing; the views and their checks passed but for the slack read-back, which needs a sign-off report",32,0.0450,0.0,0.0121,,,,,port-faults.rst
ports-record,"make signoff --record at 4c328c5: the layout at 0.9375 ns with the four port mends and the sensor's 0 ns code arc, SIGNOFF PASS, every own check passed (clock power 9.33 mW, power 59.35 mW; worst hold rec_addr[23] to u_record.spare[31] at FF)",32,0.043032,0.0,0.008303,,,16833,101493,signoff.csv
