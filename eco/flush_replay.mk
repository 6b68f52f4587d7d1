# Release 1.5: a tx reset drops one-word packets in the framer, and every
# replay starts from ACK_QUANTUM as it stands; a metal-only ECO on the spares
# of the release 1.4 database
FLUSH_OUT := build/pts_flush_replay
FLUSH_SRC := $(FLUSH_OUT)/src
FLUSH_PATCHES := $(sort $(wildcard eco/flush_replay/*.patch))
FLUSH_LOG_DIR := $(FLUSH_OUT)/logs
FLUSH_STAMPS := $(FLUSH_OUT)/stamps
FLUSH_SIGNOFF_DIR := build/signoff/pts_flush_replay

.PHONY: flush-source flush-synth signoff-function-flush

# The 1.4 copy's patches with the 1.5 ones on top
flush-source: $(FLUSH_SRC)/design.json

$(FLUSH_SRC)/design.json: $(ECO_BASE_FILES) $(ECO_PATCHES) $(EVENT_PATCHES) $(FLUSH_PATCHES) eco/eco.mk eco/event_ready.mk eco/flush_replay.mk
	rm -rf $(FLUSH_SRC)
	mkdir -p $(FLUSH_SRC)
	cp -r rtl tb design.json $(FLUSH_SRC)/
	for file in $(ECO_PATCHES) $(EVENT_PATCHES) $(FLUSH_PATCHES); do patch -s -p1 -d $(FLUSH_SRC) < $$file || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json.new", "w"), indent=2)' $(FLUSH_SRC)
	mv $(FLUSH_SRC)/design.json.new $@

flush_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLUSH_SRC)/design.json"))["files"]))')

# The patched RTL's netlist, for equivalence
flush-synth: $(FLUSH_SRC)/design.json
	$(MAKE) synth OUT_DIR=$(FLUSH_OUT) RTL_FILES="$(flush_rtl)"

signoff-function-flush: flush-source
	signoff run signoff/pts_flush_replay.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out $(SIGNOFF_OUT)/function_flush_replay

# The stage (eco/metal.mk) on the 1.4 database
FLUSH_START ?= $(EVENT_ODB)
FLUSH_CONNECTIONS := eco/flush_replay/connections.txt
FLUSH_ODB := $(FLUSH_OUT)/14_flush.odb
FLUSH_GDS := $(FLUSH_OUT)/14_flush.gds
FLUSH_PATH_NETS := eco_tx_flush eco_replay_turn_hold

.PHONY: flush
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_OUT := $(FLUSH_OUT)
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_START := $(FLUSH_START)
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_CONNECTIONS := $(FLUSH_CONNECTIONS)
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_STEP := 14
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_STAGE := 14_flush
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_RELEASE := 1.5
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_SPARE_LIST := $(EVENT_OUT)/spares.txt
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_PATH_NETS := $(FLUSH_PATH_NETS)
$(FLUSH_STAMPS)/flush.hash $(FLUSH_ODB): METAL_SCAN_CHAINS := $(EVENT_OUT)/scan_chains.txt

$(FLUSH_STAMPS)/flush.hash: FORCE
	$(metal_hash)

flush: $(FLUSH_ODB)
$(FLUSH_ODB): $(FLUSH_STAMPS)/flush.hash
	$(metal_stage)

# Views, sign-off and own checks of the 1.5 database, as for release 1.4.
# The spare check takes the spares of both fixes.
flush_make = $(MAKE) OUT_DIR=$(FLUSH_OUT) FINAL_ODB=$(FLUSH_ODB) FINAL_GDS=$(FLUSH_GDS) SIGNOFF_DIR=$(FLUSH_SIGNOFF_DIR) \
  NETLIST=$(FLUSH_OUT)/views/pts.v SCAN_CHAINS=$(FLUSH_OUT)/scan_chains.txt \
  FLOORPLAN_CHECK_ODB=$(FLUSH_ODB) SIM_DESIGN=$(FLUSH_SRC)/design.json SIM_DIR=$(FLUSH_OUT)/sim \
  SIGNOFF_CONFIG=signoff/pts_flush_replay.toml OWN_CHECKS="$(OWN_CHECKS) flush-check-spares flush-layers flush-layers-selftest" \
  FLOORPLAN_INPUTS="CHECK_SYNTH=$(ECO_OUT)/1_synth.v CHECK_INSTANCES=$(ECO_OUT)/1_synth.instances.txt"

.PHONY: flush-views flush-build flush-signoff flush-signoff-command flush-own flush-handoff flush-check-spares
flush-views: $(FLUSH_ODB)
	$(flush_make) views

flush-build:
	$(MAKE) flush-synth
	$(MAKE) flush
	$(MAKE) flush-views

flush-signoff-command:
	$(flush_make) signoff-command

flush-own:
	$(flush_make) signoff-own

flush-signoff:
	$(MAKE) flush-build
	-$(MAKE) flush-signoff-command
	-$(MAKE) flush-own
	@cat $(FLUSH_LOG_DIR)/signoff_status.txt $(FLUSH_LOG_DIR)/own_status.txt
	@! grep -q -v '^ok' $(FLUSH_LOG_DIR)/own_status.txt
	@grep -q 'SIGNOFF PASS' $(FLUSH_LOG_DIR)/signoff_status.txt

flush-handoff:
	$(flush_make) handoff HANDOFF_DIR=build/handoff/pts_flush_replay/pts HANDOFF_EXTRA_FILES=$(FLUSH_OUT)/spares.txt

flush-check-spares:
	cat $(EVENT_OUT)/spares_used.txt $(FLUSH_OUT)/spares_used.txt > $(FLUSH_OUT)/spares_used_all.txt
	$(MAKE) check-spares SPARES_OUT=$(FLUSH_OUT) SPARES_ODB=$(FLUSH_ODB) SPARES_LIST=$(FLUSH_OUT)/spares.txt \
	  SPARES_USED=$(FLUSH_OUT)/spares_used_all.txt

# Layers of the GDS that differ from release 1.4. V4 and up must not differ.
flush_layer_diff = python3 scripts/gds_layer_diff.py --old $(EVENT_GDS) --new $(FLUSH_GDS) \
  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --held $(1)

.PHONY: flush-layers flush-layers-selftest
flush-layers:
	@mkdir -p $(FLUSH_OUT)/reports
	$(call flush_layer_diff,$(EVENT_HELD_LAYERS)) > $(FLUSH_OUT)/reports/14_layers.txt
	grep -v '^same' $(FLUSH_OUT)/reports/14_layers.txt

# The same comparison with M2 held, which the fix changes, must fail
flush-layers-selftest:
	@mkdir -p $(FLUSH_OUT)/cases
	! $(call flush_layer_diff,M2) > $(FLUSH_OUT)/cases/layers_held_m2.txt
	grep -q '^FAIL  held layers differ: M2$$' $(FLUSH_OUT)/cases/layers_held_m2.txt
