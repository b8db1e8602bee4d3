FLOW_VARIANT ?= base
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(CURDIR)/build/flow/results/sky130hd/ces_top/$(FLOW_VARIANT)
FLOW_REPORTS = $(CURDIR)/build/flow/reports/sky130hd/ces_top/$(FLOW_VARIANT)
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT)

include flow/route_eco.mk

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-check flow-check-bad flow-picture flow-cts flow-grt flow-route flow-final \
	flow-routed-picture flow-route-cleanup flow-route-drivers flow-route-eco flow-clean

# RESULTS BY CONTENT
# The flow's makefiles decide by dates. Each flow target below records the content of the committed inputs with the
# order of its results, and the first step of the next run dates the results now, in that order, if that content is
# unchanged (scripts/restamp.py), so that a checkout laid anew over a kept build/ redoes nothing.
RESTAMP_DIRS = build/cells build/flow/sram \
	$(foreach kind,results logs objects reports,build/flow/$(kind)/sky130hd/ces_top/$(FLOW_VARIANT))
RESTAMP_FILE = build/flow/restamp_$(FLOW_VARIANT).txt
RESTAMP_RECORD = python3 scripts/restamp.py record flow $(RESTAMP_FILE) $(RESTAMP_DIRS)

.PHONY: flow-restamp
flow-restamp:
	python3 scripts/restamp.py restore flow $(RESTAMP_FILE)

build/cells/dont_use.mk: scripts/approved_cells.tcl | flow-restamp
	tclsh scripts/approved_cells.tcl build/cells

build/flow/sram/%.lef: scripts/sram_views.tcl | flow-restamp
	tclsh scripts/sram_views.tcl build/flow/sram

flow-synth: build/cells/dont_use.mk build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	$(ORFS) synth

flow-floorplan: flow-synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_size.tcl RUN_LOG_NAME_STEM=2_0_core_size
	if [ $(FLOW_RESULTS)/core_area.mk -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then rm -f $(FLOW_RESULTS)/2_1_floorplan.odb; fi
	$(ORFS) floorplan

# The placed design is checked in a session of its own, so that its SDC is read afresh.
flow-place: flow-floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place
	$(RESTAMP_RECORD)

# CONTINUOUS INTEGRATION FLOW
# The flow stops at global placement, where the chains are stitched, and the same checks run on that database.
GP_DATABASE = $(FLOW_RESULTS)/3_3_place_gp.odb

flow-gp: flow-floorplan
	$(ORFS) $(GP_DATABASE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_3_check_gp CHECK_ODB=$(GP_DATABASE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan CHECK_ODB=$(GP_DATABASE)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan_bad CHECK_ODB=$(GP_DATABASE) \
	    PIN_ORDER_FILE=$(CURDIR)/tests/cases/pin_order_swapped.txt
	$(RESTAMP_RECORD)

flow-check: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_10_check_floorplan

# The check must fail on a pin-order file with two south pins swapped.
flow-check-bad: flow-place
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_10_check_floorplan_bad \
	    PIN_ORDER_FILE=$(CURDIR)/tests/cases/pin_order_swapped.txt

flow-picture: flow-place
	$(ORFS) 3_place.odb.def
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(FLOW_RESULTS)/3_place.odb.def \
	    -rd lefs="$$($(ORFS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	    -rd layers=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd picture=$(CURDIR)/build/flow/ces_top_$(FLOW_VARIANT).png

flow-cts: flow-place
	$(ORFS) cts
	$(RESTAMP_RECORD)

flow-grt: flow-cts
	$(ORFS) grt
	$(RESTAMP_RECORD)

flow-route: flow-grt
	$(ORFS) route
	$(RESTAMP_RECORD)

# The nets named in the last ECO round's markers are routed again, followed by further detailed passes and antenna
# rounds. It writes 5_2_route.odb again, so the flow's fill and finish stages then run on the result, and it leaves
# the database as it is when that round left no marker.
CLEANUP_MARKERS ?= $(FLOW_REPORTS)/5_route_eco$(lastword $(ECO_ROUNDS))_drc.rpt

flow-route-cleanup:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_cleanup.tcl RUN_LOG_NAME_STEM=5_2_route_cleanup \
	    CLEANUP_END_ITERATION=$(CLEANUP_END_ITERATION) CLEANUP_MARKERS=$(CLEANUP_MARKERS)

# One round of slew, setup and hold repair on the routed database (settings in flow/route_eco.mk). It also writes
# 5_2_route.odb again.
flow-route-eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco$(ECO_ROUND) \
	    ECO_END_ITERATION=$(ECO_END_ITERATION) ECO_ROUND=$(ECO_ROUND) ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# A round runs again when its stamp is older than the global route or than the round before it. The stamp is
# touched on a line of its own, so that make -n runs the round's sub-make as a dry run and touches nothing.
ECO_STAMPS = $(foreach round,$(ECO_ROUNDS),$(FLOW_RESULTS)/5_2_route_eco$(round).done)

$(firstword $(ECO_STAMPS)): $(FLOW_RESULTS)/5_1_grt.odb
$(foreach round,$(wordlist 2,$(words $(ECO_ROUNDS)),$(ECO_ROUNDS)),\
  $(eval $(FLOW_RESULTS)/5_2_route_eco$(round).done: $(FLOW_RESULTS)/5_2_route_eco$(word $(round),0 $(ECO_ROUNDS)).done))

$(FLOW_RESULTS)/5_2_route_eco%.done:
	$(MAKE) flow-route-eco ECO_ROUND=$*
	touch $@

# The routed database is then extracted at each corner, and drivers over a slew or capacitance limit get the
# drivers step of the ECO rounds, with the changed nets routed again (flow/scripts/route_drivers.tcl), and then
# antenna rounds in a session of their own (flow/scripts/route_antennas.tcl); nothing is changed where nothing is over
# a limit.
flow-route-drivers:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_drivers.tcl RUN_LOG_NAME_STEM=5_2_route_drivers \
	    CLEANUP_END_ITERATION=$(CLEANUP_END_ITERATION) ECO_ROUNDS="$(ECO_ROUNDS)"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_antennas.tcl RUN_LOG_NAME_STEM=5_2_route_antennas \
	    CLEANUP_END_ITERATION=$(CLEANUP_END_ITERATION)

# The flow's fill and finish stages then run on the result of the last round, its cleanup and the drivers step.
CLEANUP_STAMP = $(FLOW_RESULTS)/5_2_route_cleanup.done
DRIVERS_STAMP = $(FLOW_RESULTS)/5_2_route_drivers.done

$(CLEANUP_STAMP): $(lastword $(ECO_STAMPS))
	$(MAKE) flow-route-cleanup
	touch $@

$(DRIVERS_STAMP): $(CLEANUP_STAMP)
	$(MAKE) flow-route-drivers
	touch $@

flow-final: flow-route
	$(MAKE) $(ECO_STAMPS)
	$(MAKE) $(CLEANUP_STAMP)
	$(MAKE) $(DRIVERS_STAMP)
	$(ORFS) finish
	$(RESTAMP_RECORD)

flow-routed-picture:
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(FLOW_RESULTS)/6_final.def \
	    -rd lefs="$$($(ORFS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	    -rd layers=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd picture=$(CURDIR)/build/flow/ces_top_$(FLOW_VARIANT)_routed.png

flow-clean:
	rm -rf build/flow/*/sky130hd/ces_top/$(FLOW_VARIANT)
