SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/ces_top.toml
RTL_FILES := rtl/ces_pkg.sv $(filter-out rtl/ces_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include flow.mk
include tb.mk
include checks.mk
include handoff.mk
include formal.mk
-include model.mk

.PHONY: all test ci ci-test ci-function ci-flow signoff cells check-size check-cells-fault

all: flow-place

# OWN CHECKS
cells: build/cells/dont_use.mk

# The default size and 32 circuits must elaborate, and 23 and 33 must stop with the size message. The size error
# is made fatal in every run, so that an accepted size is one that raised no error.
SIZE_DIR ?= build/size
SIZE_LINT = verilator --lint-only -Wno-fatal -Werror-USERERROR -DFUNCTIONAL -DUNIT_DELAY=\#0 --timescale 1ns/1ps \
  -Irtl --top-module ces_top
SIZE_FILES = $(RTL_FILES) model/sky130_sram_*.v $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v

check-size:
	mkdir -p $(SIZE_DIR)
	$(SIZE_LINT) $(SIZE_FILES) >$(SIZE_DIR)/default.log 2>&1
	$(SIZE_LINT) -GCIRCUITS=32 $(SIZE_FILES) >$(SIZE_DIR)/32.log 2>&1
	! $(SIZE_LINT) -GCIRCUITS=23 $(SIZE_FILES) >$(SIZE_DIR)/23.log 2>&1
	grep -q "CIRCUITS must lie from 24 to 32" $(SIZE_DIR)/23.log
	! $(SIZE_LINT) -GCIRCUITS=33 $(SIZE_FILES) >$(SIZE_DIR)/33.log 2>&1
	grep -q "CIRCUITS must lie from 24 to 32" $(SIZE_DIR)/33.log
	@echo "check-size: the default size and 32 circuits accepted, 23 and 33 refused"

# The list check must pass a netlist of listed cells and name both offenders of a bad one.
check-cells-fault: cells
	tclsh scripts/check_cells.tcl tests/cases/cells_on_list.v
	! tclsh scripts/check_cells.tcl tests/cases/cells_off_list.v >build/cells/off_list.log
	grep -q "OFF LIST sky130_fd_sc_hd__a41o_1" build/cells/off_list.log
	grep -q "OFF LIST sky130_fd_sc_hd__dfrtp_1" build/cells/off_list.log

test: check-size check-cells-fault xcheck xcheck-fault xcheck-before bench bench-before

# CONTINUOUS INTEGRATION
# Three parts run side by side: the own tests, the function checks of the command, and the flow to global placement
# with its checks and the early sign-off run on that database. The cell list and SRAM views that more than one part
# reads are built first.
ci: cells build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	$(MAKE) -j3 ci-test ci-function ci-flow

ci-test: test

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function -j 6

# The flow's own makefile is not safe under parallel make, so it runs one job at a time with six threads.
ci-flow:
	$(MAKE) -j1 flow-gp NUM_CORES=6
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early

# SIGN-OFF
# The flow to GDS, then the command and the own checks of the final layout. With -k every check runs to the end, and
# the target fails if any of them failed. No recipe line that names $(MAKE) runs a tool itself, so that make -n
# signoff is a dry run.
.PHONY: signoff-checks signoff-base signoff-base-final

signoff:
	$(MAKE) flow-final
	$(MAKE) -k signoff-checks

signoff-checks: signoff-base signoff-base-final

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT)

signoff-base-final:
	$(MAKE) final-checks
