# ROUTED ECO
# The last setup, hold, slew, capacitance and antenna misses of a routed level
# are repaired on its routed database, and the result is finished again as the
# variant eco beside base. The variant's own 6_final.sdc is written by the ECO,
# because the flow's copy of it starts from 5_route.sdc, which this variant has not.
eco_results = $(WORK)/results/ihp-sg13g2/$(1)/eco
# The ECO reads the finished partition's views, where the flow before it read
# those of the partition's routed base (the last assignment on make's command
# line wins).
eco_orfs = $(call orfs,$(1)) FLOW_VARIANT=eco PARTITION_VIEWS=$(PROJECT_ROOT)/$(FINISHED_ABSTRACT)

# Each ECO reads sign-off's extraction of each corner, taken from the routed
# database before the ECO. Only the parasitics are taken from that run.
routed_parasitics = build/signoff/$(1).routed/parasitics

# A detailed route pass ran on one thread for 40 minutes without ending, so
# the ECO's run is stopped, and fails, after this many minutes. The top's ECO
# reached the end of its full route in 72 minutes with seven threads.
ECO_TIME_LIMIT ?= 180

define eco_rules
.PHONY: parasitics-$(1) eco-$(1)
parasitics-$(1): final-$(1)
	$$(call stage,$(1)) --stage parasitics --after final --inputs signoff/$(1)_routed.toml \
	  --outputs $$(call routed_parasitics,$(1))/slow_1p08V_125C.spef \
	  $$(call routed_parasitics,$(1))/fast_1p32V_m40C.spef -- \
	  signoff run signoff/$(1)_routed.toml -j $(NUM_CORES) --only parasitics \
	    --out build/signoff/$(1).routed

eco-$(1): parasitics-$(1) $(3)
	$$(call stage,$(1)) --stage eco --after parasitics --inputs $$(call config_files,$(1)) flow/common/route.mk $(4) \
	  flow/common/cts.mk flow/common/eco.tcl flow/common/eco_nets.tcl flow/common/eco_hold.tcl \
	  flow/common/clock_leaves.tcl flow/common/sram_pins.tcl \
	  $$(wildcard flow/$(1)/eco_loads.tcl flow/$(1)/routed_leaves.tcl flow/$(1)/cts_partition_depth.tcl) \
	  --outputs $$(call eco_results,$(1))/6_final.odb $$(call eco_results,$(1))/6_final.gds \
	  $$(call eco_results,$(1))/6_final.v $$(call eco_results,$(1))/6_final.spef \
	  $$(call eco_results,$(1))/6_final.sdc -- \
	  sh -c 'rm -f $$(call eco_results,$(1))/6_* && \
	    timeout $(ECO_TIME_LIMIT)m $$(call eco_orfs,$(1)) $(2) ECO_SOURCE=$(PROJECT_ROOT)/$$(call results,$(1)) \
	      ECO_SPEF_DIR=$(PROJECT_ROOT)/$$(call routed_parasitics,$(1)) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	    timeout $(ECO_TIME_LIMIT)m $$(call eco_orfs,$(1)) $(2) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold run && \
	    $(foreach round,$(5),timeout $(ECO_TIME_LIMIT)m $$(call eco_orfs,$(1)) $(2) \
	      RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_$(round) run && ) \
	    $$(call eco_orfs,$(1)) do-6_report do-gds'
endef

# The partition balances its clock leaves in the ECO, so no buffer goes on
# one of its register clock pins there. In release run 4 its full route left
# setup at -0.252 ns and 17 slews, most behind one sg13g2_buf_1 of the ECO's
# fanout repair, so it repairs slew, load and setup on the routed ECO too, to
# 0.2 ns, since that repair times its new nets on placement estimates. The
# setting is given here rather than in the partition's config.mk, which every
# stage of its flow reads. The top's ECO waits for the finished partition's
# views.
$(eval $(call eco_rules,mgi_channel,ECO_CLOCK_PIN_BUFFERS=0 ECO_ROUTED_SETUP_MARGIN=0.2))
#
# The top repairs hold on its routed ECO to 0.05 ns, and runs the routed
# repair a second time on the first round's route and extraction, since that
# route can take back part of the first round's sizing on a long net. The
# second round does nothing where no miss is left.
$(eval $(call eco_rules,newberg_mgi,ECO_ROUTED_HOLD_MARGIN=0.05,finished-abstract-mgi_channel,$(FINISHED_ABSTRACT_FILES) mk/eco.mk,2))
