# test clock: every clock root is switched to clk in test mode
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# spi reset hold
set spi_hold_clock_pin [get_pins -of_objects [get_cells -hierarchical *u_spi*reset_hold*] -filter "is_register_clock"]
# The SPI reset hold register keeps spi_cs_n as its clock in test mode, where its output
# clears the SPI bit counter through the counter's test arm. spi_cs_n changes 0 to 10 ns
# after a falling edge of clk there, so the register's clock rises then.
create_clock -name spi_cs_n -period 100.0 -waveform {25.0 75.0} $spi_hold_clock_pin
set_clock_latency -source -min 0.0 [get_clocks spi_cs_n]
set_clock_latency -source -max 10.0 [get_clocks spi_cs_n]
set_clock_uncertainty -setup 0.25 [get_clocks spi_cs_n]
set_clock_uncertainty -hold 0.05 [get_clocks spi_cs_n]

# test mode: the test clock muxes select clk and the reset synchronizers are bypassed,
# while scan_en stays free for shift and capture
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# tester budgets at the pins, rst_n included since it acts directly in test mode
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# In test mode the SPI domain runs on clk, and spi_cs_n changes after a falling edge of clk, as it
# does after a falling edge of spi_sclk in operation. Its release of the SPI bit counter then comes
# half a period before the next rising edge.
set_input_delay -clock clk -clock_fall -max 10.0 [get_ports spi_cs_n]
set_input_delay -clock clk -clock_fall -min 0.0 [get_ports spi_cs_n]
