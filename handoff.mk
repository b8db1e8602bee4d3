.PHONY: handoff handoff-views handoff-fault handoff-source

HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_RUN = $(HANDOFF_SCRIPTS)/run.sh
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_DATABASE = $(FLOW_RESULTS)/6_final.odb
HANDOFF_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Sign-off extracts these three corners, so each gets its SPEF and an SDC of each mode.
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
MODEL_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES = func shift
RC_RULES_ss_100C_1v60 = max
RC_RULES_ff_n40C_1v95 = min
RC_RULES_tt_025C_1v80 = nom

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ces_top_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ces_top_$(mode)_$(corner).sdc))
HANDOFF_LIBERTY = $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/ces_top_$(corner).lib)
HANDOFF_COPIES = $(HANDOFF)/pin_order.txt $(HANDOFF)/approved_cells.tcl $(HANDOFF)/check_cells.tcl
HANDOFF_VIEWS = $(HANDOFF)/ces_top.gds $(HANDOFF)/ces_top.v $(HANDOFF)/ces_top.pg.v $(HANDOFF)/ces_top.lef \
	$(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_COPIES)

handoff-views: $(HANDOFF_VIEWS)

# SOURCE DATABASE
# The folder holds the views of one flow variant, so a change of variant rebuilds them all.
handoff-source: ;

$(HANDOFF)/database.txt: handoff-source
	@mkdir -p $(@D)
	@echo "$(FLOW_RESULTS)" | cmp -s - $@ || echo "$(FLOW_RESULTS)" >$@

# VIEWS
$(HANDOFF)/ces_top.gds: $(FLOW_RESULTS)/6_final.gds $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF)/database.txt
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/gds.log klayout -zz -r $(HANDOFF_SCRIPTS)/gds.py -rd flow_gds=$< \
	    -rd kit_dir=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds -rd srams="$(HANDOFF_SRAMS)" -rd output=$@ \
	    || { rm -f $@; exit 1; }

$(HANDOFF)/ces_top.v $(HANDOFF)/ces_top.pg.v &: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/netlist.tcl $(HANDOFF)/database.txt
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/netlist.log env DATABASE=$(HANDOFF_DATABASE) NETLIST=$(HANDOFF)/ces_top.v \
	    PG_NETLIST=$(HANDOFF)/ces_top.pg.v $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlist.tcl \
	    || { rm -f $(HANDOFF)/ces_top.v $(HANDOFF)/ces_top.pg.v; exit 1; }

$(HANDOFF)/ces_top.lef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF)/database.txt
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/abstract.log env DATABASE=$(HANDOFF_DATABASE) OUTPUT=$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl || { rm -f $@; exit 1; }

$(HANDOFF)/ces_top_%.spef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/spef.tcl $(HANDOFF)/database.txt
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/spef_$*.log env DATABASE=$(HANDOFF_DATABASE) OUTPUT=$@ \
	    RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_RULES_$*).calibre \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/spef.tcl || { rm -f $@; exit 1; }

# The stem is MODE_CORNER. Each SDC is written at its own corner, with that corner's parasitics, and with scan_en held
# at 0 in func as at sign-off.
stem_mode = $(firstword $(subst _, ,$1))
stem_corner = $(patsubst $(call stem_mode,$1)_%,%,$1)

