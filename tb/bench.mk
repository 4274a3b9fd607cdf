# Top-level testbench of ntrx in Verilator, included by the top Makefile.
#   make bench                     build once, run every run, stop with a list of failures
#   make bench-one TEST=errors     one run; SEED=N and ARGS=+... add plusargs
#   make bench-files               source list for the four-state simulator (see tools/)
#   make bench-bad-inputs          the close cases' own checks, each made to fail once
#   make bench-extra               the runs beyond the sign-off's twelve
#   make bench-earlier             the port cases of release 1.5, each failing on the earlier RTL,
#                                  and run same_bank failing on a faulty copy of the tracker

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 2
BENCH_PERIOD ?= 1

BENCH_RTL    ?= rtl/ntrx_pkg.sv $(filter-out rtl/ntrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS ?= tb/models/ntrx_sram_fault.sv tb/models/ntrx_sram_core.sv \
  $(filter-out tb/models/ntrx_sram_fault.sv tb/models/ntrx_sram_core.sv,$(sort $(wildcard tb/models/*.sv)))
BENCH_FILES  := tb/ntrx_ref_model.sv tb/ntrx_tb_stimulus.sv tb/ntrx_tb.sv
BENCH_BIN    := $(BENCH_DIR)/obj/Vntrx_tb

# The probe bench adds the monitor of the tracker's request skid (NTRX_SKID_PROBE). It names
# signals inside the engine, which netlists lack, so the sign-off never builds it.
BENCH_PROBE     := $(BENCH_DIR)/probe
BENCH_PROBE_BIN := $(BENCH_PROBE)/obj/Vntrx_tb

# RUNS
# One line of plusargs for each run. The resets run starts from random flop and memory contents.
# The sign-off takes the first twelve, as listed in the design description. The extra runs
# go beyond its limit of twelve runs and are checked by make bench-extra.
BENCH_SIGNOFF := workload rate_data rate_control latency errors cut_data resets backpressure small_split config bist bist_fault
BENCH_EXTRA   := close_stall budget_wait budget_wait_r2t budget_faulty ttag_record_held closed_pdu_fault framing_latency
BENCH_EXTRA   += close_walk_link close_walk_offset close_walk_promote close_walk_evict fatal_after_budget fatal_behind_reopen
BENCH_EXTRA   += short_pdu_latency
BENCH_EXTRA   += dropped_long wc4_rate
BENCH_EXTRA   += record_room record_stress
BENCH_EXTRA   += write_capsules write_links
BENCH_EXTRA   += same_bank
BENCH_RUNS    := $(BENCH_SIGNOFF) $(BENCH_EXTRA)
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
# The close case with slow write responses from the all-ones start, which stalled the engine
# until passes in the request skid were counted and let go ahead (review case S3).
BENCH_ARGS_close_stall  := +test=rate_control +close_latency=120 +verilator+seed+1 +verilator+rand+reset+1
# BUDGET writes in the request skid while close markers go round behind held write responses.
# Its checks look inside the engine, so it runs on the probe bench.
BENCH_ARGS_budget_wait  := +test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8
BENCH_BIN_budget_wait   := $(BENCH_PROBE_BIN)
# The same with four R2Ts held in the queue for 250 cycles after the closes, so that R2T room
# comes and goes as the markers pass the stages, and r2t_ready in one cycle of two after that.
BENCH_ARGS_budget_wait_r2t := +test=budget_wait +closes=96 +close_latency=100 +budget_pairs=8 \
  +r2t_writes=4 +r2t_hold=250 +r2t_every=2
BENCH_BIN_budget_wait_r2t  := $(BENCH_PROBE_BIN)
# The same with two H2CData headers for no grant behind the last BUDGET write of each round,
# which close their connections and add markers that go round (the placement model's case of
# failing lookups).
BENCH_ARGS_budget_faulty := +test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8 +faulty_headers=2
BENCH_BIN_budget_faulty  := $(BENCH_PROBE_BIN)
# Writes on connection 4 while cpl_ready holds the final record of a granted write, a close
# walk's record or the record of a write on the closed connection 2.
BENCH_ARGS_ttag_record_held := +test=ttag_record_held +seed=5 +rounds=8
# H2CData PDUs that fail in themselves on closed, closing and open connections, each followed
# in its transfer by more PDUs.
BENCH_ARGS_closed_pdu_fault := +test=closed_pdu_fault
# Terminations of faulty H2CData headers timed like R2Ts, framing faults at every start lane.
BENCH_ARGS_framing_latency  := +test=framing_latency
# A close walk after a link write met the lookup that promotes the entry it links, with the
# promotion granted, at other cycle offsets, and promoted without a buffer.
BENCH_ARGS_close_walk_link      := +test=tracker_order +order_case=close_walk_link
BENCH_ARGS_close_walk_offset    := +test=tracker_order +order_case=close_walk_link +second_gap=6 +data_gap=1
BENCH_ARGS_close_walk_promote   := +test=tracker_order +order_case=close_walk_link +one_buffer
# The same after writes on four other connections, so that the first append's link write is
# filled, with the promoted entry completed before the close.
BENCH_ARGS_close_walk_evict     := +test=tracker_order +order_case=close_walk_link +evict +second_gap=1
# A fatal error behind a BUDGET write that waits at its port, and behind a reopen held in the
# skid for its close.
BENCH_ARGS_fatal_after_budget   := +test=tracker_order +order_case=fatal_after_budget
BENCH_ARGS_fatal_behind_reopen  := +test=tracker_order +order_case=fatal_behind_reopen
# H2CData PDUs under 64 bytes that complete a grant, at start lanes 0 to 31 with every digest
# setting, each with its R2T or termination of code 5 at most seven cycles after the last
# header beat.
BENCH_ARGS_short_pdu_latency := +test=short_pdu_latency
# 400 write capsules back to back over 16 connections, on one connection, in pairs over five
# connections and drawn over six, each order at one capsule every four cycles or better.
BENCH_ARGS_write_capsules := +test=write_capsules
# 400 write capsules over six connections in drawn order, half of them on the connection of
# the write before. On the probe bench it fails unless some link writes joined a buffered
# write and some were filled.
BENCH_ARGS_write_links    := +test=write_links +seed=1
BENCH_BIN_write_links     := $(BENCH_PROBE_BIN)
# Dropped H2CData PDUs longer than the payload staging, on a closed connection and failing
# codes 4, 5 and 6 on open ones, each followed by a capsule of another connection.
BENCH_ARGS_dropped_long := +test=dropped_long
# 256- to 300-byte H2CData taking turns over 24 connections with the four combining entries of
# the default build, so that nearly every PDU writes out an entry.
BENCH_ARGS_wc4_rate     := +test=wc4_rate +seed=1
# Two records held at cpl_ while writes on the closed connections 100, 101 and 103 follow the
# granted write on connection 5 by 0 to 60 cycles, so that their records meet its grant done.
# The error limit lets the earlier RTL go on past its TTAG reuse to the full record queue.
BENCH_ARGS_record_room  := +test=record_room +error_limit=1000
# Writes over 16 connections with pairs on the closed connections 100 and 101, and cpl_ready
# mostly low. Closes and reopens are left out, because the reference model cannot follow them
# in this stimulus.
BENCH_ARGS_record_stress := +test=record_stress +seed=1 +rounds=80 +no_close
# Writes of connection 20 whose new head shares a bank with the head they read, with one TTAG
# bank held full by writes that wait without buffers. On the probe bench it fails unless a
# write took its new head over an entry of that bank that it read.
BENCH_ARGS_same_bank := +test=same_bank
BENCH_BIN_same_bank  := $(BENCH_PROBE_BIN)

.PHONY: bench bench-build bench-one bench-files bench-clean bench-bad-inputs

bench-build: $(BENCH_BIN)

.PHONY: bench-extra
bench-extra: $(BENCH_BIN) $(BENCH_PROBE_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/wall_ms
	$(foreach run,$(BENCH_EXTRA),$(call bench_run,$(run)))
	@if [ -f $(BENCH_DIR)/logs/failed ]; then echo "failed: $$(cat $(BENCH_DIR)/logs/failed | tr '\n' ' ')"; exit 1; fi

# RUNS ON THE EARLIER RTL
# The port cases of release 1.5 on the RTL of release 1.4 (commit d223ef7), from the history.
# Each must fail there with an error that names its fault. The reference model also sees
# the earlier TTAG reuse, so that error can come first.
BENCH_EARLIER_COMMIT := d223ef7
BENCH_EARLIER        := $(BENCH_DIR)/earlier
BENCH_EARLIER_BIN    := $(BENCH_EARLIER)/obj/Vntrx_tb
BENCH_EARLIER_RUN    ?= $(BENCH_EARLIER_BIN)

# A run $(1) that must fail with an error matching $(2), on the build $(3) in folder $(4)
# (default: the RTL of release 1.4), named $(5) in its messages (default: earlier RTL)
define bench_earlier_run
	@mkdir -p $(or $(4),$(BENCH_EARLIER)); \
	log=$(or $(4),$(BENCH_EARLIER))/$(1).log; \
	$(or $(3),$(BENCH_EARLIER_RUN)) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "$(or $(5),earlier RTL) $(1): the run passed, see $$log"; exit 1; fi; \
	found="$$(grep -e '^ERROR' -e '%Error' $$log | grep -m1 -E '$(strip $(2))')"; \
	if [ -n "$$found" ]; then \
	  echo "$(or $(5),earlier RTL) $(1): failed as it should: $${found#*: }"; \
	else echo "$(or $(5),earlier RTL) $(1): failed without '$(strip $(2))', see $$log"; exit 1; fi

endef

# The capsule orders of release 1.7 on the RTL of release 1.6 (commit ce2a4dc), where writes
# in pairs over five connections came 5.945 cycles apart.
BENCH_RELEASE16_COMMIT := ce2a4dc
BENCH_RELEASE16        := $(BENCH_DIR)/release16
BENCH_RELEASE16_BIN    := $(BENCH_RELEASE16)/obj/Vntrx_tb
BENCH_RELEASE16_RUN    ?= $(BENCH_RELEASE16_BIN)

$(BENCH_RELEASE16_BIN): $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh)
	@rm -rf $(BENCH_RELEASE16)/rtl && mkdir -p $(BENCH_RELEASE16)
	git archive $(BENCH_RELEASE16_COMMIT) rtl | tar -x -C $(BENCH_RELEASE16)
	$(call bench_verilate,$(BENCH_RELEASE16),$(addprefix $(BENCH_RELEASE16)/,$(BENCH_RTL)))

.PHONY: bench-earlier

$(BENCH_EARLIER_BIN): $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh)
	@rm -rf $(BENCH_EARLIER)/rtl && mkdir -p $(BENCH_EARLIER)
	git archive $(BENCH_EARLIER_COMMIT) rtl | tar -x -C $(BENCH_EARLIER)
	$(call bench_verilate,$(BENCH_EARLIER),$(addprefix $(BENCH_EARLIER)/,$(BENCH_RTL)))

# The tracker with the new-head take of a write in stage C joined to the term before it, so
# that a write no longer takes its new head over an entry of that bank that it read. Every
# other run passed on that fault. The copy runs without its assertions, as a netlist would,
# so that run same_bank must see the fault at the ports.
BENCH_HEADTAKE       := $(BENCH_DIR)/head_take
BENCH_HEADTAKE_RTL   := $(patsubst rtl/ntrx_solicit_tracker.sv,$(BENCH_HEADTAKE)/ntrx_solicit_tracker.sv,$(BENCH_RTL))
BENCH_HEADTAKE_BIN   := $(BENCH_HEADTAKE)/obj/Vntrx_tb
BENCH_HEADTAKE_RUN   ?= $(BENCH_HEADTAKE_BIN) +verilator+noassert
BENCH_HEADTAKE_EDITS := 's/^\( *\)|| \(c_type == REQ_WRITE && c_after_w && w_write_ttag\[s\] == w_word.ttag) begin\)$$/\1\&\& \2/'

$(BENCH_HEADTAKE)/ntrx_solicit_tracker.sv: rtl/ntrx_solicit_tracker.sv
	$(call bench_rtl_copy,$(BENCH_HEADTAKE_EDITS))

$(BENCH_HEADTAKE_BIN): $(BENCH_HEADTAKE_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh)
	$(call bench_verilate,$(BENCH_HEADTAKE),$(BENCH_HEADTAKE_RTL))

bench-earlier: $(BENCH_EARLIER_RUN) $(BENCH_RELEASE16_RUN) $(BENCH_HEADTAKE_BIN)
	$(call bench_earlier_run,dropped_long,capsule of conn 6 not on sq_)
	$(call bench_earlier_run,close_walk_link,close walk link)
	$(call bench_earlier_run,close_walk_offset,close walk link)
	$(call bench_earlier_run,close_walk_promote,close walk link)
	$(call bench_earlier_run,fatal_after_budget,code 4. expected 7)
	$(call bench_earlier_run,fatal_behind_reopen,code 4. expected 7)
	$(call bench_earlier_run,ttag_record_held,while the final record)
	$(call bench_earlier_run,closed_pdu_fault,closed connection)
	$(call bench_earlier_run,short_pdu_latency,over 7)
	$(call bench_earlier_run,framing_latency,over 7)
	$(call bench_earlier_run,wc4_rate,rx_beats_per_cycle)
	$(call bench_earlier_run,write_capsules,over 4)
	$(call bench_earlier_run,record_room,u_record_queue)
	$(call bench_earlier_run,write_capsules,in pairs over five connections: [0-9.]+ cycles per capsule. over 4, \
	  $(BENCH_RELEASE16_RUN),$(BENCH_RELEASE16))
	$(call bench_earlier_run,same_bank,R2T conn 20 CCCID [0-9]+. head of list is CCCID, \
	  $(BENCH_HEADTAKE_RUN),$(BENCH_HEADTAKE),faulty tracker)
	@echo "earlier RTL and faulty tracker: every case failed as it should"

# One build of the bench into folder $(1) from the RTL files $(2), with defines $(3)
define bench_verilate
	@mkdir -p $(1)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Itb --top-module ntrx_tb $(3) -Mdir $(1)/obj $(2) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh)
	$(call bench_verilate,$(BENCH_DIR),$(BENCH_RTL))

$(BENCH_PROBE_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh)
	$(call bench_verilate,$(BENCH_PROBE),$(BENCH_RTL),-DNTRX_SKID_PROBE)

# A run passes only on a last line of BENCH PASS, whatever its exit code. The simulator's own
# closing report, whose lines begin with "- ", is not read.
define bench_run
	@start=$$(date +%s%N); \
	$(or $(BENCH_BIN_$(1)),$(BENCH_BIN)) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(1).log 2>&1; \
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

bench: $(BENCH_BIN) $(BENCH_PROBE_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/wall_ms
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run)))
	@awk '{ total += $$1 } END { printf "all runs       %6d ms\n", total }' $(BENCH_DIR)/logs/wall_ms
	@if [ -f $(BENCH_DIR)/logs/failed ]; then echo "failed: $$(cat $(BENCH_DIR)/logs/failed | tr '\n' ' ')"; exit 1; fi

bench-one: $(or $(BENCH_BIN_$(TEST)),$(BENCH_BIN))
	@mkdir -p $(BENCH_DIR)/logs
	$(or $(BENCH_BIN_$(TEST)),$(BENCH_BIN)) $(or $(BENCH_ARGS_$(TEST)),+test=$(TEST)) $(if $(SEED),+seed=$(SEED)) $(ARGS) \
	  +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/logs/$(TEST).log | tail -n 30

bench-files:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@echo $(BENCH_DIR)/files.f

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs $(BENCH_PROBE) $(BENCH_WINDOW)

# R2T RATE OVER THE GRANTS' OWN WORK
# The window probe reads signals inside the engine, so it has a build of its own, and prints
# the figure beside the sign-off's one for run rate_control.
BENCH_WINDOW     := $(BENCH_DIR)/window
BENCH_WINDOW_BIN := $(BENCH_WINDOW)/obj/Vntrx_tb

$(BENCH_WINDOW_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/ntrx_tb_*.svh) tb/ntrx_r2t_window.svh
	$(call bench_verilate,$(BENCH_WINDOW),$(BENCH_RTL),-DNTRX_R2T_WINDOW)

.PHONY: bench-window
bench-window: $(BENCH_WINDOW_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@$(BENCH_WINDOW_BIN) $(BENCH_ARGS_rate_control) +r2t_window +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/logs/window.log 2>&1; \
	grep -E '^(FIGURE cycles_per_r2t|r2t window)' $(BENCH_DIR)/logs/window.log; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/logs/window.log | tail -n 1)" = "BENCH PASS"

# BAD INPUTS
# Each own check of the close cases must fail once on a bad input, as the first error of its run
# and with its own message. The runs stop at that error. Test close_cases runs G3 and the close
# cases of the message model alone, and +close_case picks one of them. Other runs give their
# own plusargs as a fourth argument.
BENCH_BAD ?= $(BENCH_DIR)/bad
BENCH_BAD_ARGS := +test=close_cases +seed=13 +error_limit=1 +period_ns=$(BENCH_PERIOD)

define bench_expect_failure
	@mkdir -p $(BENCH_BAD)
	@$(2) $(or $(4),$(BENCH_BAD_ARGS)) > $(BENCH_BAD)/$(1).log 2>&1; \
	if [ "$$(grep -v '^- ' $(BENCH_BAD)/$(1).log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "bench bad input $(1): the run passed, see $(BENCH_BAD)/$(1).log"; exit 1; fi; \
	first="$$(grep -m1 -e '^ERROR' -e '%Error' $(BENCH_BAD)/$(1).log)"; \
	if echo "$$first" | grep -q -E '$(strip $(3))'; then \
	  echo "bench bad input $(1): failed as it should: $${first#*: }"; \
	else echo "bench bad input $(1): failed without '$(strip $(3))' first, see $(BENCH_BAD)/$(1).log"; exit 1; fi
endef

# FAULTY DESIGN COPIES
# A copy of an RTL file with sed edits $(1), each of which must change exactly one line.
define bench_rtl_copy
	@mkdir -p $(@D)
	cp $< $@
	@for edit in $(1); do \
	  sed -e "$$edit" $@ > $@.new; \
	  if [ "$$(diff $@ $@.new | grep -c '^>')" != 1 ]; then \
	    rm -f $@ $@.new; echo "bench bad inputs: $$edit does not change exactly one line of $<"; exit 1; fi; \
	  mv $@.new $@; \
	done
endef

# The tracker without the hold of the stream while a BUDGET write waits in its skid, so that
# the stream flows on behind a reopen that waits for the close record. New writes wait instead,
# which keeps the reopened connection's order, so that only the beat limits see the fault.
# Without that second change a write behind the reopen meets the closing connection, and the
# scoreboard fails on its record half a cycle before the beat limit does.
BENCH_HOLD := $(BENCH_BAD)/no_hold
BENCH_HOLD_RTL := $(patsubst rtl/ntrx_solicit_tracker.sv,$(BENCH_HOLD)/ntrx_solicit_tracker.sv,$(BENCH_RTL))
BENCH_HOLD_BIN := $(BENCH_HOLD)/obj/Vntrx_tb
BENCH_HOLD_EDITS := 's/ | cfg_budget_ready | skid_holds_config$$/ | cfg_budget_ready/' \
  's/ & skid_holds_write);$$/ \& (skid_holds_write | skid_holds_config));/'

$(BENCH_HOLD)/ntrx_solicit_tracker.sv: rtl/ntrx_solicit_tracker.sv
	$(call bench_rtl_copy,$(BENCH_HOLD_EDITS))

$(BENCH_HOLD_BIN): $(BENCH_HOLD_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/ntrx_tb_*.svh)
	$(call bench_verilate,$(BENCH_HOLD),$(BENCH_HOLD_RTL))

# The scheduler without the fill of a link write: a link write that finds no buffered write of
# its entry is written as it stands, with the rest of the entry cleared.
BENCH_NOFILL := $(BENCH_BAD)/no_fill
BENCH_NOFILL_RTL := $(patsubst rtl/ntrx_r2t_scheduler.sv,$(BENCH_NOFILL)/ntrx_r2t_scheduler.sv,$(BENCH_RTL))
BENCH_NOFILL_BIN := $(BENCH_NOFILL)/obj/Vntrx_tb
BENCH_NOFILL_EDITS := 's/^\( *ram_we\[b\] *= \)!drain_link\[b\];/\11'"'"'b1;/' \
  's/^\( *buffer_drain\[b\] = \)!drain_link\[b\];/\11'"'"'b1;/' \
  's/^\( *fill_read\[b\] *= \)drain_link\[b\];/\11'"'"'b0;/'

$(BENCH_NOFILL)/ntrx_r2t_scheduler.sv: rtl/ntrx_r2t_scheduler.sv
	$(call bench_rtl_copy,$(BENCH_NOFILL_EDITS))

$(BENCH_NOFILL_BIN): $(BENCH_NOFILL_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/ntrx_tb_*.svh)
	$(call bench_verilate,$(BENCH_NOFILL),$(BENCH_NOFILL_RTL))

bench-bad-inputs: $(BENCH_BIN) $(BENCH_HOLD_BIN) $(BENCH_PROBE_BIN) $(BENCH_NOFILL_BIN)
	$(call bench_expect_failure,wait_word,$(BENCH_BIN) +close_case=reopen_behind_close +withhold_b=1, \
	  reopen behind the close: stalled.* no "close" on conn 0)
	$(call bench_expect_failure,answer_until_done,$(BENCH_BIN) +close_case=reopen_behind_close +withhold_b=2, \
	  reopen behind the close: stalled.* [0-9]+ items of work left)
	$(call bench_expect_failure,hold_g3,$(BENCH_HOLD_BIN) +close_case=reopen_before_close_record, \
	  G3: [0-9]+ beats taken behind the reopen)
	$(call bench_expect_failure,hold_reopen,$(BENCH_HOLD_BIN) +close_case=reopen_behind_close, \
	  reopen behind the close: [0-9]+ beats taken behind the reopen)
	$(call bench_expect_failure,other_r2ts,$(BENCH_BIN) +close_case=reopen_behind_close +uncounted_r2t=1, \
	  C on conn 1 got 1 R2Ts and 2 records)
	$(call bench_expect_failure,other_records,$(BENCH_BIN) +close_case=reopen_behind_close +uncounted_record=1, \
	  C on conn 1 got 2 R2Ts and 1 records)
	$(call bench_expect_failure,ttags,$(BENCH_BIN) +close_case=walk_of_two_writes +held_ttag, \
	  walk of two writes: 1 of 512 writes found the TTAG list empty)
	$(call bench_expect_failure,link_kinds,$(BENCH_PROBE_BIN), \
	  write links: 0 joined a buffered write, \
	  +test=write_links +seed=1 +link_rotate +link_conns=200 +link_first=40 +error_limit=1 +period_ns=$(BENCH_PERIOD))
	$(call bench_expect_failure,bank_takes,$(BENCH_PROBE_BIN), \
	  same bank: no write took a new head over an entry of its bank, \
	  +test=same_bank +bank_first=1 +bank_rounds=1 +error_limit=1 +period_ns=$(BENCH_PERIOD))
	$(call bench_expect_failure,no_fill,$(BENCH_NOFILL_BIN), \
	  R2T conn [0-9]+ CCCID 0. head of list is CCCID, \
	  $(BENCH_ARGS_write_links) +error_limit=1 +period_ns=$(BENCH_PERIOD))
	@mkdir -p $(BENCH_BAD)
	@if $(MAKE) --no-print-directory bench-earlier BENCH_EARLIER_RUN=$(BENCH_BIN) BENCH_RELEASE16_RUN=$(BENCH_BIN) \
	  BENCH_HEADTAKE_RUN=$(BENCH_BIN) \
	  > $(BENCH_BAD)/earlier_fixed.log 2>&1; then \
	  echo "bench bad input earlier_fixed: the earlier-RTL check passed on the present RTL"; exit 1; fi; \
	found="$$(grep -m1 'the run passed' $(BENCH_BAD)/earlier_fixed.log)"; \
	if [ -n "$$found" ]; then echo "bench bad input earlier_fixed: failed as it should: $$found"; \
	else echo "bench bad input earlier_fixed: failed without 'the run passed', see $(BENCH_BAD)/earlier_fixed.log"; exit 1; fi
	@echo "bench bad inputs: every check failed as it should"

