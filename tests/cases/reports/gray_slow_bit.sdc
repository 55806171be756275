source constraints/pmod_lane.func.sdc

# Bit 2 of the code buffer's write pointer launches five times slower than
# the other bits, which puts the bus spread at SS far over 150 ps.
set_timing_derate -late -cell_delay 5.0 [get_cells {u_code_buffer.write_gray[2]_reg}]
