# Bench builds and runs for pts_tb (include from the top Makefile or use make -f tb/bench.mk)

TB_DIR      ?= build/tb
TB_THREADS  ?= 4
TB_PERIOD   ?= 1.0666667
TB_SEED     ?= 1
TB_STDCELL  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The RTL, the bench files and the tests come from a design.json, 1.0's by
# default. The patched copy of an ECO is run with, for example,
# make -f tb/bench.mk tb-all TB_DESIGN=build/pts_counter_clear/src/design.json TB_DIR=build/pts_counter_clear/tb
TB_DESIGN   ?= design.json

tb_design   = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1)))

TB_RTL      := $(call tb_design,$(TB_DESIGN),design["files"])
TB_SOURCES  := $(call tb_design,$(TB_DESIGN),design["bench"]["files"])
TB_MODELS   := $(wildcard models/*.v)
# A trial that an item chains with +then= runs here as a test of its own
TB_TESTS    ?= $(call tb_design,$(TB_DESIGN),dict.fromkeys(word[6:] for entry in design["bench"]["plusargs"] for word in entry.split() if word[:6] in ("+test=", "+then=")))

# The patched bench's clear-edge checks reach inside the RTL, so they are not
# a bench file of design.json and are added here to our own RTL builds only
TB_BINDS    := $(wildcard $(dir $(TB_DESIGN))tb/pts_clear_check.sv)

# The kit's sequential cell file is read as a library, so only the cells
# that the RTL instantiates (the clock gate) are taken from it.
# The bench's main process becomes one C++ function of over half a million
# lines, which the C++ compiler takes about 8 minutes to build at Verilator's
# default -Os and under 2 minutes at -O0. The trials run in under a minute
# either way and print the same lines (only Verilator's own speed lines
# differ), so these builds, 22 of them in make ci, use -O0.
TB_OPT      ?= -O0
TB_VERILATOR = verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module pts_tb \
               -MAKEFLAGS OPT_FAST=$(TB_OPT) -v $(TB_STDCELL)

TB_BINARY   := $(TB_DIR)/obj/Vpts_tb

.PHONY: tb-build tb-run tb-all tb-selftest tb-selftest-eco tb-selftest-event tb-selftest-flush tb-clean

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_SOURCES) $(TB_BINDS) $(TB_MODELS)
	mkdir -p $(TB_DIR)
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_DIR)/obj \
	  $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) $(TB_BINDS) > $(TB_DIR)/build.log 2>&1 || (tail -40 $(TB_DIR)/build.log; false)

# One run: make -f tb/bench.mk tb-run TEST=replay TB_SEED=3
tb-run: $(TB_BINARY)
	$(TB_BINARY) +test=$(TEST) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) | tee $(TB_DIR)/$(TEST)_$(TB_SEED).log | tail -25
	grep -qx 'BENCH PASS' $(TB_DIR)/$(TEST)_$(TB_SEED).log && ! grep -q '^BENCH FAIL' $(TB_DIR)/$(TEST)_$(TB_SEED).log

tb-all: $(TB_BINARY)
	@status=0; for test in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$test +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_DIR)/$${test}_$(TB_SEED).log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_DIR)/$${test}_$(TB_SEED).log | tail -1); \
	  printf '%-14s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Other bank counts need a parameter override, which the sign-off bench may
# not make, so these builds take a copy of pts.sv with the default changed.
# make -f tb/bench.mk tb-bank4 (or tb-bank3)
TB_TOP_FILE := $(filter %/pts.sv,$(TB_RTL))

tb-bank%: $(TB_DIR)/bank%/obj/Vpts_tb
	@status=0; for test in inflight banks random; do \
	  $< +test=$$test +seed=$(TB_SEED) +buffer_slots=$$(($* * 32)) +period_ns=$(TB_PERIOD) > $(TB_DIR)/bank$*/$${test}_$(TB_SEED).log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_DIR)/bank$*/$${test}_$(TB_SEED).log | tail -1); \
	  printf 'BANK_COUNT %s %-10s %s\n' $* $$test "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

