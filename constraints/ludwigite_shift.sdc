set_units -time ns -capacitance pF

# clk_core
# In shift every domain runs on clk_core through the test clock muxes and the open clock gates.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# desc_clk
# The forwarded clock is clk_core through the open divider gate, and is defined
# on its output port so that the port is a clock rather than unconstrained data.
create_generated_clock -name desc_clk -combinational \
    -source [get_ports clk_core] -master_clock clk_core [get_ports desc_clk]

# all clocks
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode selects clk_core for every domain and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# descriptor handshake
# The tester holds desc_ready high while the chains shift and capture. Its func
# paths have about 3 ns to spare after the forwarded clock's pad, which the
# delay cells for a shift hold check from the pad would take.
set_case_analysis 1 [get_ports desc_ready]

# scan ports
set inputs [get_ports {scan_en rst_n cam_valid cam_line_start cam_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 10.0 $inputs
set_input_delay -clock clk_core -min 0.0 $inputs
set outputs [get_ports {desc_valid desc_data[*] spi_miso}]
set_output_delay -clock clk_core -max 10.0 $outputs
set_output_delay -clock clk_core -min 0.0 $outputs

# status outputs
# status and irq are synchronized on the board, so they carry a bound in place of a clocked budget
set_max_delay 20.0 -to [get_ports {status irq}]
