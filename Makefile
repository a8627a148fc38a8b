PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

# Each flow run uses four threads, so two levels or a flow and a check fit in eight.
NUM_CORES ?= 4
WORK = build/flow
DESIGNS ?= designs
export DESIGNS

# The flow's steps run one after another. Without -j1 a parallel make would pass
# its job slots down and start the steps of one stage side by side.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(PROJECT_ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) \
  PARTITION_VIEWS=$(PROJECT_ROOT)/$(ABSTRACT)
results = $(WORK)/results/ihp-sg13g2/$(1)/base
# A finished level: the level after its ECO
finished = $(WORK)/results/ihp-sg13g2/$(1)/eco
stage = python3 scripts/flow_stage.py --work $(WORK) --level $(1)
rtl_files = $(shell python3 scripts/design_files.py $(DESIGNS)/$(1).json 2>/dev/null)
config_files = flow/$(1)/config.mk flow/common/ihp.mk flow/common/outline.mk constraints/$(1)_func.sdc \
  constraints/$(1)_flow.sdc
floorplan_files = $(filter-out %/abstract.tcl %/blackbox.tcl %/correction_map.tcl %/cts_balance.tcl %/cts_partition_depth.tcl %/global_route.tcl %/timing_view.tcl %/eco_loads.tcl %/eco_outputs.tcl %/routed_leaves.tcl %/eco_antennas.tcl,$(wildcard flow/$(1)/*.tcl)) \
  $(filter-out %/clock_leaves.tcl %/cts_repair.tcl %/global_route.tcl %/global_route_stage.tcl %/eco.tcl %/eco_antennas.tcl %/eco_hold.tcl %/eco_nets.tcl %/rebuffer_chains.tcl %/sram_pins.tcl,$(wildcard flow/common/*.tcl))

# Views of the partition that the top reads. The top's flow, up to its routed
# base and that base's extraction, reads them from the partition's routed base
# (6_final of the base variant), so it runs beside the partition's ECO. The
# top's ECO, its hand-off views and its sign-off read the finished partition's
# views, written from the partition's ECO. PARTITION_STAGE = 3_place or 4_cts
# gives the top's flow earlier views, on placement estimates. It is set here,
# before the top's stage rules expand ABSTRACT_FILES: set further down, it was
# still empty there.
PARTITION_STAGE ?= 6_final
ABSTRACT = $(call results,mgi_channel)
FINISHED_ABSTRACT = $(call finished,mgi_channel)
abstract_files = $(1)/mgi_channel.lef $(1)/mgi_channel_slow.lib $(1)/mgi_channel_fast.lib $(1)/mgi_channel_typ.lib
ABSTRACT_FILES = $(call abstract_files,$(ABSTRACT))
FINISHED_ABSTRACT_FILES = $(call abstract_files,$(FINISHED_ABSTRACT))

.PHONY: all ci signoff signoff-levels own-checks signoff-early check-floorplan check-placed test-checks
all: place-mgi_channel place-newberg_mgi

# FLOW STAGES
define level_rules
.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) timing-$(1) cells-$(1) \
  check-floorplan-$(1) check-placed-$(1)

# The flow writes the mapper's clock period once, by date, so it is written
# again with every synthesis.
synth-$(1):
	$$(call stage,$(1)) --stage synth --inputs $$(call rtl_files,$(1)) $$(call config_files,$(1)) \
	  $$(wildcard flow/$(1)/blackbox.tcl flow/$(1)/correction_map.tcl) \
	  --outputs $$(call results,$(1))/1_2_yosys.v -- \
	  sh -c 'rm -f $$(call results,$(1))/clock_period.txt && $$(call orfs,$(1)) do-yosys-canonicalize do-yosys'

# The scan flops are new instances, so the constraints are read again from the
# committed SDC at the floorplan rather than from the copy written before the swap.
floorplan-$(1): synth-$(1) $(2)
	$$(call stage,$(1)) --stage floorplan --after synth --inputs $$(call config_files,$(1)) \
	  $$(call floorplan_files,$(1)) $(3) --outputs $$(call results,$(1))/2_floorplan.odb -- \
	  sh -c '$$(call orfs,$(1)) do-1_synth && cp constraints/$(1)_flow.sdc $$(call results,$(1))/1_synth.sdc && \
	    $$(call orfs,$(1)) do-floorplan'

gpl-$(1): floorplan-$(1)
	$$(call stage,$(1)) --stage gpl --after floorplan --inputs $$(call config_files,$(1)) \
	  flow/common/scan.tcl flow/common/scan_stitch.tcl --outputs $$(call results,$(1))/3_3_place_gp.odb -- \
	  $$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Setup is repaired once after detailed placement, and the repaired database
# becomes 3_place.odb, which the clock tree starts from.
place-$(1): gpl-$(1)
	$$(call stage,$(1)) --stage place --after gpl --inputs $$(call config_files,$(1)) \
	  flow/common/place_repair.tcl --outputs $$(call results,$(1))/3_place.odb -- \
	  sh -c '$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    $$(call orfs,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair run'

# The tree's hook repairs setup and hold once the budgets follow the tree.
cts-$(1): place-$(1)
	$$(call stage,$(1)) --stage cts --after place --inputs $$(call config_files,$(1)) \
	  flow/common/cts.mk flow/common/cts_repair.tcl flow/common/rebuffer_chains.tcl flow/common/clock_leaves.tcl \
	  $$(wildcard flow/$(1)/cts_*.tcl) --outputs $$(call results,$(1))/4_cts.odb -- \
	  $$(call orfs,$(1)) do-cts

route-$(1): cts-$(1)
	$$(call stage,$(1)) --stage route --after cts --inputs $$(call config_files,$(1)) \
	  flow/common/route.mk flow/common/global_route.tcl flow/common/fastroute.tcl $$(wildcard flow/$(1)/global_route.tcl) \
	  flow/common/global_route_stage.tcl --outputs $$(call results,$(1))/5_route.odb -- \
	  sh -c '$$(call orfs,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/global_route_stage.tcl \
	    RUN_LOG_NAME_STEM=5_1_grt run && \
	    $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

final-$(1): route-$(1)
	$$(call stage,$(1)) --stage final --after route --inputs $$(call config_files,$(1)) flow/common/route.mk \
	  --outputs $$(call results,$(1))/6_final.odb $$(call results,$(1))/6_final.gds \
	  $$(call results,$(1))/6_final.v $$(call results,$(1))/6_final.spef -- \
	  $$(call orfs,$(1)) do-finish do-gds

timing-$(1): place-$(1)
	LEVEL=$(1) ODB=$$(call results,$(1))/3_place.odb openroad -no_init -threads $(NUM_CORES) -exit \
	  scripts/report_placed_timing.tcl

cells-$(1): floorplan-$(1)
	ODB=$$(call results,$(1))/1_synth.odb openroad -no_init -exit scripts/count_cells.tcl

check-floorplan-$(1): place-$(1)
	openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
	  $(1) $$(call results,$(1))/3_place.odb

check-placed-$(1): place-$(1)
	LEVEL=$(1) ODB=$$(call results,$(1))/3_place.odb SDC=constraints/$(1)_func.sdc \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_placed.tcl
	LEVEL=$(1) ODB=$$(call results,$(1))/3_place.odb SDC=constraints/$(1)_shift.sdc \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_placed.tcl
endef

$(eval $(call level_rules,mgi_channel,,))
$(eval $(call level_rules,newberg_mgi,abstract-mgi_channel,$(ABSTRACT_FILES)))

# HAND-OFF VIEWS
# Database, GDS, netlists, LEF, Liberty, SPEF and SDC of each finished level.
# The Liberty views are the ones that the partition gives the top, written one
# corner a session; the top's own are written the same way. The extraction is
# nominal, so LEVEL_slow.spef and LEVEL_fast.spef carry the corners'
# capacitance units (1.12 and 0.88) and LEVEL_typ.spef is the extraction
# itself. LEVEL_func.sdc and LEVEL_shift.sdc are the modes' constraints, and
# LEVEL.sdc the flow's own.
VIEWS = build/views
.PHONY: views-mgi_channel views-newberg_mgi
views-mgi_channel: eco-antennas-mgi_channel finished-abstract-mgi_channel
views-newberg_mgi: eco-antennas-newberg_mgi finished-abstract-mgi_channel
views-mgi_channel views-newberg_mgi:
	mkdir -p $(VIEWS)/$(@:views-%=%)
	ODB=$(call finished,$(@:views-%=%))/6_final.odb VIEWS=$(VIEWS)/$(@:views-%=%) \
	  openroad -no_init -exit flow/common/views.tcl
	cp $(call finished,$(@:views-%=%))/6_final.odb $(VIEWS)/$(@:views-%=%)/$(@:views-%=%).odb
	cp $(call finished,$(@:views-%=%))/6_final.gds $(VIEWS)/$(@:views-%=%)/$(@:views-%=%).gds
	cp $(call finished,$(@:views-%=%))/6_final.spef $(VIEWS)/$(@:views-%=%)/$(@:views-%=%).spef
	cp $(call finished,$(@:views-%=%))/6_final.sdc $(VIEWS)/$(@:views-%=%)/$(@:views-%=%).sdc
	for mode in func shift; do \
	  cp constraints/$(@:views-%=%)_$$mode.sdc $(VIEWS)/$(@:views-%=%)/$(@:views-%=%)_$$mode.sdc || exit 1; \
	done
	if [ $(@:views-%=%) = mgi_channel ]; then \
	  cp $(FINISHED_ABSTRACT)/mgi_channel_*.lib $(FINISHED_ABSTRACT)/mgi_channel.lef $(VIEWS)/mgi_channel/; \
	  for corner in slow fast; do \
	    cp $(FINISHED_ABSTRACT)/6_final_$$corner.spef $(VIEWS)/mgi_channel/mgi_channel_$$corner.spef || exit 1; \
	  done; \
	else \
	  for corner in slow fast typ; do \
	    CORNER=$$corner ODB=$(call finished,newberg_mgi)/6_final.odb SPEF=$(call finished,newberg_mgi)/6_final.spef \
	      PARTITION_VIEWS=$(FINISHED_ABSTRACT) VIEWS=$(VIEWS)/newberg_mgi \
	      openroad -no_init -threads $(NUM_CORES) -exit flow/newberg_mgi/timing_view.tcl || exit 1; \
	  done; \
	  for corner in slow fast; do \
	    mv $(VIEWS)/newberg_mgi/6_final_$$corner.spef $(VIEWS)/newberg_mgi/newberg_mgi_$$corner.spef || exit 1; \
	  done; \
	fi
	cp $(VIEWS)/$(@:views-%=%)/$(@:views-%=%).spef $(VIEWS)/$(@:views-%=%)/$(@:views-%=%)_typ.spef

# PARTITION VIEWS
# PARTITION_STAGE is set with the views' folders above. Each view is written
# from the database of its stage, with that stage's extraction where it has one.
partition_target = $(if $(filter 3_place,$(PARTITION_STAGE)),place,$(if \
  $(filter 4_cts,$(PARTITION_STAGE)),cts,final))-mgi_channel
partition_spef = $(if $(filter 6_final,$(PARTITION_STAGE)),$(ABSTRACT)/6_final.spef)
abstract_views = sh -c 'for corner in slow fast typ; do \
    CORNER=$$corner ODB=$(1)/$(2).odb SPEF=$(3) VIEWS=$(1) CLOCK_TREE=$(4) \
      openroad -no_init -threads $(NUM_CORES) -exit flow/mgi_channel/abstract.tcl || exit 1; \
  done && python3 scripts/abstract_lef.py $(1)/mgi_channel.lef'
.PHONY: abstract-mgi_channel finished-abstract-mgi_channel
abstract-mgi_channel: $(partition_target)
	$(call stage,mgi_channel) --stage abstract --after $(patsubst %-mgi_channel,%,$(partition_target)) \
	  --inputs flow/mgi_channel/abstract.tcl scripts/abstract_lef.py constraints/mgi_channel_func.sdc \
	  --outputs $(ABSTRACT_FILES) -- \
	  $(call abstract_views,$(ABSTRACT),$(PARTITION_STAGE),$(partition_spef),$(if $(filter 3_place,$(PARTITION_STAGE)),0,1))

finished-abstract-mgi_channel: eco-antennas-mgi_channel
	$(call stage,mgi_channel) --stage finished_abstract --after eco_antennas \
	  --inputs flow/mgi_channel/abstract.tcl scripts/abstract_lef.py constraints/mgi_channel_func.sdc \
	  --outputs $(FINISHED_ABSTRACT_FILES) -- \
	  $(call abstract_views,$(FINISHED_ABSTRACT),6_final,$(FINISHED_ABSTRACT)/6_final.spef,1)

# SIGN-OFF
# Every level is rebuilt to GDS. The top's flow starts once the partition's
# base is routed and runs beside the partition's ECO; the top's ECO waits for
# the finished partition. The partition's run must stay in
# build/signoff/mgi_channel, where the top's check of its levels finds it. The
# partition's sign-off runs beside the top's ECO, and the own checks beside
# the top's sign-off. Every check runs, whatever fails
# (make -k), each sign-off run leaves its exit code beside its folder, and the
# target fails if any of them or any own check failed. SIGNOFF_JOBS is the
# number of make jobs side by side; each flow or sign-off run takes
# NUM_CORES threads.
OWN_CHECKS = check-scan-mgi_channel check-scan-newberg_mgi check-reset-states check-netlist-bist \
  check-power check-flat-timing check-clock-arrival check-utilization check-topmetal2 check-idle-gates \
  supply-taps
SIGNOFF_JOBS ?= 3
SIGNOFF_OUT = build/signoff

.PHONY: signoff-all signoff-run-mgi_channel signoff-run-newberg_mgi own-checks-finished
signoff:
	rm -f $(SIGNOFF_OUT)/mgi_channel.exit $(SIGNOFF_OUT)/newberg_mgi.exit
	status=0; \
	  $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-all || status=1; \
	  for level in mgi_channel newberg_mgi; do \
	    test "$$(cat $(SIGNOFF_OUT)/$$level.exit 2>/dev/null)" = 0 || { echo "signoff of $$level did not pass"; status=1; }; \
	  done; \
	  exit $$status

signoff-all: signoff-run-mgi_channel signoff-run-newberg_mgi own-checks-finished

# A failed sign-off run must not stop the runs after it, so its recipe
# succeeds and writes the exit code, which the signoff target reads.
signoff-run-mgi_channel: eco-antennas-mgi_channel
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/mgi_channel.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/mgi_channel; \
	  echo $$? > $(SIGNOFF_OUT)/mgi_channel.exit

signoff-run-newberg_mgi: eco-antennas-newberg_mgi signoff-run-mgi_channel
	signoff run signoff/newberg_mgi.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/newberg_mgi; \
	  echo $$? > $(SIGNOFF_OUT)/newberg_mgi.exit

# The own checks read the finished levels and never build them.
own-checks-finished: eco-antennas-mgi_channel eco-antennas-newberg_mgi
	$(MAKE) --no-print-directory -k own-checks

signoff-levels:
	signoff run signoff/mgi_channel.toml -j $(NUM_CORES) --out build/signoff/mgi_channel; \
	  partition=$$?; \
	  signoff run signoff/newberg_mgi.toml -j $(NUM_CORES) --out build/signoff/newberg_mgi; \
	  top=$$?; \
	  test $$partition -eq 0 -a $$top -eq 0

own-checks: $(OWN_CHECKS)

# The bad case of every own check on the finished levels. The views' bad case
# reads the views that make views-newberg_mgi wrote, and test-checks the
# partition's placement.
OWN_CHECK_FAULTS = test-netlist-bist-fault test-power-fault test-scan-fault test-reset-states-fault \
  test-idle-gates-fault test-layout-checks test-pin-table-fault test-read-views-fault test-checks \
  test-supply-taps
.PHONY: own-check-faults
own-check-faults: $(OWN_CHECK_FAULTS)

# EARLY SIGN-OFF
# The partition is judged on its placed database, the top on its netlist.
.PHONY: signoff-early-mgi_channel signoff-early-newberg_mgi
signoff-early: signoff-early-mgi_channel signoff-early-newberg_mgi

signoff-early-mgi_channel: place-mgi_channel
	signoff run signoff/mgi_channel.toml -j $(NUM_CORES) --out build/signoff/mgi_channel.early \
	  --early $(call results,mgi_channel)/3_place.odb

signoff-early-newberg_mgi: synth-newberg_mgi
	signoff run signoff/newberg_mgi.toml -j $(NUM_CORES) --out build/signoff/newberg_mgi.early \
	  --early $(call results,newberg_mgi)/1_2_yosys.v

# CHECKS
check-floorplan: check-floorplan-mgi_channel check-floorplan-newberg_mgi
check-placed: check-placed-mgi_channel check-placed-newberg_mgi

# Each own check must reject a known bad input.
test-checks: place-mgi_channel
	openroad -no_init -exit tests/cases/floorplan_faults.tcl
	! openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
	  mgi_channel $(WORK)/tests/floorplan_faults.odb
	! LEVEL=mgi_channel ODB=$(WORK)/tests/floorplan_faults.odb SDC=constraints/mgi_channel_func.sdc \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_placed.tcl
	! LEVEL=mgi_channel ODB=$(call results,mgi_channel)/3_place.odb SDC=tests/cases/unmatched_name.sdc \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_placed.tcl

# STRIP CROSSINGS
# Nets across vertical cuts of the top's north strip, by group. The target
# never builds its database.
STRIP_DATABASE ?= $(call results,newberg_mgi)/6_final.odb
STRIP_CUTS ?= 1100 2230 3350
STRIP_DETAIL ?= 0
.PHONY: strip-crossings
strip-crossings:
	openroad -no_init -threads 2 -exit -python scripts/strip_crossings.py $(STRIP_DATABASE) \
	  --cuts $(STRIP_CUTS) --detail $(STRIP_DETAIL)

# MODEL AND BENCH
.PHONY: model-test bench bench-mgi_channel bench-newberg_mgi
model-test:
	cd model && python3 -m pytest -q
	python3 model/generate_cases.py --check

bench: bench-newberg_mgi bench-mgi_channel

bench-newberg_mgi bench-mgi_channel:
	signoff run signoff/$(@:bench-%=%).toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/$(@:bench-%=%).bench

# CONTINUOUS INTEGRATION
ci: model-test bench test-bench-faults check-placed-mgi_channel check-floorplan-mgi_channel signoff-early-mgi_channel \
  signoff-early-newberg_mgi test-checks check-reset-states test-reset-states-fault

# OWN CHECKS
# Simulation, timing and layout checks beyond sign-off, one fragment each.
include $(wildcard mk/*.mk)

# SUPPLY TAPS
# Prints the top's IR sources from the grid of its floorplan, and fails where
# a rail's shape at a tap stops short of the die edge or the sources differ
# from the sign-off configuration.
.PHONY: supply-taps
supply-taps: floorplan-newberg_mgi
	ODB=$(call results,newberg_mgi)/2_floorplan.odb openroad -no_init -exit scripts/supply_taps.tcl \
	  > $(WORK)/supply_taps.log 2>&1; status=$$?; cat $(WORK)/supply_taps.log; test $$status -eq 0
	grep '^sources\.' signoff/newberg_mgi.toml > $(WORK)/supply_taps.toml
	grep '^sources\.' $(WORK)/supply_taps.log | diff $(WORK)/supply_taps.toml -

# Its bad case: VSS stubs that stop 2 um short of the north edge.
.PHONY: test-supply-taps
test-supply-taps: floorplan-newberg_mgi
	mkdir -p $(WORK)/tests
	ODB=$(call results,newberg_mgi)/2_floorplan.odb OUT=$(WORK)/tests/short_stub.odb \
	  openroad -no_init -exit tests/cases/supply_taps/short_stub.tcl
	! ODB=$(WORK)/tests/short_stub.odb openroad -no_init -exit scripts/supply_taps.tcl \
	  > $(WORK)/tests/supply_taps.log 2>&1
	grep -q 'FAIL VSS at x 773.68 um on the north edge stops 2.00 um short of the die edge' \
	  $(WORK)/tests/supply_taps.log

# IR MAPS
# Drawn from the node voltages of sign-off's static analysis at the virus load.
# IR_MAP names the set: before the grid fixes, and after them.
IR_MAP ?= before
.PHONY: ir-maps
ir-maps:
	for level in mgi_channel newberg_mgi; do \
	  python3 scripts/ir_map.py build/signoff/$$level/ir/VDD.voltage.csv \
	    doc/images/ir_$(IR_MAP)_$${level}_VDD.png --rail 1.2 --supply 1.2 || exit 1; \
	  python3 scripts/ir_map.py build/signoff/$$level/ir/VSS.voltage.csv \
	    doc/images/ir_$(IR_MAP)_$${level}_VSS.png --rail 0 --supply 1.2 || exit 1; \
	done

# LAYOUT PICTURES
# doc/images holds the committed pictures that this target draws.
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
.PHONY: picture picture-finished
# The README's picture of the top after its ECO. The target never builds the
# database.
picture-finished:
	mkdir -p build/picture
	test -f $(call finished,newberg_mgi)/6_final.odb || { echo "FAIL the top has no finished database"; exit 1; }
	ODB=$(call finished,newberg_mgi)/6_final.odb DEF=build/picture/newberg_mgi_eco.def \
	  openroad -no_init -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/newberg_mgi_eco.def doc/images/newberg_mgi_eco.png \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(FINISHED_ABSTRACT)/mgi_channel.lef

picture: place-mgi_channel place-newberg_mgi
	mkdir -p build/picture
	for level in mgi_channel newberg_mgi; do \
	  ODB=$(call results,$$level)/3_place.odb DEF=build/picture/$$level.def \
	    openroad -no_init -exit scripts/write_def.tcl || exit 1; \
	done
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/newberg_mgi.def doc/images/newberg_mgi_placed.png \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(ABSTRACT)/mgi_channel.lef
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/mgi_channel.def doc/images/mgi_channel_placed.png --width 500 \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
