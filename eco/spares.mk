# Release 1.3: spare cells, a placement ECO on the release 1.2 database
SPARES_OUT := build/pts_spares
SPARES_START ?= $(ECO_ODB)
SPARES_PLAN := eco/spares/clusters.txt
SPARES_ODB := $(SPARES_OUT)/12_spares.odb
SPARES_GDS := $(SPARES_OUT)/12_spares.gds
SPARES_LIST := $(SPARES_OUT)/spares.txt
SPARES_LOG_DIR := $(SPARES_OUT)/logs
SPARES_STAMPS := $(SPARES_OUT)/stamps
SPARES_SIGNOFF_DIR := build/signoff/pts_spares
SPARES_THREADS ?= 4

spares_run = /usr/bin/time -f '$(1): %e s elapsed, %M KB peak' -o $(SPARES_LOG_DIR)/$(1).time \
  $(2) > $(SPARES_LOG_DIR)/$(1).log 2>&1 || { tail -30 $(SPARES_LOG_DIR)/$(1).log; exit 1; }; \
  cat $(SPARES_LOG_DIR)/$(1).time

.PHONY: spares-plan spares spares-views spares-build spares-signoff spares-signoff-command spares-own \
  spares-handoff check-spares check-spares-selftest

# The plan is committed. This target writes it again from the start
# database, for a new start.
spares-plan:
	@test -s $(SPARES_START) || { echo "no start database $(SPARES_START)"; exit 1; }
	@mkdir -p $(SPARES_OUT)/reports $(SPARES_LOG_DIR)
	$(call spares_run,spares_cells,env SPARES_START_ODB=$(SPARES_START) SPARES_CELLS=$(SPARES_OUT)/cells.txt \
	  $(OPENROAD) flow/spares_cells.tcl)
	python3 flow/spares_plan.py --cells $(SPARES_OUT)/cells.txt --plan $(SPARES_PLAN) \
	  --report $(SPARES_OUT)/reports/12_plan.txt
	cat $(SPARES_OUT)/reports/12_plan.txt

# Stage stamp from content, as for the other stages
spares_inputs := flow/common.tcl flow/spares.tcl flow/image_spares.tcl flow/mark_spares.py $(SPARES_PLAN)
spares_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER FILL_CELLS SPARES_THREADS

