# Bad case of the clock insertion: the clock is cut at its pad, so no register of clock_bad.def
# gets an arrival.
create_clock -name clk -period 8.316 [get_ports clk]
set_disable_timing [get_cells u_pad_n15_clk.u_cell]
