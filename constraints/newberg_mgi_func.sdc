# CLOCKS
create_clock -name clk -period 7.14 [get_ports clk]
# axi_clk is clk divided by two outside the block and phase-aligned with it at
# the pins, so both are created here and timed together as related clocks.
create_clock -name axi_clk -period 14.28 [get_ports axi_clk]
create_clock -name tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip's divider can put the two clock pins apart, so paths between clk and
# axi_clk keep 0.15 ns more on each side. That is the skew between the pins
# that the block tolerates, early or late.
set_clock_uncertainty -from clk -to axi_clk -setup 0.36
set_clock_uncertainty -from axi_clk -to clk -setup 0.36
set_clock_uncertainty -from clk -to axi_clk -hold 0.20
set_clock_uncertainty -from axi_clk -to clk -hold 0.20

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds test mode and scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# TARGET SAMPLES AND CORE RESET
# rst_n comes from the chip's reset controller and is timed like a target input.
set targets [get_ports {tgt*_valid tgt*_i[*] tgt*_q[*] rst_n}]
set_input_delay {*}$core -max 2.9 $targets
set_input_delay {*}$core -min 0.0 $targets

# DAC OUTPUTS
set_output_delay {*}$core -max 3.6 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# HOST BUS
set host_inputs [get_ports -filter "direction == input" {axi_a* axi_w* axi_b* axi_r*}]
set_input_delay {*}$host -max 6.4 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set host_outputs [get_ports -filter "direction == output" {axi_*}]
set_output_delay {*}$host -max 6.4 $host_outputs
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

# SCAN PORTS
# They carry no functional budget. scan_en holds every scan input at its flops
# and test_mode holds every scan output at 0, so these short delays only give the
# ports a clock. The partitions' views cannot see those constants, so a real
# budget would time a 4 mm scan wire to u_ch0 as if it were functional.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] test_mode scan_en}]
set_input_delay {*}$core -max 0.5 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 0.5 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_input_delay {*}$host -max 0.5 [get_ports {scan_in[4]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$host -max 0.5 [get_ports {scan_out[4]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[4]}]

# CLOCK DOMAIN CROSSINGS
# tck is asynchronous to clk, so each crossing below is bounded to one clk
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
