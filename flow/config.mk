export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# DESIGN
export DESIGN_NAME = ces_top
export DESIGN_NICKNAME = ces_top
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ces_pkg.sv \
    $(filter-out %/ces_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/sdc/func.sdc
export CES_SDC_DIR = $(PROJECT_DIR)/sdc
# The func SDC holds scan_en at 0 while this is set. post_cts.tcl clears it once the scan enable tree is built, and
# the SDC written there carries scan_en free to the later stages.
export CES_HOLD_SCAN_EN = 1

# MACROS
# Run-time views of the SRAMs, with a 0.5 ns transition limit in place of the
# kit's 0.04 ns and with antenna gate area on the inputs.
SRAM_VIEWS ?= $(PROJECT_DIR)/build/flow/sram
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)

# CORNERS
# Synthesis maps against the slow corner, so the platform's typical list is
# overridden here.
STDCELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
override export LIB_FILES := $(SLOW_LIB_FILES)

# CELL LIST
-include $(PROJECT_DIR)/build/cells/dont_use.mk
# The enable flops have no scan twin on the list (sedfxtp has five inputs).
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# RUN
# Eleven threads, as in the routed runs of record 14: a run repeats exactly only at a fixed thread count.
export NUM_CORES ?= 11
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA ?= 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep_states.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12860

# FLOORPLAN
# DIE_AREA and CORE_AREA come from the synthesized area (flow/scripts/core_size.tcl), with the core held at its size
# of the RTL freeze (CIRCUITS = 24), so that pins, straps and the power sources of sign-off stay where they are.
export FROZEN_CORE_SIZE = 3397.10 2124.32
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/core_area.mk
export PIN_ORDER_FILE ?= $(PROJECT_DIR)/flow/pin_order.txt
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/power_sources.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# The cells fill 13% of the core outside the macros and 17% of the logic region south of the macro rows. At 0.30 they
# spread over about half of that region, where global routing needs about half of the horizontal tracks
# (doc/floorplan.rst). Routability-driven placement inflates cells where the estimate still finds congestion.
export PLACE_DENSITY = 0.30
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder puts clock gates on a tree apart from the registers and, on its own, clusters them four at a time
# over up to 1,366 um (route-4). With a gate beside each cluster of its bank (gate_clones.tcl) they are clustered as
# the registers are: up to 16 within 60 um. Only the two port trees are built: below each gate its own small cluster
# needs no tree, where the builder put two levels of buffers and then 408 delay buffers into the register tree to
# match them (runs, record 14).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 16 -macro_clustering_max_diameter 60 \
  -clk_nets {clk_core_port_tree pclk_port_tree}
export FLOW_SDC_FILE := $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl
export GRT_LAYER_ADJUSTMENTS ?= 0.25 0.2 0.1 0.1
# FastRoute clears its last overflow slowly, so it gets 50 iterations. If some overflow is left, the flow goes on to
# detailed routing, whose violation count then shows it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 24
# Antennas are repaired in the hook with a ratio margin, in place of the flow's own call.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
