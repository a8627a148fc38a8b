# ANTENNA GATES
# The partition's last stage, on its finished ECO: each gate pin that still
# breaks an antenna rule is taken off its net by a buffer beside it, and the
# level is finished again in place (flow/mgi_channel/eco_antennas.tcl). The
# partition's views, and with them the top's ECO, its sign-off, its views and
# the own checks, wait for it.
.PHONY: eco-antennas-mgi_channel
eco-antennas-mgi_channel: eco-mgi_channel
	$(call stage,mgi_channel) --stage eco_antennas --after eco --inputs flow/mgi_channel/eco_antennas.tcl \
	  flow/common/eco_nets.tcl flow/common/layer_rc.tcl \
	  --outputs $(call eco_results,mgi_channel)/6_final.odb $(call eco_results,mgi_channel)/6_final.gds \
	  $(call eco_results,mgi_channel)/6_final.v $(call eco_results,mgi_channel)/6_final.spef \
	  $(call eco_results,mgi_channel)/6_final.sdc -- \
	  sh -c 'timeout $(ECO_TIME_LIMIT)m $(call eco_orfs,mgi_channel) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/mgi_channel/eco_antennas.tcl RUN_LOG_NAME_STEM=6_0_eco_antennas run && \
	    $(call eco_orfs,mgi_channel) do-6_report do-gds'
