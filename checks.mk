.PHONY: xcheck xcheck-netlist xcheck-fault scan-flush scan-flush-fault final-checks final-cells clock-arrivals \
	clock-arrivals-fault utilization utilization-fault

# FOUR-STATE RESET CHECK
XCHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

xcheck:
	scripts/xcheck.sh

xcheck-netlist:
	scripts/xcheck.sh $(XCHECK_NETLIST)

# The RTL copy without the packet output's valid reset must fail.
xcheck-fault:
	scripts/xcheck.sh --fault

# SCAN FLUSH
# The chains are stitched after global placement, so the placed database is the first that has them.
SCAN_DESIGN ?= $(FLOW_RESULTS)/3_place.odb

scan-flush:
	python3 scripts/scan_flush.py $(SCAN_DESIGN) --work build/scan_check/$(FLOW_VARIANT)_$(notdir $(basename $(SCAN_DESIGN)))

# A copy with one scan link left open must fail.
scan-flush-fault:
	python3 scripts/scan_flush.py $(SCAN_DESIGN) --plant-break --work build/scan_check/$(FLOW_VARIANT)_broken_link

# FINAL LAYOUT
# Own checks of the routed design, for what the sign-off command does not measure. Each runs to the end, and the
# target fails if any of them failed.
FINAL_DATABASE = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
ARRIVAL_RUNS = slow-func fast-func slow-shift fast-shift

final-checks:
	status=0; \
	$(MAKE) final-cells || status=1; \
	$(MAKE) scan-flush scan-flush-fault SCAN_DESIGN=$(FINAL_DATABASE) || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(FINAL_DATABASE) || status=1; \
	$(MAKE) clock-arrivals clock-arrivals-fault || status=1; \
	$(MAKE) utilization utilization-fault || status=1; \
	exit $$status

# Taps, fill, tree and repair cells are in the database, not in the written netlist.
final-cells: cells
	tclsh scripts/check_cells.tcl $(FINAL_DATABASE)

clock-arrivals:
	mkdir -p build/clock_arrivals/$(FLOW_VARIANT)
	status=0; \
	for run in $(ARRIVAL_RUNS); do \
	  CORNER=$${run%-*} MODE=$${run#*-} DATABASE=$(FINAL_DATABASE) SPEF=$(FINAL_SPEF) \
	    openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl >build/clock_arrivals/$(FLOW_VARIANT)/$$run.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" build/clock_arrivals/$(FLOW_VARIANT)/$$run.log || { echo "FAIL: $$run gave no verdict"; status=1; }; \
	done; \
	exit $$status

# One SRAM clock pin behind twelve extra buffers must fail. Four were enough until the SRAM clock branches
# (route-7): the faulted pin then still arrived 0.34 ns ahead of its first capture flop at ss.
clock-arrivals-fault:
	mkdir -p build/clock_arrivals/$(FLOW_VARIANT)
	! FAULT=1 CORNER=slow MODE=func DATABASE=$(FINAL_DATABASE) SPEF=$(FINAL_SPEF) \
	    openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl >build/clock_arrivals/$(FLOW_VARIANT)/fault.log 2>&1
	grep -q "^FAIL: .* arrives at" build/clock_arrivals/$(FLOW_VARIANT)/fault.log

# Starting utilization is read where the floorplan is complete, with scan flops and taps in.
UTILIZATION_DATABASE ?= $(FLOW_RESULTS)/2_floorplan.odb

utilization:
	DATABASE=$(UTILIZATION_DATABASE) openroad -no_init -no_splash -exit scripts/utilization.tcl

# Twenty buffers in two short rows, at 68%, must fail.
utilization-fault:
	! DATABASE=tests/cases/utilization_high.def openroad -no_init -no_splash -exit scripts/utilization.tcl