$(TB_DIR)/bank%/obj/Vpts_tb: $(TB_RTL) $(TB_SOURCES) $(TB_MODELS)
	mkdir -p $(TB_DIR)/bank$*
	sed 's/parameter int BANK_COUNT = [0-9]*/parameter int BANK_COUNT = $*/' $(TB_TOP_FILE) > $(TB_DIR)/bank$*/pts.sv
	grep -q 'parameter int BANK_COUNT = $*$$' $(TB_DIR)/bank$*/pts.sv
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_DIR)/bank$*/obj \
	  $(TB_MODELS) $(filter-out $(TB_TOP_FILE),$(TB_RTL)) $(TB_DIR)/bank$*/pts.sv $(TB_SOURCES) \
	  > $(TB_DIR)/bank$*/build.log 2>&1 || (tail -40 $(TB_DIR)/bank$*/build.log; false)

.PRECIOUS: $(TB_DIR)/bank%/obj/Vpts_tb

# Bad copies of the RTL: each patch in tests/cases is applied to a copy of
# the one file it names, and the run beside it must fail with its own line.
# make -f tb/bench.mk tb-selftest
TB_CASES := bench_quantum_unclamped bench_calendar_lo_clock bench_fifo_read_clear \
            bench_table_early_pop bench_table_drops_owed bench_display_ready_early \
            bench_display_ready_late bench_pcie_ready_late bench_replay_timeout_coarse \
            bench_cack_zero_bits

tb_case_file = $(shell sed -n 's|^+++ b/||p' tests/cases/$(1).patch)
tb_case_copy = $(TB_DIR)/case_$(1)/$(notdir $(call tb_case_file,$(1)))

define tb_case_run
	$(TB_DIR)/case_$(1)/obj/Vpts_tb +test=$(2) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_DIR)/case_$(1)/$(2).log 2>&1
	grep -q '^BENCH FAIL' $(TB_DIR)/case_$(1)/$(2).log
	grep -m 1 '^BENCH ERROR .*$(3)' $(TB_DIR)/case_$(1)/$(2).log
endef

tb-selftest: $(foreach case,$(TB_CASES),$(TB_DIR)/case_$(case)/obj/Vpts_tb)
	$(call tb_case_run,bench_quantum_unclamped,calendar,came where queue 5 with QUEUE_QUANTUM 15 was due)
	$(call tb_case_run,bench_calendar_lo_clock,calendar,CALENDAR_LO cleared at the decision of a CTRL write two cycles later in 0 of 6)
	$(call tb_case_run,bench_fifo_read_clear,reset_fifo,EVENT_DROP_COUNT after clk_core stopped reads)
	$(call tb_case_run,bench_table_early_pop,reset_min,read held behind an owed ack was answered [0-9]* core cycles after the release)
	$(call tb_case_run,bench_table_drops_owed,reset_min,but 2 owed acks up to it were expected)
	$(call tb_case_run,bench_display_ready_early,reset_min,disp_pkt_ready rose at edge [0-9]* after rst_core_n was released alone)
	$(call tb_case_run,bench_display_ready_late,reset_min,disp_pkt_ready still low at edge 11 after rst_core_n was released alone)
	$(call tb_case_run,bench_pcie_ready_late,reset_min,pcie_beat_ready still low at edge 7 after rst_[a-z]*_n was released alone)
	$(call tb_case_run,bench_replay_timeout_coarse,replay,flit resent [0-9]* core cycles after its last send)
	$(call tb_case_run,bench_replay_timeout_coarse,replay,idle-link replay interval grew by 0 core cycles)
	$(call tb_case_run,bench_cack_zero_bits,owed,coalesced ack word [0-9a-f]*01[0-9a-f]\{6\} has bits set outside hop 7:0. count 23:8 and seq 47:32)

