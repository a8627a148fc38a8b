# ROUTED ECO
# The last setup, hold, slew and capacitance misses of a finished level are
# repaired on its routed database, and the result is finished again as the
# variant eco beside base. The variant's own 6_final.sdc is written by the ECO,
# because the flow's copy of it starts from 5_route.sdc, which this variant has not.
eco_results = $(WORK)/results/ihp-sg13g2/$(1)/eco
eco_orfs = $(call orfs,$(1)) FLOW_VARIANT=eco

define eco_rules
.PHONY: eco-$(1)
eco-$(1): final-$(1)
	$$(call stage,$(1)) --stage eco --after final --inputs $$(call config_files,$(1)) flow/common/route.mk \
	  flow/common/cts.mk flow/common/eco.tcl \
	  --outputs $$(call eco_results,$(1))/6_final.odb $$(call eco_results,$(1))/6_final.gds \
	  $$(call eco_results,$(1))/6_final.v $$(call eco_results,$(1))/6_final.spef \
	  $$(call eco_results,$(1))/6_final.sdc -- \
	  sh -c 'rm -f $$(call eco_results,$(1))/6_* && \
	    $$(call eco_orfs,$(1)) ECO_SOURCE=$(PROJECT_ROOT)/$$(call results,$(1)) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	    $$(call eco_orfs,$(1)) do-6_report do-gds'
endef

$(eval $(call eco_rules,mgi_channel))
$(eval $(call eco_rules,newberg_mgi))
