# ROUTED ECO
# The last setup, hold, slew and capacitance misses of a finished level are
# repaired on its routed database, and the result is finished again as the
# variant eco beside base. The variant's own 6_final.sdc is written by the ECO,
# because the flow's copy of it starts from 5_route.sdc, which this variant has not.
eco_results = $(WORK)/results/ihp-sg13g2/$(1)/eco
eco_orfs = $(call orfs,$(1)) FLOW_VARIANT=eco

# The partition's ECO reads sign-off's extraction of each corner, taken from
# the routed database before the ECO. Elsewhere ECO_SPEF_DIR may name the
# parasitics folder of a sign-off run, or stay empty for the flow's extraction.
ROUTED_PARASITICS = build/signoff/mgi_channel.routed/parasitics
.PHONY: parasitics-mgi_channel
parasitics-mgi_channel: final-mgi_channel
	$(call stage,mgi_channel) --stage parasitics --after final --inputs signoff/mgi_channel_routed.toml \
	  --outputs $(ROUTED_PARASITICS)/slow_1p08V_125C.spef $(ROUTED_PARASITICS)/fast_1p32V_m40C.spef -- \
	  signoff run signoff/mgi_channel_routed.toml -j $(NUM_CORES) --only parasitics \
	    --out build/signoff/mgi_channel.routed

define eco_rules
.PHONY: eco-$(1)
eco-$(1): $(2)
	$$(call stage,$(1)) --stage eco --after $(3) --inputs $$(call config_files,$(1)) flow/common/route.mk \
	  flow/common/cts.mk flow/common/eco.tcl \
	  --outputs $$(call eco_results,$(1))/6_final.odb $$(call eco_results,$(1))/6_final.gds \
	  $$(call eco_results,$(1))/6_final.v $$(call eco_results,$(1))/6_final.spef \
	  $$(call eco_results,$(1))/6_final.sdc -- \
	  sh -c 'rm -f $$(call eco_results,$(1))/6_* && \
	    $$(call eco_orfs,$(1)) ECO_SOURCE=$(PROJECT_ROOT)/$$(call results,$(1)) ECO_SPEF_DIR=$(4) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	    $$(call eco_orfs,$(1)) do-6_report do-gds'
endef

ECO_SPEF_DIR ?=
$(eval $(call eco_rules,mgi_channel,parasitics-mgi_channel,parasitics,$(PROJECT_ROOT)/$(ROUTED_PARASITICS)))
$(eval $(call eco_rules,newberg_mgi,final-newberg_mgi,final,$(ECO_SPEF_DIR)))
