# CLOCKS
# In shift both core clocks run at 25 MHz from the tester, on the same edges.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
create_clock -name tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift runs in test mode with the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set outputs [get_ports {out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 $outputs
set_load 0.010 [get_ports -filter "direction == output" {axi_* jtag_* scan_out[*]}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axi_clk]
set test [at_mean_arrival tck]

# TESTER
# Every port but JTAG has the tester's 10 ns, against the clock of its registers.
set core_inputs [get_ports {tgt*_valid tgt*_i[*] tgt*_q[*] rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set host_inputs [get_ports -filter "direction == input" {axi_a* axi_w* axi_b* axi_r* scan_in[4]}]
set_input_delay {*}$host -max 10.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set host_outputs [get_ports -filter "direction == output" {axi_* scan_out[4]}]
set_output_delay {*}$host -max 10.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# JTAG
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$test -max 25.0 $jtag_inputs
set_input_delay {*}$test -min 0.0 $jtag_inputs
# TDO and its enable are launched on the falling edge of TCK and sampled by the
# test equipment on the next rising edge, so the budget counts from the falling
# edge and leaves the block half a period.
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$test -clock_fall -max 25.0 $jtag_outputs
set_output_delay {*}$test -clock_fall -min 0.0 $jtag_outputs

# CLOCK DOMAIN CROSSINGS
# tck is asynchronous to clk, so each crossing below is bounded to one functional clk
# period, within which its data settles at the synchronizer, and has no hold check.

# BIST start level from the TAP into the controller's synchronizer
set start_level [get_cells {u_tap/bist_start*}]
set start_sync [get_pins {u_mbist/u_start_sync/first_stage*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $start_level -to $start_sync
set_false_path -hold -from $start_level -to $start_sync

# BIST done level from clk into the TAP's synchronizer
set done_level [get_cells {u_mbist/done*}]
set done_sync [get_pins {u_tap/u_done_sync/first_stage*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $done_level -to $done_sync
set_false_path -hold -from $done_level -to $done_sync

# The fail flags are held while done is set, and the TAP reads them only after
# its synchronized copy of done rises.
set fail_flags [get_cells {u_mbist/fail*}]
set status_register [get_pins {u_tap/dr*/D}]
set_max_delay 7.14 -ignore_clock_latency -from $fail_flags -to $status_register
set_false_path -hold -from $fail_flags -to $status_register
