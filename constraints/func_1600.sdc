# CLOCK
set period 625
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Sign-off holds scan_en low to time the functional paths alone. The flow leaves
# it free in both modes, or the shift hold paths are never repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has a typical view only, so it gets twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# subarray samples and enable
set_input_delay {*}$outside -max 280 [get_ports sub*]
set_input_delay {*}$outside -min 0 [get_ports sub*]
set_input_delay {*}$outside -max 310 [get_ports sample_en]
set_input_delay {*}$outside -min 0 [get_ports sample_en]
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# combined beam
set_output_delay {*}$outside -max 310 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# packet ports
set packet_inputs [get_ports pkt_* -filter "direction == input"]
set packet_outputs [get_ports pkt_* -filter "direction == output"]
set_input_delay {*}$outside -max 350 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs
set_output_delay {*}$outside -max 350 $packet_outputs
set_output_delay {*}$outside -min 0 $packet_outputs

# scan ports
set scan_budget [expr {0.2 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
