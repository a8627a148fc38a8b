# PIN TABLE
# The committed table is written from the database named here, and its first
# line names the run. PIN_RUN has no default, so a table never names a run
# that did not write its database.
PIN_DATABASE ?= $(call finished,newberg_mgi)/6_final.odb
PIN_RUN ?=
PIN_TABLE = doc/generated/newberg_mgi_pins.rst
PIN_TESTS = build/checks/pin_table

.PHONY: pin-table test-pin-table-fault
pin-table:
	@test -n "$(PIN_RUN)" || { echo "FAIL PIN_RUN names no run"; exit 1; }
	openroad -no_init -threads 1 -exit -python scripts/pin_table.py $(PIN_DATABASE) $(PIN_TABLE) --run $(PIN_RUN)

# Copies of the database with a pin off the edge, a port without a pin and no
# ports at all. Each must fail for its own reason and write no table.
test-pin-table-fault:
	mkdir -p $(PIN_TESTS)
	openroad -no_init -threads 1 -exit -python tests/cases/pin_table/bad_pins.py $(PIN_DATABASE) $(PIN_TESTS)
	for case in off_edge no_shape no_ports; do \
	  rm -f $(PIN_TESTS)/$$case.rst; \
	  ! openroad -no_init -threads 1 -exit -python scripts/pin_table.py $(PIN_TESTS)/$$case.odb \
	    $(PIN_TESTS)/$$case.rst --run test > $(PIN_TESTS)/$$case.log 2>&1 || exit 1; \
	  test ! -e $(PIN_TESTS)/$$case.rst || exit 1; \
	done
	grep '^FAIL port axi_clk .* is not on one edge of the die' $(PIN_TESTS)/off_edge.log
	grep '^FAIL port out_valid has no pin shape' $(PIN_TESTS)/no_shape.log
	grep '^FAIL newberg_mgi .* has no signal ports' $(PIN_TESTS)/no_ports.log
