.PHONY: xcheck xcheck-netlist xcheck-fault scan-flush scan-flush-fault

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
	python3 scripts/scan_flush.py $(SCAN_DESIGN) --work build/scan_check/$(notdir $(basename $(SCAN_DESIGN)))

# A copy with one scan link left open must fail.
scan-flush-fault:
	python3 scripts/scan_flush.py $(SCAN_DESIGN) --plant-break --work build/scan_check/broken_link