$(TB_DIR)/case_%/obj/Vpts_tb: tests/cases/%.patch $(TB_RTL) $(TB_SOURCES) $(TB_MODELS)
	mkdir -p $(TB_DIR)/case_$*
	patch -s -o - $(call tb_case_file,$*) $< > $(call tb_case_copy,$*)
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_DIR)/case_$*/obj \
	  $(TB_MODELS) $(patsubst $(call tb_case_file,$*),$(call tb_case_copy,$*),$(TB_RTL)) $(TB_SOURCES) \
	  > $(TB_DIR)/case_$*/build.log 2>&1 || (tail -40 $(TB_DIR)/case_$*/build.log; false)

.PRECIOUS: $(TB_DIR)/case_%/obj/Vpts_tb

# The ECO's bench against bad designs: 1.0's RTL, and the patched copy with
# a case of tests/cases on top, whose paths are those of the copy. The copy
# is the one that make eco-source writes.
# make eco-source && make -f tb/bench.mk tb-selftest-eco
TB_ECO_DESIGN  ?= build/pts_counter_clear/src/design.json
TB_ECO_DIR     ?= build/pts_counter_clear/tb
TB_ECO_SRC     := $(patsubst %/,%,$(dir $(TB_ECO_DESIGN)))
TB_ECO_RTL      = $(call tb_design,$(TB_ECO_DESIGN),design["files"])
TB_ECO_SOURCES  = $(call tb_design,$(TB_ECO_DESIGN),design["bench"]["files"])
TB_ECO_BINDS   := $(TB_ECO_SRC)/tb/pts_clear_check.sv
TB_BASE_RTL    := $(call tb_design,design.json,design["files"])
TB_ECO_CASES   := bench_clear_ignored bench_clear_drops_event bench_clear_drops_flit bench_clear_drops_replay

tb_eco_copy = $(TB_ECO_DIR)/eco_case_$(1)/$(notdir $(call tb_case_file,$(1)))

define tb_eco_case_run
	$(TB_ECO_DIR)/eco_case_$(1)/obj/Vpts_tb +test=counter_clear +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_ECO_DIR)/eco_case_$(1)/counter_clear.log 2>&1
	grep -q '^BENCH FAIL' $(TB_ECO_DIR)/eco_case_$(1)/counter_clear.log
	grep -m 1 '^BENCH ERROR .*$(2)' $(TB_ECO_DIR)/eco_case_$(1)/counter_clear.log
endef

tb-selftest-eco: $(TB_ECO_DESIGN) $(TB_ECO_DIR)/eco_case_unpatched/obj/Vpts_tb \
                 $(foreach case,$(TB_ECO_CASES),$(TB_ECO_DIR)/eco_case_$(case)/obj/Vpts_tb)
	$(call tb_eco_case_run,unpatched,EVENT_DROP_COUNT reads 4 after a clear with a malformed event at its edge)
	$(call tb_eco_case_run,bench_clear_ignored,REPLAY_COUNT reads [0-9]* after its clear in mid-traffic)
	$(call tb_eco_case_run,bench_clear_drops_event,EVENT_DROP_COUNT reads 0 after a clear with a malformed event at its edge)
	$(call tb_eco_case_run,bench_clear_drops_flit,FLIT_DROP_COUNT reads 0 after a clear and an event at one clk_core edge)
	$(call tb_eco_case_run,bench_clear_drops_replay,REPLAY_COUNT reads 0 after a clear and an event at one clk_core edge)

$(TB_ECO_DIR)/eco_case_unpatched/obj/Vpts_tb: $(TB_BASE_RTL) $(TB_ECO_SOURCES) $(TB_ECO_BINDS) $(TB_MODELS)
	mkdir -p $(TB_ECO_DIR)/eco_case_unpatched
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_ECO_DIR)/eco_case_unpatched/obj \
	  $(TB_MODELS) $(TB_BASE_RTL) $(TB_ECO_SOURCES) $(TB_ECO_BINDS) \
	  > $(TB_ECO_DIR)/eco_case_unpatched/build.log 2>&1 || (tail -40 $(TB_ECO_DIR)/eco_case_unpatched/build.log; false)

