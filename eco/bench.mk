# ECO TESTBENCH
# Copies of tb/ and model/ with eco/tb.patch applied, built as tb.mk builds the bench. The frozen build shows the
# defect on release 1.0's rtl/, and the patched build takes the ECO's RTL copy. Both define CLEAR_PROBE, so that
# the clear_packet case watches the enable's clear inside the design; sign-off builds the bench without it.
ECO_RTL_DIR ?= build/eco1/rtl
ECO_BENCH_DIR = build/eco_bench
ECO_BENCH_PATCH = eco/tb.patch eco/tb_lost.patch
ECO_BENCH_CASE = +test=clear_packet +seed=17
# Kills mutant 110 of the sign-off run, whose bench list is full, so it runs here only
ECO_LOST_CASE = +test=lost_turns +seed=23
ECO_BENCH_SOURCES = $(wildcard tb/* model/*.v model/*.sv) $(ECO_BENCH_PATCH)

.PHONY: eco-bench eco-bench-frozen eco-bench-rtl-dir

# $(1) is the build folder and $(2) the RTL folder, whose ces_pkg.sv goes first as in RTL_FILES
define eco_bench_build
	test -f $(2)/ces_pkg.sv || { echo "$(2) holds no RTL"; exit 1; }
	rm -rf $(1)/tb $(1)/model $(1)/obj
	mkdir -p $(1)
	cp -r tb model $(1)/
	for patch in $(ECO_BENCH_PATCH); do patch -p1 -s -d $(1) <$$patch || exit 1; done
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 -DCLEAR_PROBE \
	  --top-module $(BENCH_TOP) -I$(2) -I$(1)/tb -Mdir $(1)/obj \
	  $(2)/ces_pkg.sv $$(ls $(2)/*.sv | grep -v '/ces_pkg\.sv$$' | sort) \
	  $(1)/model/sky130_sram_2kbyte_1rw1r_32x512_8.v $(1)/model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(1)/model/ces_model_pkg.sv $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	  $(1)/tb/ces_tb.sv >$(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# FROZEN RTL
$(ECO_BENCH_DIR)/frozen/obj/V$(BENCH_TOP): $(RTL_FILES) $(ECO_BENCH_SOURCES)
	$(call eco_bench_build,$(ECO_BENCH_DIR)/frozen,rtl)

# The new case must fail on release 1.0, and at least at offset +1 (the clear in the cycle after the last beat).
eco-bench-frozen: $(ECO_BENCH_DIR)/frozen/obj/V$(BENCH_TOP)
	@log=$(ECO_BENCH_DIR)/frozen/clear_packet.log; \
	start=$$(date +%s.%N); \
	$< $(ECO_BENCH_CASE) +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "clear_packet on the frozen RTL: $$seconds s, log $$log"; \
	grep '^CLEAR OFFSET' $$log | grep 'MISS$$'; \
	echo "offsets that failed:$$(grep '^CLEAR OFFSET' $$log | grep 'MISS$$' | awk '{printf " %s", $$3}')"; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  echo "FAIL: the case passes on the frozen RTL"; exit 1; \
	fi; \
	grep "BENCH FAIL" $$log; \
	grep -q '^CLEAR OFFSET +1 .*MISS$$' $$log || { echo "FAIL: no miss at offset +1"; exit 1; }; \
	echo "PASS: the case fails on the frozen RTL at offset +1"

# ECO RTL
# The folder's name is kept in a file that changes only with it, so that a new ECO_RTL_DIR rebuilds the bench.
eco-bench-rtl-dir:

$(ECO_BENCH_DIR)/patched/rtl_dir: eco-bench-rtl-dir
	@mkdir -p $(@D)
	@echo "$(abspath $(ECO_RTL_DIR))" | cmp -s - $@ || echo "$(abspath $(ECO_RTL_DIR))" >$@

$(ECO_BENCH_DIR)/patched/obj/V$(BENCH_TOP): $(ECO_BENCH_DIR)/patched/rtl_dir $(wildcard $(ECO_RTL_DIR)/*.sv) \
		$(ECO_BENCH_SOURCES)
	$(call eco_bench_build,$(ECO_BENCH_DIR)/patched,$(ECO_RTL_DIR))

# Every run of tb.mk and the new case, one at a time, each judged as tb.mk judges it
eco-bench: $(ECO_BENCH_DIR)/patched/obj/V$(BENCH_TOP)
	@echo "bench on $(ECO_RTL_DIR)"; \
	passed=0; failed=0; \
	for run in $(BENCH_RUNS) "$(ECO_BENCH_CASE)" "$(ECO_LOST_CASE)"; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/patched/$$name.log; \
	  start=$$(date +%s.%N); \
	  $< $$run +period_ns=$(BENCH_PERIOD_NS) >$$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s)"; grep -m 5 "^ERROR" $$log; \
	    grep "BENCH FAIL" $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
