SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/ces_top.toml
RTL_FILES := rtl/ces_pkg.sv $(filter-out rtl/ces_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include flow.mk
include tb.mk
include checks.mk
-include model.mk

.PHONY: all test ci signoff cells check-size check-cells-fault

all: flow-place

# OWN CHECKS
cells: build/cells/dont_use.mk

# Elaboration at 33 circuits must stop with the size message, and 32 must pass.
check-size:
	mkdir -p build/size
	verilator --lint-only -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps -Irtl --top-module ces_top $(RTL_FILES) \
	  model/sky130_sram_*.v $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v >build/size/ok.log 2>&1
	! verilator --lint-only -Wno-fatal -Werror-USERERROR -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps -Irtl --top-module ces_top -GCIRCUITS=33 $(RTL_FILES) \
	  model/sky130_sram_*.v $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v >build/size/bad.log 2>&1
	grep -q "CIRCUITS must lie from 24 to 32" build/size/bad.log
	@echo "check-size: 33 circuits refused, 32 accepted"

# The list check must pass a netlist of listed cells and name both offenders of a bad one.
check-cells-fault: cells
	tclsh scripts/check_cells.tcl tests/cases/cells_on_list.v
	! tclsh scripts/check_cells.tcl tests/cases/cells_off_list.v >build/cells/off_list.log
	grep -q "OFF LIST sky130_fd_sc_hd__a41o_1" build/cells/off_list.log
	grep -q "OFF LIST sky130_fd_sc_hd__dfrtp_1" build/cells/off_list.log

test: check-size check-cells-fault xcheck xcheck-fault bench

# CONTINUOUS INTEGRATION
ci: test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function
	$(MAKE) flow-check flow-check-bad
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# SIGN-OFF
# The whole flow to GDS, then the command and the own checks of the final layout. Both run to the end.
signoff:
	$(MAKE) flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status