$(TB_ECO_DIR)/eco_case_%/obj/Vpts_tb: tests/cases/%.patch $(TB_ECO_RTL) $(TB_ECO_SOURCES) $(TB_ECO_BINDS) $(TB_MODELS)
	mkdir -p $(TB_ECO_DIR)/eco_case_$*
	patch -s -o - $(TB_ECO_SRC)/$(call tb_case_file,$*) $< > $(call tb_eco_copy,$*)
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_ECO_DIR)/eco_case_$*/obj \
	  $(TB_MODELS) $(patsubst $(TB_ECO_SRC)/$(call tb_case_file,$*),$(call tb_eco_copy,$*),$(TB_ECO_RTL)) $(TB_ECO_SOURCES) $(TB_ECO_BINDS) \
	  > $(TB_ECO_DIR)/eco_case_$*/build.log 2>&1 || (tail -40 $(TB_ECO_DIR)/eco_case_$*/build.log; false)

.PRECIOUS: $(TB_ECO_DIR)/eco_case_%/obj/Vpts_tb

# The 1.4 bench against bad designs: the 1.1 copy's RTL, whose receive port
# still has the 1.3 function, and the 1.4 copy with a case of tests/cases on
# top, whose paths are those of the copy. Commas in the expected lines are
# written as dots, because they would split the arguments of call.
# make eco-source event-source && make -f tb/bench.mk tb-selftest-event
TB_EVENT_DESIGN  ?= build/pts_event_ready/src/design.json
TB_EVENT_DIR     ?= build/pts_event_ready/tb_selftest
TB_EVENT_SRC     := $(patsubst %/,%,$(dir $(TB_EVENT_DESIGN)))
TB_EVENT_RTL      = $(call tb_design,$(TB_EVENT_DESIGN),design["files"])
TB_EVENT_SOURCES  = $(call tb_design,$(TB_EVENT_DESIGN),design["bench"]["files"])
TB_EVENT_BINDS   := $(TB_EVENT_SRC)/tb/pts_clear_check.sv
TB_EVENT_CASES   := bench_event_ready_early bench_event_ready_late

tb_event_copy = $(TB_EVENT_DIR)/event_case_$(1)/$(notdir $(call tb_case_file,$(1)))

define tb_event_case_run
	$(TB_EVENT_DIR)/event_case_$(1)/obj/Vpts_tb +test=$(2) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_EVENT_DIR)/event_case_$(1)/$(2).log 2>&1
	grep -q '^BENCH FAIL' $(TB_EVENT_DIR)/event_case_$(1)/$(2).log
	grep -m 1 '^BENCH ERROR .*$(3)' $(TB_EVENT_DIR)/event_case_$(1)/$(2).log
endef

tb-selftest-event: $(TB_EVENT_DESIGN) $(TB_ECO_DESIGN) $(TB_EVENT_DIR)/event_case_unpatched/obj/Vpts_tb \
                   $(foreach case,$(TB_EVENT_CASES),$(TB_EVENT_DIR)/event_case_$(case)/obj/Vpts_tb)
	$(call tb_event_case_run,unpatched,event_ready,rxt_event_ready rose at clk_rx edge [0-9]* after rst_core_n rose. before the event FIFO opens at clk_core edge 266)
	$(call tb_event_case_run,unpatched,reset_min,event taken [0-9]* core cycles after the release. before the table clear ended at 264)
	$(call tb_event_case_run,bench_event_ready_early,event_ready,rxt_event_ready rose at clk_rx edge 3 after clk_core edge 266 of the rst_core_n release. the window is 4 to 5)
	$(call tb_event_case_run,bench_event_ready_late,event_ready,rxt_event_ready still low at clk_rx edge 5 after clk_core edge 266 of the rst_core_n release. the window is 4 to 5)

$(TB_EVENT_DIR)/event_case_unpatched/obj/Vpts_tb: $(TB_ECO_RTL) $(TB_EVENT_SOURCES) $(TB_EVENT_BINDS) $(TB_MODELS)
	mkdir -p $(TB_EVENT_DIR)/event_case_unpatched
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_EVENT_DIR)/event_case_unpatched/obj \
	  $(TB_MODELS) $(TB_ECO_RTL) $(TB_EVENT_SOURCES) $(TB_EVENT_BINDS) \
	  > $(TB_EVENT_DIR)/event_case_unpatched/build.log 2>&1 || (tail -40 $(TB_EVENT_DIR)/event_case_unpatched/build.log; false)

