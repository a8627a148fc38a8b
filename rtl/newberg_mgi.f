rtl/mgi_sram_2p_256x32.sv
rtl/mgi_sram_1p_256x32.sv
rtl/mgi_sram_1p_256x64.sv
rtl/mgi_clock_gate.sv
rtl/mgi_sync.sv
rtl/mgi_reset_sync.sv
rtl/mgi_sine_table.sv
rtl/mgi_multiply.sv
rtl/mgi_complex_multiply.sv
rtl/mgi_channel_regs.sv
rtl/mgi_fade_port.sv
rtl/mgi_delay_line.sv
rtl/mgi_direct_path.sv
rtl/mgi_phase_ramp.sv
rtl/mgi_specular_image.sv
rtl/mgi_fading_tap.sv
rtl/mgi_monopulse.sv
rtl/mgi_channel.sv
rtl/mgi_tap_controller.sv
rtl/mgi_tap.sv
rtl/mgi_mbist_ctrl.sv
rtl/mgi_axi_slave.sv
rtl/mgi_host_regs.sv
rtl/mgi_cfg_master.sv
rtl/mgi_sequencer.sv
rtl/mgi_combiner.sv
rtl/mgi_correction.sv
rtl/newberg_mgi.sv
