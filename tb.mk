# TESTBENCH
# The bench is built once by Verilator and run once for each set of plusargs, as signoff runs it.
BENCH_DIR := build/bench
BENCH_TOP := ces_tb
BENCH_PERIOD_NS := 12.86
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_MODEL_FILES := model/sky130_sram_2kbyte_1rw1r_32x512_8.v model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                     model/ces_model_pkg.sv
BENCH_FILES := tb/ces_tb.sv
BENCH_INCLUDES := tb/ces_tb_tests.sv
BENCH_RUNS := \
  +test=workload \
  +test=egress \
  +test=acquire \
  +test=malformed \
  "+test=acr +seed=3" \
  "+test=ingress +seed=1" \
  +test=config \
  +test=playout \
  "+test=reset_core +seed=7" \
  "+test=reset_apb +seed=11" \
  "+test=reset_both +seed=13" \
  "+test=clear_packet +seed=17" \
  "+test=lost_turns +seed=23"
RUN ?= +test=workload

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-one

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_MODEL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 \
	  --top-module $(BENCH_TOP) -Irtl -Itb -Mdir $(BENCH_DIR)/obj \
	  $(RTL_FILES) $(BENCH_MODEL_FILES) $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	  $(BENCH_FILES) >$(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Each run's log is named after its plusargs, and a run passes only on BENCH PASS as its last line.
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$run +period_ns=$(BENCH_PERIOD_NS) >$(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s)"; grep -m 5 "^ERROR" $(BENCH_DIR)/$$name.log; \
	    grep "BENCH FAIL" $(BENCH_DIR)/$$name.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) $(RUN) +period_ns=$(BENCH_PERIOD_NS)

# DELIVERED RTL
# The cases of the four defects mended after release 1.0 with ECO 1 (commit e6ec720) must fail on that RTL: the
# runs playout, acr and reset_core fail there with the cases' own messages, and every other run passes.
BEFORE_COMMIT := e6ec720
BEFORE_DIR := $(BENCH_DIR)/before
BEFORE_FAILS := "+test=playout" "+test=acr +seed=3" "+test=reset_core +seed=7"

.PHONY: bench-before

bench-before:
	rm -rf $(BEFORE_DIR)
	mkdir -p $(BEFORE_DIR)
	git archive $(BEFORE_COMMIT) rtl | tar -x -C $(BEFORE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 \
	  --top-module $(BENCH_TOP) -I$(BEFORE_DIR)/rtl -Itb -Mdir $(BEFORE_DIR)/obj \
	  $(patsubst rtl/%,$(BEFORE_DIR)/rtl/%,$(RTL_FILES)) $(BENCH_MODEL_FILES) $(BENCH_CELLS)/primitives.v \
	  $(BENCH_CELLS)/sky130_fd_sc_hd.v $(BENCH_FILES) >$(BEFORE_DIR)/build.log 2>&1 || { tail -40 $(BEFORE_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  $(BEFORE_DIR)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD_NS) >$(BEFORE_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BEFORE_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL" $(BEFORE_DIR)/$$name.log; then verdict=pass; else verdict=fail; fi; \
	  expected=pass; \
	  for fails in $(BEFORE_FAILS); do [ "$$run" = "$$fails" ] && expected=fail; done; \
	  echo "$$verdict (expected $$expected) $$name"; grep -m 3 "^ERROR" $(BEFORE_DIR)/$$name.log; \
	  [ $$verdict = $$expected ] || failed=1; \
	done; \
	grep -q "packet that meets its turn begin" $(BEFORE_DIR)/test=playout.log || failed=1; \
	grep -q "lost turn that meets a re-centre" $(BEFORE_DIR)/test=playout.log || failed=1; \
	grep -q "fits no WINDOW" $(BEFORE_DIR)/test=acr,seed=3.log || failed=1; \
	grep -q "psn_in_ready after rst_n fell" $(BEFORE_DIR)/test=reset_core,seed=7.log || failed=1; \
	[ $$failed -eq 0 ] && echo "bench-before: the four cases fail on $(BEFORE_COMMIT), the other runs pass"
