# rs_slice scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Shift mode: every scan flop takes its scan input, every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads inside the engine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets as revised once from the first flat run (Slice port budgets). The
# spine drives the command and reset as it does in functional mode.
set outside [at_mean_arrival clk]

# Spine outputs
set_input_delay {*}$outside -max 895 [get_ports cmd_*]
set_input_delay {*}$outside -min 95 [get_ports cmd_*]
set_input_delay {*}$outside -max 380 [get_ports reset]
set_input_delay {*}$outside -min 90 [get_ports reset]

# Data pins straight below and above the engine's pins
set_input_delay {*}$outside -max 3135 [get_ports north_wr_data[*]]
set_input_delay {*}$outside -min 0 [get_ports north_wr_data[*]]
set_input_delay {*}$outside -max 3160 [get_ports south_in_data[*]]
set_input_delay {*}$outside -min 0 [get_ports south_in_data[*]]
set_output_delay {*}$outside -max 2990 [get_ports north_rd_data[*]]
set_output_delay {*}$outside -min 25 [get_ports north_rd_data[*]]
set_output_delay {*}$outside -max 3000 [get_ports south_out_data[*]]
set_output_delay {*}$outside -min 30 [get_ports south_out_data[*]]

# Pins shared by the four slices
set_input_delay {*}$outside -max 3275 [get_ports north_wr_valid]
set_input_delay {*}$outside -min 60 [get_ports north_wr_valid]
set_input_delay {*}$outside -max 3200 [get_ports north_rd_ready]
set_input_delay {*}$outside -min 40 [get_ports north_rd_ready]
set_input_delay {*}$outside -max 3165 [get_ports south_in_valid]
set_input_delay {*}$outside -min 35 [get_ports south_in_valid]

# Scan and test, from the engine's pins above the spine
set_input_delay {*}$outside -max 3315 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 2990 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 25 [get_ports scan_out[*]]
