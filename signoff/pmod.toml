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
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "protection attributes are ignored, registers are word aligned, and the slave starts every transfer in its setup phase and holds pready low until the core answers, so the access-phase strobe carries nothing it needs"

# CROSSINGS
[[crossing]]
scheme = "synchronizer"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*"]
reason = "four-phase request and acknowledge of the APB bridge, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "address, write data and strobe are held from the request until the acknowledge, and the read data and error from the acknowledge until the request falls"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_lane*"]
reason = "raw reset pins into the hardened lanes, each of which takes core_rst_n and lane_rst_n into its own two-flop reset_sync; the lane's own crossings check passes on both pins, and the inside of a lane is not judged here"

[[crossing]]
scheme = "other"
from = ["u_lane1.align_tag"]
to = ["u_lane0.align_ref", "u_lane2.align_ref", "u_lane3.align_ref"]
reason = "lane 1's Gray-coded alignment tag, launched on the falling edge of lane_clk1, into each other lane's two-flop sync_bit on its own lane clock; the tag steps by one code per lane cycle, the route is bounded to 250 ps by set_max_delay, the lane's own crossings check passes on align_ref, and the inside of a lane is not judged here"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "raw reset pins, each into its own two-flop reset_sync at the top"
