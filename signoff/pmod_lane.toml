include = "signoff/pmod_lane.limits.toml"
design = "designs/pmod_lane.json"

[files]
synth = "build/pmod_lane/1_synth.v"
odb = "build/pmod_lane/6_final.odb"
gds = "build/pmod_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pmod_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmod_lane.shift.sdc"]

# PARTITION PORTS
# Both levels register the core_clk ports between them, and the top side takes 60% of the period.
[[timing.port]]
name = ["smp_*", "lut_*", "bin_*", "cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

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

# MACROS
# The lane holds no SRAM. The top's RTL around it in the bench does, so the bench needs their models.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# CROSSINGS
[[crossing]]
scheme = "synchronizer"
from = ["u_code_buffer.write_gray*", "u_code_buffer.read_gray*", "u_obs_buffer.write_gray*", "u_obs_buffer.read_gray*",
        "u_code_buffer.*_count[4]*", "u_obs_buffer.*_count[4]*"]
reason = "Gray pointers of both elastic buffers, each into a two-flop sync_bit. Synthesis may keep the top Gray bit under the binary count's name, since both hold the same value."

[[crossing]]
scheme = "synchronizer"
from = ["u_core_restart.up*", "u_lane_restart.up*"]
reason = "restart up flags, each a single level into a two-flop sync_bit that is read as a level; the core side raises its flag only after the lane's has read low for 14 cycles in a row, longer than an answer to a withdrawn flag takes to arrive, so the core side never acts on a level that the lane side has withdrawn, and a lane side that enters RUN on a withdrawn flag reads and writes nothing before it sees the flag low"

[[crossing]]
scheme = "synchronizer"
from = ["u_deskew.load_toggle*", "u_deskew.load_seen*", "lane_toggle*", "core_seen*"]
reason = "the deskew load toggle and its acknowledge, and the buffer event toggles and their acknowledge, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_code_buffer.memory*", "u_obs_buffer.memory*"]
reason = "buffer entries are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.setting_hold*"]
reason = "the deskew setting is held from the load until the lane side acknowledges the synchronized load toggle"

[[crossing]]
scheme = "static"
from = ["slice_delay*"]
reason = "SLICE_DELAY changes only by a register write while no frame runs, and only observations of the 64 lane cycles after a change can be paired with the wrong word"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
reason = "raw reset pins, each into its own two-flop reset_sync"

# SIMULATION MODELS
# The bench holds the top's RTL around the lane, whose phase detector line needs its inverters' delay. The lane's own
# netlist has no such cell.
[sim]
models = ["tb/tap_inverter.v", "tb/select_cells.v"]

[[extra_bench]]
top = "pmod_lane_tb"
files = ["tb/slice_model.sv", "tb/pmod_lane_tb.sv"]
plusargs = ["+test=bin_readout", "+test=deskew_load"]
