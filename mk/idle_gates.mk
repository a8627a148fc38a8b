# IDLE CLOCK GATES
# The top's bench with a monitor bound into every clock gate. No gate but the
# slot frame's may open once the block is idle. The C++ build of the bench's
# main file, which Verilator cannot split, ran past an hour beside the layout
# runs, so the build and each simulation may take up to three hours.
IDLE_GATES_TIMEOUT = 10800
IDLE_GATES_BUILD = build/checks/idle_gates

.PHONY: check-idle-gates test-idle-gates-fault
check-idle-gates:
	python3 scripts/idle_gates.py --build $(IDLE_GATES_BUILD)/rtl --threads $(NUM_CORES) \
	  --timeout $(IDLE_GATES_TIMEOUT)

# The patched copy holds the direct path's gate open, so the check must name it.
test-idle-gates-fault:
	mkdir -p $(IDLE_GATES_BUILD)/fault
	patch -s -o - rtl/mgi_direct_path.sv tests/cases/idle_gates/direct_gate_open.patch \
	  > $(IDLE_GATES_BUILD)/fault/mgi_direct_path.sv
	! python3 scripts/idle_gates.py --build $(IDLE_GATES_BUILD)/fault --threads $(NUM_CORES) \
	  --timeout $(IDLE_GATES_TIMEOUT) \
	  --replace rtl/mgi_direct_path.sv=$(IDLE_GATES_BUILD)/fault/mgi_direct_path.sv \
	  > $(IDLE_GATES_BUILD)/fault/check.log
	grep -m 1 "IDLE GATE FAIL .*u_direct_path.u_gate: open while idle" $(IDLE_GATES_BUILD)/fault/check.log
