# clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# both are held low in functional use. The flow reads this file with scan_free set, so that its hold repair
# also covers the shift paths.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_data[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only. Their delays are scaled to ss 1.60 V 100 C (late) and to
# ff 1.95 V -40 C (early) by the steps of the kit's corner views of its other macro. OpenSTA has no
# derate by corner, so each factor also applies at the other corner, which only adds pessimism.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.82 $sram_cells
set_timing_derate -cell_delay -late 1.35 $sram_cells

# slew
# the SRAMs set a 0.04 ns limit on address and mask pins that no cell meets, and those pins are held
# to 0.5 ns instead. OpenSTA takes a slew limit only on the design, ports and clocks, so the whole
# block gets it.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# west stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 5.3 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# east stream
set_output_delay {*}$core -max 6.7 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*]}]

# ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_capture ring_shift ring_update}]
set_input_delay {*}$ring -max 45.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 45.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan and test ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 30.0 [get_ports scan_in[8]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$ring -max 30.0 [get_ports scan_out[8]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[8]]
# scan_en and test_mode also reach the ring_clk registers. Those paths are clk to ring_clk
# crossings and keep the crossing bound below.
set_input_delay {*}$core -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# resets
# rst_n and ring_rst_n are asynchronous and are released through reset synchronizers, so they get no clock.
# the bound, under one core period, keeps the edge at which each domain leaves reset predictable to one cycle.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous. Every crossing is a toggle through a two-flop synchronizer with its
# data held stable, and the receiver samples the data at least two of its own cycles after the toggle.
# one core period bounds the skew between data and toggle, and hold does not apply.
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
