# Only core_clk is defined, so the lane side flops have no clock and no
# pointer bus has both a launching and a capturing clock.
create_clock -name core_clk -period 941 [get_ports core_clk]