$(SPARES_STAMPS)/spares.hash: FORCE
	@mkdir -p $(SPARES_STAMPS) $(SPARES_LOG_DIR) $(SPARES_OUT)/reports
	@test -s $(SPARES_START) || { echo "no start database $(SPARES_START)"; exit 1; }
	@{ sha256sum $(SPARES_START) $(spares_inputs); \
	   echo '$(foreach name,$(spares_settings),$(name)=$($(name)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

spares: $(SPARES_ODB)
$(SPARES_ODB): $(SPARES_STAMPS)/spares.hash
	$(call spares_run,spares,env OUT_DIR=$(SPARES_OUT) SPARES_START_ODB=$(SPARES_START) SPARES_PLAN=$(SPARES_PLAN) \
	  openroad -no_init -no_splash -exit -threads $(SPARES_THREADS) flow/spares.tcl)
	$(call spares_run,spares_image_start,env IMAGE_ODB=$(SPARES_START) IMAGE_PNG=$(SPARES_OUT)/reports/12_start.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_spares.tcl)
	$(call spares_run,spares_image,env IMAGE_ODB=$@ IMAGE_PNG=$(SPARES_OUT)/reports/12_spares_plain.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_spares.tcl)
	python3 flow/mark_spares.py --png $(SPARES_OUT)/reports/12_spares_plain.png --out $(SPARES_OUT)/reports/12_spares.png \
	  --list $(SPARES_LIST) --area $$(cat $(SPARES_OUT)/reports/12_spares_plain.png.area)
	cp $(ECO_OUT)/scan_chains.txt $(SPARES_OUT)/scan_chains.txt

# Views, sign-off and own checks of the spares database, as for release 1.1.
# The floorplan check compares with the 1.1 netlist, which the spares keep.
spares_make = $(MAKE) OUT_DIR=$(SPARES_OUT) FINAL_ODB=$(SPARES_ODB) FINAL_GDS=$(SPARES_GDS) SIGNOFF_DIR=$(SPARES_SIGNOFF_DIR) \
  NETLIST=$(SPARES_OUT)/views/pts.v SCAN_CHAINS=$(SPARES_OUT)/scan_chains.txt \
  FLOORPLAN_CHECK_ODB=$(SPARES_ODB) SIM_DESIGN=$(ECO_SRC)/design.json SIM_DIR=$(SPARES_OUT)/sim \
  SIGNOFF_CONFIG=signoff/pts_spares.toml OWN_CHECKS="$(OWN_CHECKS) check-spares check-spares-selftest" \
  FLOORPLAN_INPUTS="CHECK_SYNTH=$(ECO_OUT)/1_synth.v CHECK_INSTANCES=$(ECO_OUT)/1_synth.instances.txt"

spares-views: $(SPARES_ODB)
	$(spares_make) views

spares-signoff-command:
	$(spares_make) signoff-command

spares-own:
	$(spares_make) signoff-own

spares-build:
	$(MAKE) spares
	$(MAKE) spares-views

spares-signoff:
	$(MAKE) spares-build
	-$(MAKE) spares-signoff-command
	-$(MAKE) spares-own
	@cat $(SPARES_LOG_DIR)/signoff_status.txt $(SPARES_LOG_DIR)/own_status.txt
	@! grep -q -v '^ok' $(SPARES_LOG_DIR)/own_status.txt
	@grep -q 'SIGNOFF PASS' $(SPARES_LOG_DIR)/signoff_status.txt

spares-handoff:
	$(spares_make) handoff HANDOFF_DIR=build/handoff/pts_spares/pts HANDOFF_EXTRA_FILES=$(SPARES_LIST)

# The spare check on the routed database, and each of its bad inputs
SPARES_USED ?=
spares_check = env CHECK_ODB=$(SPARES_ODB) CHECK_PLAN=$(SPARES_PLAN) CHECK_LIST=$(1) CHECK_SCAN_CHAINS=$(2) \
  CHECK_CASE=$(3) CHECK_USED=$(4) openroad -no_init -no_splash -exit scripts/check_spares.tcl
SPARES_CASES := $(SPARES_OUT)/cases
SPARES_CASE_LINES := \
  spares_input_open:'input spare_00_nand2/A is open' \
  spares_input_signal:'input spare_00_nand2/B is driven by .*, not a tie of spare_00' \
  spares_output_used:'output spare_00_inv/Y drives' \
  spares_outside_window:'spare_00_xor2 lies outside the window of spare_00' \
  spares_clock_moved:'clock spare_00_dff/CLK is not on' \
  spares_missing:'spare_00_or2 is planned but not in the database'

check-spares:
	$(call spares_check,$(SPARES_LIST),$(SPARES_OUT)/scan_chains.txt,,$(SPARES_USED))

# Two bad inputs are made from the run's own files: a chain that holds a
# spare flop, and a spare list that places one elsewhere. A fix may list the
# spares that it took in SPARES_USED.
check-spares-selftest:
	@mkdir -p $(SPARES_CASES)
	{ cat $(SPARES_OUT)/scan_chains.txt; echo 'chain 99 domain clk_core length 1 in scan_in[0] out scan_out[0]'; \
	  echo '  spare_00_dff'; } > $(SPARES_CASES)/scan_chains.txt
	! $(call spares_check,$(SPARES_LIST),$(SPARES_CASES)/scan_chains.txt,) > $(SPARES_CASES)/scan.log 2>&1
	grep 'spare_00_dff is in a scan chain' $(SPARES_CASES)/scan.log
	sed -E 's/^(spare_00_dff\t[^\t]+\t)[^\t]+\t[^\t]+/\10.000\t0.000/' $(SPARES_LIST) > $(SPARES_CASES)/list_moved.txt
	! $(call spares_check,$(SPARES_CASES)/list_moved.txt,$(SPARES_OUT)/scan_chains.txt,) > $(SPARES_CASES)/list.log 2>&1
	grep 'spare_00_dff is DFFHQNx2_ASAP7_75t_L at .*, listed as DFFHQNx2_ASAP7_75t_L at 0.000 0.000' $(SPARES_CASES)/list.log
	! $(call spares_check,$(SPARES_LIST),$(SPARES_OUT)/scan_chains.txt,,tests/cases/spares_used_tied.txt) \
	  > $(SPARES_CASES)/used.log 2>&1
	grep 'spare_00_inv is listed as used, but every input is still tied' $(SPARES_CASES)/used.log
	awk -F'\t' 'BEGIN { OFS = "\t" } /^#/ { print; next } { print $$0, ($$1 == "spare_00_inv" ? "used 1.4" : "free") }' \
	  $(SPARES_LIST) > $(SPARES_CASES)/list_marked.txt
	! $(call spares_check,$(SPARES_CASES)/list_marked.txt,$(SPARES_OUT)/scan_chains.txt,) > $(SPARES_CASES)/marked.log 2>&1
	grep 'spare_00_inv is marked used in the spare list but not listed as used' $(SPARES_CASES)/marked.log
	@for entry in $(SPARES_CASE_LINES); do \
	  case=$${entry%%:*}; line=$${entry#*:}; log=$(SPARES_CASES)/$$case.log; \
	  $(call spares_check,$(SPARES_LIST),$(SPARES_OUT)/scan_chains.txt,tests/cases/$$case.tcl) > $$log 2>&1 && \
	    { echo "FAIL  $$case: the check passed its bad input"; exit 1; }; \
	  grep -q "$$line" $$log || { echo "FAIL  $$case: no line '$$line' in $$log"; exit 1; }; \
	  grep '^FAIL  spares' $$log | sed "s/^/$$case: /"; \
	done
