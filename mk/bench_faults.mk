# BENCH FAULTS
# Each patched copy of the BIST controller keeps one register of its march
# state through the core reset, so a BIST cut by the reset goes wrong on its
# next start, and the mbist run must fail on that start with the line given.
BENCH_FAULTS_BUILD = build/checks/bench_faults
BENCH_FAULTS = element checkerboard data
bench_fault_line_element = bist after a cut at 1600: BIST done .* cycles after the second start
bench_fault_line_checkerboard = bist after a cut at 4160: BIST done .* cycles after the second start
bench_fault_line_data = bist after a cut at 1601: MBIST_STAT fffd after the second start

.PHONY: test-bench-faults $(BENCH_FAULTS:%=test-bench-fault-%)
test-bench-faults: $(BENCH_FAULTS:%=test-bench-fault-%)

$(BENCH_FAULTS:%=test-bench-fault-%): test-bench-fault-%:
	mkdir -p $(BENCH_FAULTS_BUILD)/mbist_$*
	patch -s -o - rtl/mgi_mbist_ctrl.sv tests/cases/bench_faults/mbist_$*_no_reset.patch \
	  > $(BENCH_FAULTS_BUILD)/mbist_$*/mgi_mbist_ctrl.sv
	! python3 scripts/bench_run.py --build $(BENCH_FAULTS_BUILD)/mbist_$* --threads $(NUM_CORES) \
	  --replace rtl/mgi_mbist_ctrl.sv=$(BENCH_FAULTS_BUILD)/mbist_$*/mgi_mbist_ctrl.sv --run +test=mbist \
	  > $(BENCH_FAULTS_BUILD)/mbist_$*/check.log
	grep -m 1 "BENCH FAIL $(bench_fault_line_$*)" $(BENCH_FAULTS_BUILD)/mbist_$*/check.log
