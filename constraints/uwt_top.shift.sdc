# uwt_top, scan shift mode (ps, fF)

# Clock
# The tester drives scan_clk on all nine clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lnk_clk_*}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The register file has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Test controls
# Shift mode holds the resets released and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports
# The tester samples and drives every port within 4 ns of the 10 ns cycle.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {fab_* lnk_*_valid_* lnk_*_ready_* lnk_*_data_* scan_in*}]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs

# Outputs count from the same mean arrival. From commit f0563b8 they
# counted from the clock's edge at the ports, which met the link outputs'
# hold (they leave the partitions about 430 ps after that edge, before the
# top's registers see it at about 720 ps at SS), but sign-off's constraint
# check read that budget as [0.65, 5.31] ns against the mean arrival, an
# earliest output easier than the specification's (run signoff_top_2). The
# hold misses at these outputs stand in the sign-off's slack check instead.
set data_outputs [all_outputs]
set_output_delay {*}$scan_outside -max 4000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# Resets
# The raw resets are asynchronous at the pins and reach only the reset
# synchronizers, whose outputs scan_mode holds released. We bound them to one
# functional cycle and leave removal to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n_*}]
# The partitions' timing views leave out the recovery checks of their reset
# synchronizers, so the same bound is placed on the partition pins that the
# raw resets end at.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_port_*/core_rst_n u_port_*/lnk_rst_n}]