$(TB_EVENT_DIR)/event_case_%/obj/Vpts_tb: tests/cases/%.patch $(TB_EVENT_RTL) $(TB_EVENT_SOURCES) $(TB_EVENT_BINDS) $(TB_MODELS)
	mkdir -p $(TB_EVENT_DIR)/event_case_$*
	patch -s -o - $(TB_EVENT_SRC)/$(call tb_case_file,$*) $< > $(call tb_event_copy,$*)
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_EVENT_DIR)/event_case_$*/obj \
	  $(TB_MODELS) $(patsubst $(TB_EVENT_SRC)/$(call tb_case_file,$*),$(call tb_event_copy,$*),$(TB_EVENT_RTL)) $(TB_EVENT_SOURCES) $(TB_EVENT_BINDS) \
	  > $(TB_EVENT_DIR)/event_case_$*/build.log 2>&1 || (tail -40 $(TB_EVENT_DIR)/event_case_$*/build.log; false)

.PRECIOUS: $(TB_EVENT_DIR)/event_case_%/obj/Vpts_tb

# The 1.5 bench against bad designs: the 1.4 copy's RTL, whose framer keeps
# one-word packets over a tx reset and whose replay can start behind an ack
# share left from the one before, and the 1.5 copy with a case of
# tests/cases on top. Commas in the expected lines are written as dots.
# make eco-source event-source flush-source && make -f tb/bench.mk tb-selftest-flush
TB_FLUSH_DESIGN  ?= build/pts_flush_replay/src/design.json
TB_FLUSH_DIR     ?= build/pts_flush_replay/tb_selftest
TB_FLUSH_SRC     := $(patsubst %/,%,$(dir $(TB_FLUSH_DESIGN)))
TB_FLUSH_RTL      = $(call tb_design,$(TB_FLUSH_DESIGN),design["files"])
TB_FLUSH_SOURCES  = $(call tb_design,$(TB_FLUSH_DESIGN),design["bench"]["files"])
TB_FLUSH_BINDS   := $(TB_FLUSH_SRC)/tb/pts_clear_check.sv
TB_FLUSH_CASES   := bench_flush_keeps_short bench_replay_visit_stale bench_cack_zero_bits

tb_flush_copy = $(TB_FLUSH_DIR)/flush_case_$(1)/$(notdir $(call tb_case_file,$(1)))

define tb_flush_case_run
	$(TB_FLUSH_DIR)/flush_case_$(1)/obj/Vpts_tb +test=$(2) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_FLUSH_DIR)/flush_case_$(1)/$(2).log 2>&1
	grep -q '^BENCH FAIL' $(TB_FLUSH_DIR)/flush_case_$(1)/$(2).log
	grep -m 1 '^BENCH ERROR .*$(3)' $(TB_FLUSH_DIR)/flush_case_$(1)/$(2).log
endef

