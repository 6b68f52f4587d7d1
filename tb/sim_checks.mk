# Scan shift and four-state simulations in Icarus (include from the top Makefile or use make -f tb/sim_checks.mk)

FLOW_HOME   ?= /opt/orfs/flow
SIM_DIR     ?= build/sim
NETLIST     ?= build/pts/views/pts.v
SCAN_CHAINS ?= build/pts/scan_chains.txt
SIM_KIT     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_TIMEOUT ?= 900

SIM_DESIGN  ?= design.json
SIM_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_MODELS    := $(wildcard models/*.v)
SIM_LIBRARIES := $(foreach file,$(wildcard $(SIM_KIT)/asap7sc7p5t_*.v) $(SIM_KIT)/empty.v,-l $(file))
SIM_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Compile and run one simulation: $(1) folder, $(2) top, $(3) sources.
# The verdict is read from the log by the caller.
define sim_run
	@test -f $(SIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "no kit cell models in $(SIM_KIT)"; exit 1; }
	@mkdir -p $(1)
	iverilog -g2012 -gno-assertions -s $(2) -o $(1)/$(2).vvp $(3) $(SIM_LIBRARIES) > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
	/usr/bin/time -f '$(2): %e s elapsed, %M KB peak' -o $(1)/run.time timeout $(SIM_TIMEOUT) vvp -n $(1)/$(2).vvp > $(1)/run.log 2>&1 || true
	@grep -E '^(SCAN|FOUR-STATE) ' $(1)/run.log | head -25; cat $(1)/run.time
endef

# Scan shift on the netlist, every chain checked against the stitch list
SCAN_SHIFT_DIR := $(SIM_DIR)/scan_shift

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest

scan-shift: $(NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --kit $(SIM_KIT) --out $(SCAN_SHIFT_DIR)
	$(call sim_run,$(SCAN_SHIFT_DIR),scan_shift_tb,-I $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_DIR)/flop_delays.v $(SCAN_SHIFT_DIR)/pts_sim.v $(SIM_MODELS) tb/scan_shift_tb.sv)
	@tail -2 $(SCAN_SHIFT_DIR)/run.log | grep -q '^SCAN SHIFT PASS' || { echo "scan-shift: no SCAN SHIFT PASS in $(SCAN_SHIFT_DIR)/run.log"; exit 1; }

# Three bad netlists, each of which must fail with its own line: two flops
# of one chain swapped, the chain cut, and one clock gate with SE tied low.
# The three runs share the machine, one process each.
SCAN_CASE_DIR   := $(SIM_DIR)/scan_cases
SCAN_CASE_CHAIN ?= 5
SCAN_CASE_SWAP  ?= 100 300
SCAN_CASE_CUT   ?= 200
SCAN_CASE_GATE  ?= u_config.u_gate_calendar_lo.u_icg
SCAN_CASE_FAULT := python3 tests/cases/scan_chain_fault.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --chain $(SCAN_CASE_CHAIN)

scan-shift-selftest: $(NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)
	$(SCAN_CASE_FAULT) --swap $(SCAN_CASE_SWAP) --positions $(SCAN_CASE_DIR)/swap_positions.txt --out $(SCAN_CASE_DIR)/pts_swap.v
	$(SCAN_CASE_FAULT) --cut $(SCAN_CASE_CUT) --out $(SCAN_CASE_DIR)/pts_cut.v
	$(SCAN_CASE_FAULT) --gate $(SCAN_CASE_GATE) --out $(SCAN_CASE_DIR)/pts_gate.v
	for case in swap cut gate; do \
	  $(SIM_MAKE) scan-shift NETLIST=$(SCAN_CASE_DIR)/pts_$$case.v SCAN_SHIFT_DIR=$(SCAN_CASE_DIR)/$$case \
	    > $(SCAN_CASE_DIR)/$$case.log 2>&1 & \
	done; wait
	read first second < $(SCAN_CASE_DIR)/swap_positions.txt && \
	  grep -m 1 "^SCAN FAIL chain $(SCAN_CASE_CHAIN) position $$first " $(SCAN_CASE_DIR)/swap/run.log && \
	  grep -m 1 "^SCAN FAIL chain $(SCAN_CASE_CHAIN) position $$second " $(SCAN_CASE_DIR)/swap/run.log && \
	  ! grep '^SCAN FAIL' $(SCAN_CASE_DIR)/swap/run.log | grep -v -e " position $$first " -e " position $$second "
	grep -m 1 '^SCAN FAIL scan_out\[$(SCAN_CASE_CHAIN)\] ' $(SCAN_CASE_DIR)/cut/run.log
	grep -m 1 '^SCAN FAIL clock gate $(SCAN_CASE_GATE) has SE = 0 ' $(SCAN_CASE_DIR)/gate/run.log

# Four-state run after reset, on the RTL or with FOUR_STATE_NETLIST=1 on
# $(NETLIST). FOUR_STATE_CASE names a patch on one RTL file.
FOUR_STATE_NETLIST ?=
FOUR_STATE_CASE    ?=
FOUR_STATE_DIR     ?= $(SIM_DIR)/four_state$(if $(FOUR_STATE_NETLIST),_netlist)

four_state_patched = $(shell sed -n 's|^+++ b/||p' $(FOUR_STATE_CASE))
four_state_source = $(filter %/$(notdir $(four_state_patched)),$(SIM_RTL))
four_state_rtl = $(if $(FOUR_STATE_CASE),\
  $(filter-out $(four_state_source),$(SIM_RTL)) $(FOUR_STATE_DIR)/$(notdir $(four_state_patched)),$(SIM_RTL))

four-state: $(if $(FOUR_STATE_NETLIST),$(NETLIST))
ifneq ($(FOUR_STATE_NETLIST),)
	python3 scripts/scan_shift_sim.py --netlist $(NETLIST) --kit $(SIM_KIT) --out $(FOUR_STATE_DIR) --netlist-only
	$(call sim_run,$(FOUR_STATE_DIR),four_state_tb,$(FOUR_STATE_DIR)/flop_delays.v $(FOUR_STATE_DIR)/pts_sim.v $(SIM_MODELS) tb/four_state_tb.sv)
else
	@mkdir -p $(FOUR_STATE_DIR)
	$(if $(FOUR_STATE_CASE),patch -s -o - $(four_state_source) $(FOUR_STATE_CASE) > $(FOUR_STATE_DIR)/$(notdir $(four_state_patched)))
	$(call sim_run,$(FOUR_STATE_DIR),four_state_tb,$(SIM_MODELS) $(four_state_rtl) tb/four_state_tb.sv)
endif
	@tail -2 $(FOUR_STATE_DIR)/run.log | grep -qx 'FOUR-STATE PASS' || { echo "four-state: no FOUR-STATE PASS in $(FOUR_STATE_DIR)/run.log"; exit 1; }

FOUR_STATE_CASE_DIR := $(SIM_DIR)/four_state_case

four-state-selftest:
	rm -rf $(FOUR_STATE_CASE_DIR)
	! $(SIM_MAKE) four-state FOUR_STATE_NETLIST= FOUR_STATE_CASE=tests/cases/tx_stage_valid_reset.patch FOUR_STATE_DIR=$(FOUR_STATE_CASE_DIR)
	grep -m 1 '^FOUR-STATE FAIL phy_tx_valid is x ' $(FOUR_STATE_CASE_DIR)/run.log
