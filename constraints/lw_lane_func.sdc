set_units -time ns -capacitance pF

# clk_core
create_clock -name clk_core -period 8.70 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is the clock gates' test enable and is held low outside shift
set_case_analysis 0 [get_ports scan_mode]
# scan_en switches the scan flip-flops to their chain inputs and is held low outside shift
set_case_analysis 0 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set registered_inputs [get_ports {mask_valid mask_word[*] mask_data[*] mask_commit mask_abort
    row_start row_empty row_tag[*] row_line[*] row_hold row_cand rsp_valid rsp_label[*] rsp_data[*]}]
set_input_delay {*}$outside -max 6.50 $registered_inputs
set_input_delay {*}$outside -min 0.00 $registered_inputs

set registered_outputs [get_ports {req_valid req_op[*] req_label[*] req_payload[*]}]
set_output_delay {*}$outside -max 6.50 $registered_outputs
set_output_delay {*}$outside -min 0.00 $registered_outputs

set grants [get_ports {req_ready evt_ready}]
set_input_delay {*}$outside -max 4.60 $grants
set_input_delay {*}$outside -min 0.00 $grants

set other_inputs [get_ports {rst_n scan_in cfg_index[*] lbl_valid lbl_label[*]}]
set_input_delay {*}$outside -max 4.35 $other_inputs
set_input_delay {*}$outside -min 0.00 $other_inputs

set other_outputs [get_ports {scan_out mask_room mask_overfull row_done row_held row_cand_done row_overflow
    evt_valid evt_type[*] evt_data[*] lbl_ready}]
set_output_delay {*}$outside -max 4.35 $other_outputs
set_output_delay {*}$outside -min 0.00 $other_outputs
