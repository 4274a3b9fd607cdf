# POWER VIRUS
# The workload run is made three times from the plusargs in tests/cases/virus.args: once to
# pass and find its virus window, then in two traced builds whose wrapper dumps over that
# window and stops at its end. One writes the internal toggle counts as SAIF, the other the
# ports of ntrx as VCD, from time 0 so that the vectors replay from reset. The bench itself
# writes no files.
VIRUS_DIR ?= build/virus
VIRUS_ARGS_FILE := tests/cases/virus.args
VIRUS_ARGS = $(shell grep '^+' $(VIRUS_ARGS_FILE))
VIRUS_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) scripts/virus_dump.sv
VIRUS_VERILATOR = verilator --binary --timing --trace-underscore -j $(BENCH_JOBS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Itb --top-module ntrx_virus_dump

.PHONY: virus

# TRACED BUILDS
$(VIRUS_DIR)/saif/Vntrx_virus_dump: $(VIRUS_SOURCES) tb/ntrx_tb_tests.svh
	@mkdir -p $(VIRUS_DIR)
	$(VIRUS_VERILATOR) --trace-saif -Mdir $(VIRUS_DIR)/saif $(VIRUS_SOURCES) > $(VIRUS_DIR)/build_saif.log 2>&1 \
	  || (tail -40 $(VIRUS_DIR)/build_saif.log; exit 1)

# The port build traces only the ports of the DUT, named one by one in a configuration file
# made from the module header of rtl/ntrx.sv.
$(VIRUS_DIR)/ports.txt: rtl/ntrx.sv
	@mkdir -p $(VIRUS_DIR)
	awk '/^module ntrx[ #(]/ { header = 1 } \
	  header && /^[ \t]*(input|output|inout)[ \t]/ { sub(/\/\/.*/, ""); sub(/[ \t,]*$$/, ""); print $$NF } \
	  header && /^\);/ { exit }' $< > $@
	@test -s $@ || { echo "virus: no ports found in $<"; rm -f $@; exit 1; }

$(VIRUS_DIR)/ports.vlt: $(VIRUS_DIR)/ports.txt
	@{ echo '`verilator_config'; echo 'tracing_off -scope "*"'; \
	  awk '{ printf "tracing_on -scope \"ntrx_virus_dump.tb.dut.%s\"\n", $$1 }' $<; } > $@

$(VIRUS_DIR)/vcd/Vntrx_virus_dump: $(VIRUS_SOURCES) tb/ntrx_tb_tests.svh $(VIRUS_DIR)/ports.vlt
	@mkdir -p $(VIRUS_DIR)
	$(VIRUS_VERILATOR) --trace -Mdir $(VIRUS_DIR)/vcd $(VIRUS_DIR)/ports.vlt $(VIRUS_SOURCES) \
	  > $(VIRUS_DIR)/build_vcd.log 2>&1 || (tail -40 $(VIRUS_DIR)/build_vcd.log; exit 1)

# RUNS
define virus_traced_run
	$(VIRUS_DIR)/$(1)/Vntrx_virus_dump $(VIRUS_ARGS) +dump=$(2) \
	  +dump_from_ns=$(if $(3),$$(awk '/start/ { print $$2 }' $(VIRUS_DIR)/window.txt),0) \
	  +dump_to_ns=$$(awk '/end/ { print $$2 }' $(VIRUS_DIR)/window.txt) > $(VIRUS_DIR)/dump_$(1).log 2>&1
	@! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $(VIRUS_DIR)/dump_$(1).log \
	  || { echo "virus: traced workload run failed, see $(VIRUS_DIR)/dump_$(1).log"; exit 1; }
	@grep -q 'virus: dump ends' $(VIRUS_DIR)/dump_$(1).log || { echo "virus: $(1) dump did not reach the window's end"; exit 1; }
endef

virus: $(VIRUS_ARGS_FILE) $(BENCH_BIN) $(VIRUS_DIR)/saif/Vntrx_virus_dump $(VIRUS_DIR)/vcd/Vntrx_virus_dump
	@test -n "$(filter +test=%,$(VIRUS_ARGS))" || { echo "virus: no +test= in $(VIRUS_ARGS_FILE)"; exit 1; }
	$(BENCH_BIN) $(VIRUS_ARGS) > $(VIRUS_DIR)/window.log 2>&1; \
	  test "$$(grep -v "^- " $(VIRUS_DIR)/window.log | tail -n 1)" = "BENCH PASS" || { echo "virus: workload run failed"; exit 1; }
	@grep -q "^bench: test $(patsubst +test=%,%,$(filter +test=%,$(VIRUS_ARGS))) seed $(or $(patsubst +seed=%,%,$(filter +seed=%,$(VIRUS_ARGS))),1) " \
	  $(VIRUS_DIR)/window.log || { echo "virus: the run's test or seed is not the one in $(VIRUS_ARGS_FILE)"; exit 1; }
	@grep -E '^FIGURE virus_(start|end)_ns ' $(VIRUS_DIR)/window.log | awk '{ print $$2, $$3 }' > $(VIRUS_DIR)/window.txt
	@test $$(wc -l < $(VIRUS_DIR)/window.txt) -eq 2 || { echo "virus: no window in the workload run"; exit 1; }
	$(call virus_traced_run,saif,$(VIRUS_DIR)/virus.saif,window)
	$(call virus_traced_run,vcd,$(VIRUS_DIR)/virus_ports.vcd,)
	@test "$$(grep -c '^ *\$$var ' $(VIRUS_DIR)/virus_ports.vcd)" = "$$(wc -l < $(VIRUS_DIR)/ports.txt)" \
	  || { echo "virus: $(VIRUS_DIR)/virus_ports.vcd does not hold every port of ntrx"; exit 1; }
	@echo "virus: $(VIRUS_DIR)/virus.saif over $$(tr '\n' ' ' < $(VIRUS_DIR)/window.txt)"
	@echo "virus: $(VIRUS_DIR)/virus_ports.vcd, $$(wc -l < $(VIRUS_DIR)/ports.txt) ports from 0 to the window's end"
