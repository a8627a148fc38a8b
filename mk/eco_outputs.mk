# SRAM OUTPUT LOADS
# A stage of the top on its finished ECO: SRAM outputs near their load limit
# get a buffer beside the pin, and the level is finished again in place
# (flow/newberg_mgi/eco_outputs.tcl). The antenna stage follows it.
.PHONY: eco-outputs-newberg_mgi
eco-outputs-newberg_mgi: eco-newberg_mgi
	$(call stage,newberg_mgi) --stage eco_outputs --after eco --inputs flow/newberg_mgi/eco_outputs.tcl \
	  flow/common/eco_nets.tcl flow/common/layer_rc.tcl \
	  --outputs $(call eco_results,newberg_mgi)/6_final.odb $(call eco_results,newberg_mgi)/6_final.gds \
	  $(call eco_results,newberg_mgi)/6_final.v $(call eco_results,newberg_mgi)/6_final.spef \
	  $(call eco_results,newberg_mgi)/6_final.sdc -- \
	  sh -c 'timeout $(ECO_TIME_LIMIT)m $(call eco_orfs,newberg_mgi) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/newberg_mgi/eco_outputs.tcl RUN_LOG_NAME_STEM=6_0_eco_outputs run && \
	    $(call eco_orfs,newberg_mgi) do-6_report do-gds'
