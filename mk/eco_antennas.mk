# ANTENNA GATES
# The last stage of each level, on its finished ECO (the top's after its SRAM
# output stage): each gate pin that still breaks an antenna rule is taken off
# its net by a buffer beside it, and the level is finished again in place
# (flow/common/eco_antennas.tcl). Where nothing breaks a rule, the script
# leaves a flag and the finished files stay as they are. The level's views,
# sign-off and own checks wait for it, and for the partition the top's ECO too.
.PHONY: eco-antennas-mgi_channel eco-antennas-newberg_mgi
eco-antennas-mgi_channel: eco-mgi_channel
eco-antennas-newberg_mgi: eco-outputs-newberg_mgi
eco-antennas-mgi_channel: antennas_after = eco
eco-antennas-newberg_mgi: antennas_after = eco_outputs
eco-antennas-mgi_channel eco-antennas-newberg_mgi: eco-antennas-%:
	$(call stage,$*) --stage eco_antennas --after $(antennas_after) --inputs flow/common/eco_antennas.tcl \
	  flow/common/eco_nets.tcl flow/common/layer_rc.tcl \
	  --outputs $(call eco_results,$*)/6_final.odb $(call eco_results,$*)/6_final.gds \
	  $(call eco_results,$*)/6_final.v $(call eco_results,$*)/6_final.spef \
	  $(call eco_results,$*)/6_final.sdc -- \
	  sh -c 'timeout $(ECO_TIME_LIMIT)m $(call eco_orfs,$*) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_antennas.tcl RUN_LOG_NAME_STEM=6_0_eco_antennas run && \
	    { test -e $(call eco_results,$*)/6_eco_antennas.unchanged || \
	      $(call eco_orfs,$*) do-6_report do-gds; }'
