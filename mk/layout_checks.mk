# LAYOUT CHECKS
# The inputs default to the final views. The checks never build them, so they
# fail until both levels are finished.
LAYOUT_CHECKS = build/checks/layout
# The flow's 6_final.v leaves out the antenna diodes that its SPEF names, so the
# flat checks read a netlist of every cell, written from the final database.
FLAT_TOP_NETLIST ?= $(LAYOUT_CHECKS)/newberg_mgi.v
FLAT_PARTITION_NETLIST ?= $(LAYOUT_CHECKS)/mgi_channel.v
FLAT_TOP_SPEF ?= $(call finished,newberg_mgi)/6_final.spef
FLAT_PARTITION_SPEF ?= $(call finished,mgi_channel)/6_final.spef
FLAT_SDC ?=
UNANNOTATED_LIMIT ?= 10
CLOCK_LIMITS ?=
UTILIZATION_BAR ?= 75
UTILIZATION_FINAL_mgi_channel ?= $(call finished,mgi_channel)/6_final.odb
UTILIZATION_FINAL_newberg_mgi ?= $(call finished,newberg_mgi)/6_final.odb
UTILIZATION_START_mgi_channel ?= $(call results,mgi_channel)/2_floorplan.odb
UTILIZATION_START_newberg_mgi ?= $(call results,newberg_mgi)/2_floorplan.odb
TOPMETAL2_GDS ?= $(call finished,newberg_mgi)/6_final.gds
UTILIZATION_TEST_ODB ?= $(call results,mgi_channel)/3_place.odb

# RC CORNERS
# The kit's extraction rules are nominal only, and sign-off takes the slow
# corner's capacitance 1.12 times and the fast corner's 0.88 times, by the
# SPEF's capacitance unit. Read at nominal, the top's ECO of
# newberg_mgi_route_11 met flat setup 0.34 ns better than sign-off. Each
# corner therefore reads a copy of the final SPEF with its unit scaled.
corner_scale = $(if $(filter slow,$(1)),1.12,$(if $(filter fast,$(1)),0.88,$(error no RC scale for corner $(1))))
corner_spef = $(LAYOUT_CHECKS)/$(notdir $(basename $(1)))_$(2)_$(3).spef
define corner_spef_rule
$(call corner_spef,$(1),$(2),$(3)): $(1)
	@mkdir -p $(LAYOUT_CHECKS)
	grep -q '^\*C_UNIT 1 PF$$$$' $$< || { echo "FAIL $$< has no nominal capacitance unit"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(call corner_scale,$(3)) PF/' $$< > $$@
endef
$(foreach corner,slow fast,$(eval $(call corner_spef_rule,$(FLAT_TOP_SPEF),top,$(corner))) \
  $(eval $(call corner_spef_rule,$(FLAT_PARTITION_SPEF),partition,$(corner))))
corner_of = $(word 2,$(subst -, ,$(1)))

corner_views = TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  TOP_SPEF=$(call corner_spef,$(FLAT_TOP_SPEF),top,$(1)) \
  PARTITION_SPEF=$(call corner_spef,$(FLAT_PARTITION_SPEF),partition,$(1)) \
  UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT)
flat_views = $(call corner_views,$(call corner_of,$*))
sta_run = sta -no_init -no_splash -threads 1 -exit
# The full log is kept and only the figures and faults are printed.
summary = grep -E '^(SUMMARY|WORST [a-z]|FAIL|GROUP|PIN|PLAN)|: (passed|FAILED)'

.PHONY: check-layout check-flat-timing check-clock-arrival check-clock-arrival-partition check-utilization \
  check-topmetal2 test-layout-checks
check-layout: check-flat-timing check-clock-arrival check-utilization check-topmetal2

# FLAT TIMING
# One sta run for each mode and corner.
FLAT_RUNS = func-slow func-fast shift-slow shift-fast
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

$(LAYOUT_CHECKS)/newberg_mgi.v $(LAYOUT_CHECKS)/mgi_channel.v: $(LAYOUT_CHECKS)/%.v: $(WORK)/results/ihp-sg13g2/%/eco/6_final.odb
	@mkdir -p $(LAYOUT_CHECKS)
	ODB=$(call finished,$*)/6_final.odb NETLIST=$@ openroad -no_init -threads 1 -exit scripts/write_netlist.tcl

.SECONDEXPANSION:
check-flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
  $$(call corner_spef,$(FLAT_TOP_SPEF),top,$$(call corner_of,$$*)) \
  $$(call corner_spef,$(FLAT_PARTITION_SPEF),partition,$$(call corner_of,$$*))
	@mkdir -p $(LAYOUT_CHECKS)
	$(flat_views) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SDC=$(FLAT_SDC) \
	  $(sta_run) scripts/flat_timing.tcl > $(LAYOUT_CHECKS)/flat_timing_$*.log 2>&1; \
	  status=$$?; $(summary) $(LAYOUT_CHECKS)/flat_timing_$*.log; exit $$status

# CLOCK ARRIVAL
# Flat over both levels at each corner, and inside the partition alone, whose
# insertion the top's tree is given.
check-clock-arrival: check-clock-arrival-flat-slow check-clock-arrival-flat-fast
check-clock-arrival-partition: check-clock-arrival-partition-slow check-clock-arrival-partition-fast

