include = "signoff/hie.limits.toml"
name = "hie-eco"
design = "$src/design.json"
patience = 3

# the patched copy of the RTL and testbench, its synthesis and the layout
# after the metal-only change
[vars]
src = "build/eco/src"
synth = "build/eco/synth"
pnr = "build/eco/pnr"
base = "build/pnr"

[files]
synth = "$synth/hie.v"
def = "$pnr/hie_final.def"
gds = "$pnr/hie.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# every port is driven by a BUFx2 and loads 5 fF; in shift mode every port
# keeps at least the tightest functional budget outside, as do the scan ports
# in functional mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "thermal_sensor"
lef = "macros/thermal_sensor/thermal_sensor.lef"
lib = { slow = "macros/thermal_sensor/thermal_sensor_ss.lib", typical = "macros/thermal_sensor/thermal_sensor_tt.lib", fast = "macros/thermal_sensor/thermal_sensor_ff.lib" }
model = ["macros/thermal_sensor/thermal_sensor.v"]

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "sns_rst_n"]
reason = "asynchronous pins, each sampled only by the two plain flops of its domain's reset_sync"

# core and AHB domains, in the register bridge and the interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_bridge.armed", "u_csr.irq"]
reason = "four-phase request and acknowledge levels of the bridge, the core's armed level and the interrupt level, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.answer_error", "u_bridge.answer_rdata"]
reason = "request fields held while the request is high, and the answer held while the acknowledge is high; each is loaded under its synchronized level"

# sensor and AHB domains
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.code_toggle", "u_sensor_if.trim_toggle", "u_sensor_if.trim_seen", "u_sensor_reset.rst_out_n"]
reason = "code and trim toggles, the trim acknowledge and the sensor domain's reset, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_hold", "u_sensor_if.trim_hold"]
reason = "code and trim held from one toggle to the next and loaded on the synchronized toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL declares the ports and ties scan_out low"

# The change is made in metal on release 1.1's layout. Cells, fill and pins
# stay where they are, and the wires and vias from V4 up are held, so that
# only M1 to M4 and their vias can differ.
[frozen]
start = "$base/hie_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "metal-only change on the spares of release 1.1, routed on M2 to M4 with M1 for pin access"

# release 1.1's goals, and a bound on the nets routed again
[[goal]]
figure = "power_mw"
max = 114.0

[[goal]]
figure = "clock_power_mw"
max = 10.0

[[goal]]
figure = "cell_area_um2"
max = 17000

[[goal]]
figure = "placed_cells"
max = 101000

[[goal]]
figure = "setup_slack_ns"
min = 0.0036

[[goal]]
figure = "hold_slack_ns"
min = 0.0083

[[goal]]
figure = "nets_rerouted"
max = 40

# the workload's mixed phase gives the activity for power
[power]
workload = "test=workload"
from_ns = "mix_start_ns"
to_ns = "mix_end_ns"

# ports that the interface reserves or ignores (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["prb_data[44]", "prb_data[45]", "prb_data[46]", "prb_data[47]", "prb_data[48]", "prb_data[49]", "prb_data[50]", "prb_data[51]", "prb_data[52]", "prb_data[53]", "prb_data[54]", "prb_data[55]", "prb_data[56]", "prb_data[57]", "prb_data[58]", "prb_data[59]", "prb_data[60]", "prb_data[61]", "prb_data[62]", "prb_data[63]"]
reason = "bits 63:44 of the probe request are reserved and driven 0 (doc/interface.rst, Probe requests)"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the register slave answers single word transfers and takes no protection or burst hint; ahb_trans[1] alone tells an active transfer (doc/interface.rst, AHB-Lite)"
