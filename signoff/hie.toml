include = "signoff/hie.limits.toml"
design = "$design"
patience = 3

# -D pnr=FOLDER judges a layout built in another folder, and -D design=FILE
# a copy of the design file, such as one at another core period
[vars]
design = "design.json"
synth = "build/synth"
pnr = "build/pnr"
frozen_start = "build/release-1.1/build/pnr/hie_final.def"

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
from = ["u_bridge.request", "u_bridge.ack", "u_csr.irq"]
reason = "four-phase request and acknowledge levels of the bridge and the interrupt level, each into a sync_2ff"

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

# Release 1.3 is a drop-in for release 1.2, whose die, rows and pins are
# release 1.1's. make rebuilds release 1.1's final DEF from its own commit and
# checks it by its SHA-256 before this run.
[frozen]
start = "$frozen_start"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.2 in a chip unchanged, with the same die, core, pin shapes and pin order"

# goals of release 1.3, the 1.067 GHz speed grade: power and area are release
# 1.1's scaled by the clock, with about 2% of power and 5% of area for the
# repair at the faster clock, and hold keeps release 1.1's floor
[[goal]]
figure = "period_ns"
max = 0.9375

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0083

[[goal]]
figure = "power_mw"
max = 64.0

[[goal]]
figure = "clock_power_mw"
max = 10.2

[[goal]]
figure = "cell_area_um2"
max = 17400

[[goal]]
figure = "placed_cells"
max = 104000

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