check-clock-arrival-%: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
  $$(call corner_spef,$(FLAT_TOP_SPEF),top,$$(call corner_of,$$*)) \
  $$(call corner_spef,$(FLAT_PARTITION_SPEF),partition,$$(call corner_of,$$*))
	@mkdir -p $(LAYOUT_CHECKS)
	$(flat_views) SCOPE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SDC= LIMITS=$(CLOCK_LIMITS) \
	  $(sta_run) scripts/clock_arrival.tcl > $(LAYOUT_CHECKS)/clock_arrival_$*.log 2>&1; \
	  status=$$?; $(summary) $(LAYOUT_CHECKS)/clock_arrival_$*.log; exit $$status

# CLOCK PIN SKEW
# The skew between the clk and axi_clk pins that the block tolerates, early and
# late, from the flat timing of the paths between the two clocks.
.PHONY: clock-pin-skew
clock-pin-skew: clock-pin-skew-func-slow clock-pin-skew-func-fast

clock-pin-skew-%: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
  $$(call corner_spef,$(FLAT_TOP_SPEF),top,$$(call corner_of,$$*)) \
  $$(call corner_spef,$(FLAT_PARTITION_SPEF),partition,$$(call corner_of,$$*))
	@mkdir -p $(LAYOUT_CHECKS)
	$(flat_views) MODE=func CORNER=$(call corner_of,$*) SDC= \
	  $(sta_run) scripts/clock_pin_skew.tcl > $(LAYOUT_CHECKS)/clock_pin_skew_$*.log 2>&1; \
	  status=$$?; $(summary) $(LAYOUT_CHECKS)/clock_pin_skew_$*.log; exit $$status

# UTILIZATION
check-utilization: check-utilization-mgi_channel check-utilization-newberg_mgi

check-utilization-mgi_channel check-utilization-newberg_mgi: check-utilization-%:
	openroad -no_init -threads 1 -exit -python scripts/own_utilization.py $* \
	  --final $(UTILIZATION_FINAL_$*) --start $(UTILIZATION_START_$*) \
	  --target $(if $(filter mgi_channel,$*),52,54) --bar $(UTILIZATION_BAR)

# TOPMETAL2 SPACING
check-topmetal2:
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_GDS)

# BAD INPUTS
# Each check must fail on its bad input, and for the reason named in its grep.
# The pair of lines 5 um apart must pass, because TM2.bR allows exactly 5 um.
# The cut SPEF keeps the partition's first 100 nets.
LAYOUT_TESTS = $(LAYOUT_CHECKS)/tests
test-layout-checks: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(call corner_spef,$(FLAT_TOP_SPEF),top,slow) \
  $(call corner_spef,$(FLAT_PARTITION_SPEF),partition,slow)
	mkdir -p $(LAYOUT_TESTS)
	$(PYTHON_EXE) tests/cases/layout_checks/topmetal2_pair.py $(LAYOUT_TESTS)/topmetal2_pair.gds
	! $(PYTHON_EXE) scripts/topmetal2_spacing.py $(LAYOUT_TESTS)/topmetal2_pair.gds > $(LAYOUT_TESTS)/topmetal2.log 2>&1
	grep -q 'FAIL TM2.bR 4.000 um' $(LAYOUT_TESTS)/topmetal2.log
	head -20 $(FLAT_TOP_SPEF) | sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' > $(LAYOUT_TESTS)/scaled.spef
	! $(MAKE) --no-print-directory LAYOUT_CHECKS=$(LAYOUT_TESTS) FLAT_TOP_SPEF=$(LAYOUT_TESTS)/scaled.spef \
	  $(LAYOUT_TESTS)/scaled_top_slow.spef > $(LAYOUT_TESTS)/scaled.log 2>&1
	grep -q 'has no nominal capacitance unit' $(LAYOUT_TESTS)/scaled.log
	$(PYTHON_EXE) tests/cases/layout_checks/topmetal2_pair.py $(LAYOUT_TESTS)/topmetal2_pair_5um.gds --gap 5.0
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(LAYOUT_TESTS)/topmetal2_pair_5um.gds
	! openroad -no_init -threads 1 -exit -python scripts/own_utilization.py mgi_channel \
	  --final $(UTILIZATION_TEST_ODB) --start $(UTILIZATION_START_mgi_channel) --target 52 \
	  --bar 20 > $(LAYOUT_TESTS)/utilization.log 2>&1
	grep -q 'over the bar of 20%' $(LAYOUT_TESTS)/utilization.log
	! $(call corner_views,slow) MODE=func CORNER=slow SDC=tests/cases/layout_checks/flat_tight_func.sdc \
	  $(sta_run) scripts/flat_timing.tcl > $(LAYOUT_TESTS)/flat_timing.log 2>&1
	grep -q 'FAIL setup slack' $(LAYOUT_TESTS)/flat_timing.log
	awk '{print} /^\*END/ && ++nets == 100 {exit}' $(FLAT_PARTITION_SPEF) > $(LAYOUT_TESTS)/partition_cut.spef
	! $(call corner_views,slow) MODE=func CORNER=slow SDC= PARTITION_SPEF=$(LAYOUT_TESTS)/partition_cut.spef \
	  $(sta_run) scripts/flat_timing.tcl > $(LAYOUT_TESTS)/flat_timing_cut.log 2>&1
	grep -q 'loaded nets have no parasitics' $(LAYOUT_TESTS)/flat_timing_cut.log
	! $(call corner_views,slow) SCOPE=partition CORNER=slow SDC= LIMITS=tests/cases/layout_checks/clock_limits_tight.tcl \
	  $(sta_run) scripts/clock_arrival.tcl > $(LAYOUT_TESTS)/clock_arrival.log 2>&1
	grep -q 'FAIL skew .* is over 0.05 ns' $(LAYOUT_TESTS)/clock_arrival.log
