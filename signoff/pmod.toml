include = ["signoff/pmod.limits.toml", "signoff/pmod.bumps.toml"]
design = "designs/pmod.json"

[files]
synth = "build/pmod/1_synth.v"
odb = "build/pmod/6_final.odb"
gds = "build/pmod/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pmod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmod.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pmod_lane"
lef = "build/pmod_lane/views/pmod_lane.lef"
gds = "build/pmod_lane/views/pmod_lane.gds"
lib = { slow = "build/pmod_lane/views/pmod_lane_slow.lib", typical = "build/pmod_lane/views/pmod_lane_typical.lib", fast = "build/pmod_lane/views/pmod_lane_fast.lib" }

# SCAN PORTS
# Functional mode holds scan ports to the shift rule, a quarter of their chain clock period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the back end, and the scan ports stay tied off in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "protection attributes are ignored and registers are word aligned"

# CROSSINGS
[[crossing]]
scheme = "synchronizer"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*"]
reason = "four-phase request and acknowledge of the APB bridge, each a single level into a two-flop sync_bit; a presetn reset can drop the request early, and the pclk side then raises no request for three edges, by which time the acknowledge of any access in flight shows and must fall first, so a new request is never paired with an old acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "address, write data and strobe are held from the request until the acknowledge, and the read data and error are written only on the edge that raises the acknowledge, in core reset too, so they hold while it is high; the bridge asserts this in simulation"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_lane*"]
reason = "raw reset pins into the hardened lanes, each of which takes core_rst_n and lane_rst_n into its own two-flop reset_sync; the lane's own crossings check passes on both pins, and the inside of a lane is not judged here"

[[crossing]]
scheme = "other"
from = ["u_lane*.align_toggle", "u_lane*.align_tag"]
to = ["u_phase_detector.u_tap_sync*", "u_phase_detector.u_tag_sync*"]
reason = "the phase detector's line and tag multiplexer: each lane's read tag toggle through one of the five multiplexer inputs and the 144-inverter line into the first stages of the two-flop tap synchronizer, and the selected lane's Gray read tag into a two-flop sync_bit; a snapshot is taken only twelve cycles after the select changes, the tag steps by one code per lane cycle, and the bench checks the decoded positions, period and latenesses against the lane phases that it drives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "raw reset pins, each into its own two-flop reset_sync at the top"

# SIMULATION MODELS
# The phase detector's line inverter is the only kit cell with a delay that its function needs.
[sim]
models = ["tb/tap_inverter.v", "tb/select_cells.v"]
delay_ps = { "INVxp67_ASAP7_75t_SL" = 15.1 }

[[mutants.keep]]
module = "delay_tap"
reason = "the inverter's delay is the line's function"
