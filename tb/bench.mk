# Top-level testbench of ntrx in Verilator, included by the top Makefile.
#   make bench                     build once, run every run, stop with a list of failures
#   make bench-one TEST=errors     one run; SEED=N and ARGS=+... add plusargs
#   make bench-files               source list for the four-state simulator (see tools/)

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 2
BENCH_PERIOD ?= 1

BENCH_RTL    ?= rtl/ntrx_pkg.sv $(filter-out rtl/ntrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS ?= tb/models/ntrx_sram_fault.sv tb/models/ntrx_sram_core.sv \
  $(filter-out tb/models/ntrx_sram_fault.sv tb/models/ntrx_sram_core.sv,$(sort $(wildcard tb/models/*.sv)))
BENCH_FILES  := tb/ntrx_ref_model.sv tb/ntrx_tb_stimulus.sv tb/ntrx_tb.sv
BENCH_BIN    := $(BENCH_DIR)/obj/Vntrx_tb

# RUNS
# One line of plusargs for each run. The resets run starts from random flop and memory contents.
BENCH_RUNS := workload rate_data rate_control latency errors cut_data resets backpressure small_split config bist bist_fault
BENCH_ARGS_workload     := +test=workload
BENCH_ARGS_rate_data    := +test=rate_data
BENCH_ARGS_rate_control := +test=rate_control
BENCH_ARGS_latency      := +test=latency
BENCH_ARGS_errors       := +test=errors +seed=3
BENCH_ARGS_cut_data     := +test=cut_data
BENCH_ARGS_resets       := +test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1
BENCH_ARGS_backpressure := +test=backpressure +seed=7
BENCH_ARGS_small_split  := +test=small_split +seed=11
BENCH_ARGS_config       := +test=config +seed=13
BENCH_ARGS_bist         := +test=bist
BENCH_ARGS_bist_fault   := +test=bist_fault +fault=u_payload_ram2.u_macro

.PHONY: bench bench-build bench-one bench-files bench-clean

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/ntrx_tb_tests.svh
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Itb --top-module ntrx_tb -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# A run passes only on a last line of BENCH PASS, whatever its exit code. The simulator's own
# closing report, whose lines begin with "- ", is not read.
define bench_run
	@start=$$(date +%s%N); \
	$(BENCH_BIN) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(1).log 2>&1; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo $$ms >> $(BENCH_DIR)/logs/wall_ms; \
	if [ "$$(grep -v "^- " $(BENCH_DIR)/logs/$(1).log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$(1).log; then \
	  printf "%-14s pass %6d ms\n" $(1) $$ms; \
	else \
	  printf "%-14s FAIL %6d ms  %s\n" $(1) $$ms "$$(grep -m1 -e '^ERROR' -e 'Assertion' -e '%Error' $(BENCH_DIR)/logs/$(1).log)"; \
	  echo $(1) >> $(BENCH_DIR)/logs/failed; \
	fi; \
	grep '^FIGURE' $(BENCH_DIR)/logs/$(1).log | sed 's/^/    /' || true

endef

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/wall_ms
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run)))
	@awk '{ total += $$1 } END { printf "all runs       %6d ms\n", total }' $(BENCH_DIR)/logs/wall_ms
	@if [ -f $(BENCH_DIR)/logs/failed ]; then echo "failed: $$(cat $(BENCH_DIR)/logs/failed | tr '\n' ' ')"; exit 1; fi

bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_BIN) $(or $(BENCH_ARGS_$(TEST)),+test=$(TEST)) $(if $(SEED),+seed=$(SEED)) $(ARGS) \
	  +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/logs/$(TEST).log | tail -n 30

bench-files:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@echo $(BENCH_DIR)/files.f

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs
