# rs_slice functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Scan shift and the clock gates' test enable are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads inside the engine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets as revised once from the first flat run (Slice port budgets): the
# latest context at SS gives each maximum, the earliest at FF less 5 ps each
# minimum.
set outside [at_mean_arrival clk]

# Step command, driven straight from the spine's cycle-1 look-up
set_input_delay {*}$outside -max 895 [get_ports cmd_*]
set_input_delay {*}$outside -min 95 [get_ports cmd_*]

# Reset from the spine's distribution register
set_input_delay {*}$outside -max 380 [get_ports reset]
set_input_delay {*}$outside -min 90 [get_ports reset]

# North edge: write beats and read beats, straight below the engine's pins
set_input_delay {*}$outside -max 515 [get_ports north_wr_data[*]]
set_input_delay {*}$outside -min 0 [get_ports north_wr_data[*]]
set_output_delay {*}$outside -max 410 [get_ports north_rd_data[*]]
set_output_delay {*}$outside -min 25 [get_ports north_rd_data[*]]

# North edge: the write valid and the read ready, shared by the four slices
set_input_delay {*}$outside -max 655 [get_ports north_wr_valid]
set_input_delay {*}$outside -min 60 [get_ports north_wr_valid]
set_input_delay {*}$outside -max 580 [get_ports north_rd_ready]
set_input_delay {*}$outside -min 40 [get_ports north_rd_ready]

# South edge: reply beats and fragment beats, straight above the engine's pins
set_input_delay {*}$outside -max 690 [get_ports south_in_data[*]]
set_input_delay {*}$outside -min 0 [get_ports south_in_data[*]]
set_output_delay {*}$outside -max 570 [get_ports south_out_data[*]]
set_output_delay {*}$outside -min 25 [get_ports south_out_data[*]]

# South edge: the reply valid, shared by the four slices from one engine pin
set_input_delay {*}$outside -max 700 [get_ports south_in_valid]
set_input_delay {*}$outside -min 35 [get_ports south_in_valid]

# Scan and test, from the engine's pins above the spine
set_input_delay {*}$outside -max 570 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 410 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 25 [get_ports scan_out[*]]