$(HANDOFF)/ces_top_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS)/sdc.tcl $(wildcard sdc/*.sdc)
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/sdc_$*.log env CES_HOLD_SCAN_EN=1 DATABASE=$(HANDOFF_DATABASE) \
	    MODE=$(call stem_mode,$*) CORNER=$(call stem_corner,$*) SPEF=$(HANDOFF)/ces_top_$(call stem_corner,$*).spef \
	    OUTPUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl || { rm -f $@; exit 1; }

$(HANDOFF)/ces_top_%.lib: $(HANDOFF)/ces_top_func_%.sdc $(HANDOFF)/ces_top_%.spef $(HANDOFF_SCRIPTS)/model.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/model_$*.log env DATABASE=$(HANDOFF_DATABASE) CORNER=$* \
	    SDC=$(HANDOFF)/ces_top_func_$*.sdc MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc SPEF=$(HANDOFF)/ces_top_$*.spef \
	    OUTPUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/model.tcl || { rm -f $@; exit 1; }

$(HANDOFF)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.tcl: scripts/%.tcl
	@mkdir -p $(@D)
	cp $< $@

# LOADS
# Each view is read once by the tool that consumes it. A load fails on an error, a warning or a missing LOADED line.
SDC_LOADS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),load-sdc-$(mode)_$(corner)))
LIBERTY_LOADS = $(foreach corner,$(MODEL_CORNERS),load-liberty-$(corner))
HANDOFF_LOADS = load-gds load-lef load-netlist load-pg-netlist load-spef $(SDC_LOADS) $(LIBERTY_LOADS)

.PHONY: $(HANDOFF_LOADS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_LOADS)
	@echo "handoff: every view of $$(cat $(HANDOFF)/database.txt) written and loaded"

load-gds: $(HANDOFF)/ces_top.gds $(HANDOFF)/ces_top.lef $(HANDOFF)/ces_top.v
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_gds.log klayout -zz -r $(HANDOFF_SCRIPTS)/load_gds.py \
	    -rd gds=$(HANDOFF)/ces_top.gds -rd lef=$(HANDOFF)/ces_top.lef -rd netlist=$(HANDOFF)/ces_top.v

load-lef: $(HANDOFF)/ces_top.lef $(HANDOFF)/pin_order.txt
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_lef.log env LEF=$(HANDOFF)/ces_top.lef PIN_ORDER=$(HANDOFF)/pin_order.txt \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_lef.tcl

load-netlist: $(HANDOFF)/ces_top.v
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_netlist.log env NETLIST=$(HANDOFF)/ces_top.v CORNERS=ss_100C_1v60 SUPPLIES=0 \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl

load-pg-netlist: $(HANDOFF)/ces_top.pg.v
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_pg_netlist.log env NETLIST=$(HANDOFF)/ces_top.pg.v CORNERS=ss_100C_1v60 \
	    SUPPLIES=1 $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl

load-spef: $(HANDOFF)/ces_top.v $(HANDOFF_SPEF)
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_spef.log env NETLIST=$(HANDOFF)/ces_top.v CORNERS="$(HANDOFF_CORNERS)" \
	    SUPPLIES=0 SPEF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl

$(SDC_LOADS): load-sdc-%: $(HANDOFF)/ces_top.v $(HANDOFF)/ces_top_%.sdc
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_sdc_$*.log env NETLIST=$(HANDOFF)/ces_top.v \
	    CORNERS=$(call stem_corner,$*) SUPPLIES=0 SDC=$(HANDOFF)/ces_top_$*.sdc \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl

$(LIBERTY_LOADS): load-liberty-%: $(HANDOFF)/ces_top_%.lib $(HANDOFF)/ces_top.pg.v
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) $(HANDOFF_LOGS)/load_liberty_$*.log env LIBERTY=$(HANDOFF)/ces_top_$*.lib \
	    NETLIST=$(HANDOFF)/ces_top.pg.v SHELL_NETLIST=$(HANDOFF_WORK)/shell_$*.v \
	    sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/load_liberty.tcl

# BAD CASES
# Each load must fail on a broken input: the pin order with two south pins swapped, an SDC that names a port the
# block lacks, a SPEF without its first net, the netlist without supplies in place of the one with them, and a GDS
# whose SRAM cells are empty. The GDS step must fill that one from the kit.
HANDOFF_FAULTS = $(HANDOFF)/faults

handoff-fault: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_FAULTS)
	! $(HANDOFF_RUN) $(HANDOFF_FAULTS)/lef.log env LEF=$(HANDOFF)/ces_top.lef PIN_ORDER=tests/cases/pin_order_swapped.txt \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_lef.tcl
	grep -q "^FAIL .* out of the pin order" $(HANDOFF_FAULTS)/lef.log

	sed '$$a set_load 0.010 [get_ports psn_out_spare]' $(HANDOFF)/ces_top_func_ss_100C_1v60.sdc >$(HANDOFF_FAULTS)/spare_port.sdc
	! $(HANDOFF_RUN) $(HANDOFF_FAULTS)/sdc.log env NETLIST=$(HANDOFF)/ces_top.v CORNERS=ss_100C_1v60 SUPPLIES=0 \
	    SDC=$(HANDOFF_FAULTS)/spare_port.sdc $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl
	grep -q "psn_out_spare" $(HANDOFF_FAULTS)/sdc.log

	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(HANDOFF)/ces_top_ss_100C_1v60.spef >$(HANDOFF_FAULTS)/ces_top_ss_100C_1v60.spef
	! $(HANDOFF_RUN) $(HANDOFF_FAULTS)/spef.log env NETLIST=$(HANDOFF)/ces_top.v CORNERS=ss_100C_1v60 SUPPLIES=0 \
	    SPEF_DIR=$(HANDOFF_FAULTS) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl
	grep -q "drivers with loads but no parasitics" $(HANDOFF_FAULTS)/spef.log

	! $(HANDOFF_RUN) $(HANDOFF_FAULTS)/pg_netlist.log env NETLIST=$(HANDOFF)/ces_top.v CORNERS=ss_100C_1v60 SUPPLIES=1 \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_netlist.tcl
	grep -q "supply pins are not connected" $(HANDOFF_FAULTS)/pg_netlist.log

	! $(HANDOFF_RUN) $(HANDOFF_FAULTS)/liberty.log env LIBERTY=$(HANDOFF)/ces_top_ss_100C_1v60.lib \
	    NETLIST=$(HANDOFF)/ces_top.v SHELL_NETLIST=$(HANDOFF_FAULTS)/shell.v sta -no_init -no_splash -exit \
	    $(HANDOFF_SCRIPTS)/load_liberty.tcl
	grep -q "pins for the netlist's" $(HANDOFF_FAULTS)/liberty.log

	python3 -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("ces_top"); \
	    [top.insert(db.CellInstArray(layout.create_cell(name).cell_index(), db.Trans())) for name in "$(HANDOFF_SRAMS)".split()]; \
	    layout.write("$(HANDOFF_FAULTS)/empty_srams.gds")'
	$(HANDOFF_RUN) $(HANDOFF_FAULTS)/gds_merge.log klayout -zz -r $(HANDOFF_SCRIPTS)/gds.py \
	    -rd flow_gds=$(HANDOFF_FAULTS)/empty_srams.gds -rd kit_dir=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds \
	    -rd srams="$(HANDOFF_SRAMS)" -rd output=$(HANDOFF_FAULTS)/merged_srams.gds
	grep -c "merged from the kit's GDS" $(HANDOFF_FAULTS)/gds_merge.log | grep -qx 2
	$(HANDOFF_RUN) $(HANDOFF_FAULTS)/gds_merged.log klayout -zz -r $(HANDOFF_SCRIPTS)/gds.py \
	    -rd flow_gds=$(HANDOFF_FAULTS)/merged_srams.gds -rd kit_dir=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds \
	    -rd srams="$(HANDOFF_SRAMS)" -rd output=$(HANDOFF_FAULTS)/copied_srams.gds
	grep -q "so it is copied" $(HANDOFF_FAULTS)/gds_merged.log
	! $(HANDOFF_RUN) $(HANDOFF_FAULTS)/load_gds.log klayout -zz -r $(HANDOFF_SCRIPTS)/load_gds.py \
	    -rd gds=$(HANDOFF_FAULTS)/merged_srams.gds -rd lef=$(HANDOFF)/ces_top.lef -rd netlist=$(HANDOFF)/ces_top.v
	grep -q "is placed 1 times" $(HANDOFF_FAULTS)/load_gds.log
	@echo "handoff-fault: every broken view was refused"
