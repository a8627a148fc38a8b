# BENCH FAULTS
# The patched copy keeps the BIST controller's march element through the core
# reset, so a BIST cut by the reset resumes mid-march on its next start, and
# the mbist run must fail on that start.
BENCH_FAULTS_BUILD = build/checks/bench_faults

.PHONY: test-bench-faults
test-bench-faults:
	mkdir -p $(BENCH_FAULTS_BUILD)/mbist_element
	patch -s -o - rtl/mgi_mbist_ctrl.sv tests/cases/bench_faults/mbist_element_no_reset.patch \
	  > $(BENCH_FAULTS_BUILD)/mbist_element/mgi_mbist_ctrl.sv
	! python3 scripts/bench_run.py --build $(BENCH_FAULTS_BUILD)/mbist_element --threads $(NUM_CORES) \
	  --replace rtl/mgi_mbist_ctrl.sv=$(BENCH_FAULTS_BUILD)/mbist_element/mgi_mbist_ctrl.sv --run +test=mbist \
	  > $(BENCH_FAULTS_BUILD)/mbist_element/check.log
	grep -m 1 "BENCH FAIL bist after a cut: BIST done .* cycles after the second start" \
	  $(BENCH_FAULTS_BUILD)/mbist_element/check.log