tb-selftest-flush: $(TB_FLUSH_DESIGN) $(TB_EVENT_DESIGN) $(TB_FLUSH_DIR)/flush_case_unpatched/obj/Vpts_tb \
                   $(foreach case,$(TB_FLUSH_CASES),$(TB_FLUSH_DIR)/flush_case_$(case)/obj/Vpts_tb)
	$(call tb_flush_case_run,unpatched,tx_flush,read of CALENDAR_LO answered after rst_tx_n rose. and the read of ID taken during the reset answered too)
	$(call tb_flush_case_run,unpatched,tx_flush,configuration read of 0000 (tag [0-9a-f]*) taken during rst_tx_n was answered. but the response to the read of 0020)
	$(call tb_flush_case_run,unpatched,tx_flush,display packet granted ahead of the response to the read of CALENDAR_LO was sent after rst_tx_n rose)
	$(call tb_flush_case_run,unpatched,tx_flush,coalesced ack sent after rst_tx_n rose ahead of the response that waited over the reset)
	$(call tb_flush_case_run,unpatched,replay_share,first replayed flit reached the PHY [0-9]* core cycles after the timeout. the bound is 69)
	$(call tb_flush_case_run,unpatched,replay_share,[0-9]* ack-requester words went between the timeout and the first replayed flit. ACK_QUANTUM is 2 and one decision may be under way)
	$(call tb_flush_case_run,unpatched,replay_share,ack_first taken in replay mode on a deficit_replay_ack not loaded since the replay began)
	$(call tb_flush_case_run,unpatched,replay_share,[0-9]* ack decisions in replay mode ahead of the first replayed flit. ACK_QUANTUM is 2)
	$(call tb_flush_case_run,bench_flush_keeps_short,tx_flush,display packet granted ahead of the response to the read of CALENDAR_LO was sent after rst_tx_n rose)
	$(call tb_flush_case_run,bench_flush_keeps_short,tx_flush,coalesced ack sent after rst_tx_n rose ahead of the response that waited over the reset)
	$(call tb_flush_case_run,bench_replay_visit_stale,replay_share,ack_first taken in replay mode on a deficit_replay_ack not loaded since the replay began)
	$(call tb_flush_case_run,bench_replay_visit_stale,replay_share,first replayed flit reached the PHY [0-9]* core cycles after the timeout. the bound is 69)
	$(call tb_flush_case_run,bench_cack_zero_bits,owed,coalesced ack word [0-9a-f]*01[0-9a-f]\{6\} has bits set outside hop 7:0. count 23:8 and seq 47:32)

$(TB_FLUSH_DIR)/flush_case_unpatched/obj/Vpts_tb: $(TB_EVENT_RTL) $(TB_FLUSH_SOURCES) $(TB_FLUSH_BINDS) $(TB_MODELS)
	mkdir -p $(TB_FLUSH_DIR)/flush_case_unpatched
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_FLUSH_DIR)/flush_case_unpatched/obj \
	  $(TB_MODELS) $(TB_EVENT_RTL) $(TB_FLUSH_SOURCES) $(TB_FLUSH_BINDS) \
	  > $(TB_FLUSH_DIR)/flush_case_unpatched/build.log 2>&1 || (tail -40 $(TB_FLUSH_DIR)/flush_case_unpatched/build.log; false)

$(TB_FLUSH_DIR)/flush_case_%/obj/Vpts_tb: tests/cases/%.patch $(TB_FLUSH_RTL) $(TB_FLUSH_SOURCES) $(TB_FLUSH_BINDS) $(TB_MODELS)
	mkdir -p $(TB_FLUSH_DIR)/flush_case_$*
	patch -s -o - $(TB_FLUSH_SRC)/$(call tb_case_file,$*) $< > $(call tb_flush_copy,$*)
	taskset -c 0-$$(($(TB_THREADS) - 1)) $(TB_VERILATOR) -Mdir $(TB_FLUSH_DIR)/flush_case_$*/obj \
	  $(TB_MODELS) $(patsubst $(TB_FLUSH_SRC)/$(call tb_case_file,$*),$(call tb_flush_copy,$*),$(TB_FLUSH_RTL)) $(TB_FLUSH_SOURCES) $(TB_FLUSH_BINDS) \
	  > $(TB_FLUSH_DIR)/flush_case_$*/build.log 2>&1 || (tail -40 $(TB_FLUSH_DIR)/flush_case_$*/build.log; false)

.PRECIOUS: $(TB_FLUSH_DIR)/flush_case_%/obj/Vpts_tb

tb-clean:
	rm -rf $(TB_DIR)/obj $(TB_DIR)/bank3 $(TB_DIR)/bank4 $(TB_DIR)/bank5 $(TB_DIR)/case_* $(TB_ECO_DIR)/eco_case_* $(TB_EVENT_DIR)/event_case_* \
	  $(TB_FLUSH_DIR)/flush_case_*
