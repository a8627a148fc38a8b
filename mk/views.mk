# PIN TABLE
# The committed table is written from the database named here, and its first
# line names the run. PIN_RUN has no default, so a table never names a run
# that did not write its database.
PIN_DATABASE ?= $(call finished,newberg_mgi)/6_final.odb
PIN_RUN ?=
PIN_TABLE = doc/generated/newberg_mgi_pins.rst
PIN_TESTS = build/checks/pin_table

.PHONY: pin-table test-pin-table-fault read-views test-read-views-fault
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

# READ-BACK OF THE VIEWS
# The top's LEF and one corner's Liberty view in a wrapper of their own, timed
# with the block's func SDC. VIEWS_RUN names the run that wrote the views.
VIEWS_DIR ?= $(VIEWS)/newberg_mgi
CORNER ?= slow
VIEWS_RUN ?= unnamed
READ_VIEWS = build/checks/read_views
read_views_summary = grep -E '^(VIEWS|PORTS|note|ARRIVAL|GROUP|CONSTANT|FAIL|read_views)'

read-views:
	@mkdir -p $(READ_VIEWS)
	CORNER=$(CORNER) VIEWS_DIR=$(VIEWS_DIR) RUN=$(VIEWS_RUN) BUILD=$(READ_VIEWS)/$(CORNER) \
	  openroad -no_init -threads 2 -exit scripts/read_views.tcl > $(READ_VIEWS)/$(CORNER).log 2>&1; \
	  status=$$?; $(read_views_summary) $(READ_VIEWS)/$(CORNER).log; exit $$status

# Copies of the slow view without the TDO enable pin and with out_valid 5 ns
# late, and a corner whose view is missing.
test-read-views-fault:
	mkdir -p $(READ_VIEWS)/fault
	python3 tests/cases/read_views/bad_views.py $(VIEWS_DIR) $(READ_VIEWS)/fault --corner slow
	! CORNER=slow VIEWS_DIR=$(READ_VIEWS)/fault/dropped_pin BUILD=$(READ_VIEWS)/fault/dropped_pin/wrapper \
	  openroad -no_init -threads 2 -exit scripts/read_views.tcl > $(READ_VIEWS)/fault/dropped_pin.log 2>&1
	grep '^FAIL LEF pin jtag_tdo_en has no Liberty pin' $(READ_VIEWS)/fault/dropped_pin.log
	grep '^FAIL port jtag_tdo_en has no constrained setup path' $(READ_VIEWS)/fault/dropped_pin.log
	! CORNER=slow VIEWS_DIR=$(READ_VIEWS)/fault/late_output BUILD=$(READ_VIEWS)/fault/late_output/wrapper \
	  openroad -no_init -threads 2 -exit scripts/read_views.tcl > $(READ_VIEWS)/fault/late_output.log 2>&1
	grep "^FAIL no arrival of the neighbours' clk meets every budget" $(READ_VIEWS)/fault/late_output.log
	grep '^FAIL DAC output on clk misses setup' $(READ_VIEWS)/fault/late_output.log
	! CORNER=fast VIEWS_DIR=$(READ_VIEWS)/fault/dropped_pin BUILD=$(READ_VIEWS)/fault/missing \
	  openroad -no_init -threads 2 -exit scripts/read_views.tcl > $(READ_VIEWS)/fault/missing.log 2>&1
	grep '^FAIL missing .*/newberg_mgi_fast.lib' $(READ_VIEWS)/fault/missing.log
