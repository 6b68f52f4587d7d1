# Release 1.1: counter clear, a functional ECO on the routed 1.0 database
ECO_NAME ?= counter_clear
ECO_OUT  := build/pts_$(ECO_NAME)
ECO_SRC  := $(ECO_OUT)/src
ECO_START ?= build/pts/11_eco.odb
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BASE_FILES := design.json $(RTL_FILES) tb/pts_ref.sv tb/pts_tb.sv
ECO_REPAIR := $(ECO_OUT)/repair
ECO_ODB := $(ECO_REPAIR)/11_eco.odb
ECO_GDS := $(ECO_REPAIR)/11_eco.gds
ECO_LOG_DIR := $(ECO_OUT)/logs
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_SIGNOFF_DIR := build/signoff/pts_$(ECO_NAME)
ECO_LEFS := $(CELL_LEFS) $(MACRO_LEFS)

eco_run = /usr/bin/time -f '$(1): %e s elapsed, %M KB peak' -o $(ECO_LOG_DIR)/$(1).time \
  $(2) > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -30 $(ECO_LOG_DIR)/$(1).log; exit 1; }; \
  cat $(ECO_LOG_DIR)/$(1).time

# Patched copies of the RTL, testbench and design.json; the copy's
# design.json names the copied files
.PHONY: eco-source eco-synth eco-patch eco-repair eco-views eco-build eco-signoff eco-signoff-command eco-own eco-handoff
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_BASE_FILES) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json.new", "w"), indent=2)' $(ECO_SRC)
	mv $(ECO_SRC)/design.json.new $@

eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# The patched RTL through the same synthesis script, in a folder of its own
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth OUT_DIR=$(ECO_OUT) RTL_FILES="$(eco_rtl)"

# Stage stamps from content, as for the 1.0 stages
eco_patch_inputs := flow/common.tcl flow/eco_nets.tcl flow/eco_cones.py flow/eco_patch.tcl eco/$(ECO_NAME)/registers.txt
eco_patch_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER FILL_CELLS
eco_repair_inputs := flow/common.tcl flow/eco_extract.tcl flow/eco.tcl flow/image_final.tcl $(SDC_FUNC)

$(ECO_STAMPS)/patch.hash: eco-synth FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOG_DIR) $(ECO_OUT)/reports
	@test -s $(ECO_START) || { echo "no start database $(ECO_START)"; exit 1; }
	@{ sha256sum $(ECO_OUT)/1_synth.v build/pts/1_synth.v $(ECO_START) $(eco_patch_inputs); \
	   echo '$(foreach name,$(eco_patch_settings),$(name)=$($(name)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/repair.hash: $(ECO_STAMPS)/patch.hash $(eco_repair_inputs) FORCE
	@{ cat $<; sha256sum $(eco_repair_inputs); \
	   echo '$(foreach name,$(eco_settings),$(name)=$($(name)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The changed registers' cones into the routed 1.0 database
eco-patch: $(ECO_OUT)/10_patch.odb
$(ECO_OUT)/10_patch.odb: $(ECO_STAMPS)/patch.hash
	$(call eco_run,eco_nets,env ECO_START_ODB=$(ECO_START) ECO_NETS=$(ECO_OUT)/start_nets.txt $(OPENROAD) flow/eco_nets.tcl)
	python3 flow/eco_cones.py --old build/pts/1_synth.v --new $(ECO_OUT)/1_synth.v \
	  --db-nets $(ECO_OUT)/start_nets.txt --lef $(ECO_LEFS) --registers eco/$(ECO_NAME)/registers.txt \
	  --prefix eco_$(ECO_NAME) --plan $(ECO_OUT)/eco_plan.txt --report $(ECO_OUT)/reports/10_plan.txt
	$(call eco_run,eco_patch,env OUT_DIR=$(ECO_OUT) ECO_START_ODB=$(ECO_START) ECO_PLAN=$(ECO_OUT)/eco_plan.txt \
	  $(OPENROAD) flow/eco_patch.tcl)

# Timing repair: the 1.0 ECO stage's scripts, unchanged, on the patched
# database, which they read as 10_final.odb of their own folder
eco-repair: $(ECO_ODB)
$(ECO_ODB): $(ECO_STAMPS)/repair.hash $(ECO_OUT)/10_patch.odb
	@mkdir -p $(ECO_REPAIR)/reports
	ln -sfn ../10_patch.odb $(ECO_REPAIR)/10_final.odb
	$(call eco_run,eco_extract,env OUT_DIR=$(ECO_REPAIR) $(OPENROAD) flow/eco_extract.tcl)
	$(call eco_run,eco_repair,env OUT_DIR=$(ECO_REPAIR) $(OPENROAD) flow/eco.tcl)
	$(call eco_run,eco_image,env OUT_DIR=$(ECO_REPAIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_final.tcl)
	cp build/pts/scan_chains.txt $(ECO_OUT)/scan_chains.txt

# Views, sign-off and own checks of the ECO database. FINAL_ODB lies outside
# every stage rule of the sub-make, so nothing there rebuilds a stage.
eco_make = $(MAKE) OUT_DIR=$(ECO_OUT) FINAL_ODB=$(ECO_ODB) FINAL_GDS=$(ECO_GDS) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
  NETLIST=$(ECO_OUT)/views/pts.v SCAN_CHAINS=$(ECO_OUT)/scan_chains.txt \
  FLOORPLAN_CHECK_ODB=$(ECO_ODB) SIM_DESIGN=$(ECO_SRC)/design.json SIM_DIR=$(ECO_OUT)/sim \
  SIGNOFF_CONFIG=signoff/pts_$(ECO_NAME).toml

eco-views: $(ECO_ODB)
	$(eco_make) views

eco-signoff-command:
	$(eco_make) signoff-command

eco-own:
	$(eco_make) signoff-own

# Build, views, the signoff command and the own checks, as make signoff does
# for 1.0
eco-build:
	$(MAKE) eco-repair
	$(MAKE) eco-views

eco-signoff:
	$(MAKE) eco-build
	-$(MAKE) eco-signoff-command
	-$(MAKE) eco-own
	@cat $(ECO_LOG_DIR)/signoff_status.txt $(ECO_LOG_DIR)/own_status.txt
	@! grep -q -v '^ok' $(ECO_LOG_DIR)/own_status.txt
	@grep -q 'SIGNOFF PASS' $(ECO_LOG_DIR)/signoff_status.txt

eco-handoff:
	$(eco_make) handoff HANDOFF_DIR=build/handoff/pts_$(ECO_NAME)/pts
