# Release 1.4: the event port waits for the deferred-ack table clear, a
# metal-only ECO on the spares of the release 1.3 database
EVENT_OUT := build/pts_event_ready
EVENT_SRC := $(EVENT_OUT)/src
EVENT_PATCHES := $(sort $(wildcard eco/event_ready/*.patch))
EVENT_LOG_DIR := $(EVENT_OUT)/logs
EVENT_STAMPS := $(EVENT_OUT)/stamps
EVENT_SIGNOFF_DIR := build/signoff/pts_event_ready

.PHONY: event-source event-synth signoff-function-event

# The 1.1 patched copy with the 1.4 patches on top; the copy's design.json
# names the copied files
event-source: $(EVENT_SRC)/design.json

$(EVENT_SRC)/design.json: $(ECO_BASE_FILES) $(ECO_PATCHES) $(EVENT_PATCHES) eco/eco.mk eco/event_ready.mk
	rm -rf $(EVENT_SRC)
	mkdir -p $(EVENT_SRC)
	cp -r rtl tb design.json $(EVENT_SRC)/
	for file in $(ECO_PATCHES) $(EVENT_PATCHES); do patch -s -p1 -d $(EVENT_SRC) < $$file || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json.new", "w"), indent=2)' $(EVENT_SRC)
	mv $(EVENT_SRC)/design.json.new $@

event_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EVENT_SRC)/design.json"))["files"]))')

# The patched RTL through the same synthesis script, in a folder of its own:
# the netlist that equivalence proves the layout against
event-synth: $(EVENT_SRC)/design.json
	$(MAKE) synth OUT_DIR=$(EVENT_OUT) RTL_FILES="$(event_rtl)"

signoff-function-event: event-source
	signoff run signoff/pts_event_ready.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out $(SIGNOFF_OUT)/function_event_ready

# The stage (eco/metal.mk) on the 1.3 database
EVENT_START ?= $(SPARES_ODB)
EVENT_CONNECTIONS := eco/event_ready/connections.txt
EVENT_ODB := $(EVENT_OUT)/13_event.odb
EVENT_GDS := $(EVENT_OUT)/13_event.gds

.PHONY: event
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_OUT := $(EVENT_OUT)
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_START := $(EVENT_START)
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_CONNECTIONS := $(EVENT_CONNECTIONS)
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_STEP := 13
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_STAGE := 13_event
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_RELEASE := 1.4
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_SPARE_LIST := $(SPARES_LIST)
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_PATH_NETS := eco_table_clear_done
$(EVENT_STAMPS)/event.hash $(EVENT_ODB): METAL_SCAN_CHAINS := $(SPARES_OUT)/scan_chains.txt

$(EVENT_STAMPS)/event.hash: FORCE
	$(metal_hash)

event: $(EVENT_ODB)
$(EVENT_ODB): $(EVENT_STAMPS)/event.hash
	$(metal_stage)

# Views, sign-off and own checks of the 1.4 database, as for release 1.3.
# The floorplan check compares with the 1.1 netlist, whose cells the
# database keeps; the spare check takes the spares that the fix used.
event_make = $(MAKE) OUT_DIR=$(EVENT_OUT) FINAL_ODB=$(EVENT_ODB) FINAL_GDS=$(EVENT_GDS) SIGNOFF_DIR=$(EVENT_SIGNOFF_DIR) \
  NETLIST=$(EVENT_OUT)/views/pts.v SCAN_CHAINS=$(EVENT_OUT)/scan_chains.txt \
  FLOORPLAN_CHECK_ODB=$(EVENT_ODB) SIM_DESIGN=$(EVENT_SRC)/design.json SIM_DIR=$(EVENT_OUT)/sim \
  SIGNOFF_CONFIG=signoff/pts_event_ready.toml OWN_CHECKS="$(OWN_CHECKS) event-check-spares event-layers event-layers-selftest" \
  FLOORPLAN_INPUTS="CHECK_SYNTH=$(ECO_OUT)/1_synth.v CHECK_INSTANCES=$(ECO_OUT)/1_synth.instances.txt"

.PHONY: event-views event-build event-signoff event-signoff-command event-own event-handoff event-check-spares
event-views: $(EVENT_ODB)
	$(event_make) views

event-build:
	$(MAKE) event-synth
	$(MAKE) event
	$(MAKE) event-views

event-signoff-command:
	$(event_make) signoff-command

event-own:
	$(event_make) signoff-own

event-signoff:
	$(MAKE) event-build
	-$(MAKE) event-signoff-command
	-$(MAKE) event-own
	@cat $(EVENT_LOG_DIR)/signoff_status.txt $(EVENT_LOG_DIR)/own_status.txt
	@! grep -q -v '^ok' $(EVENT_LOG_DIR)/own_status.txt
	@grep -q 'SIGNOFF PASS' $(EVENT_LOG_DIR)/signoff_status.txt

event-handoff:
	$(event_make) handoff HANDOFF_DIR=build/handoff/pts_event_ready/pts HANDOFF_EXTRA_FILES=$(EVENT_OUT)/spares.txt

# make check-spares on the 1.4 database, with the spares that the fix took
event-check-spares:
	$(MAKE) check-spares SPARES_OUT=$(EVENT_OUT) SPARES_ODB=$(EVENT_ODB) SPARES_LIST=$(EVENT_OUT)/spares.txt \
	  SPARES_USED=$(EVENT_OUT)/spares_used.txt

# Layers of the GDS that differ from release 1.3, for the masks that the fix
# changes. V4 and up must not differ.
EVENT_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
event_layer_diff = python3 scripts/gds_layer_diff.py --old $(SPARES_GDS) --new $(EVENT_GDS) \
  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --held $(1)

.PHONY: event-layers event-layers-selftest
event-layers:
	@mkdir -p $(EVENT_OUT)/reports
	$(call event_layer_diff,$(EVENT_HELD_LAYERS)) > $(EVENT_OUT)/reports/13_layers.txt
	grep -v '^same' $(EVENT_OUT)/reports/13_layers.txt

# The same comparison with M2 held, which the fix changes, must fail
event-layers-selftest:
	@mkdir -p $(EVENT_OUT)/cases
	! $(call event_layer_diff,M2) > $(EVENT_OUT)/cases/layers_held_m2.txt
	grep -q '^FAIL  held layers differ: M2$$' $(EVENT_OUT)/cases/layers_held_m2.txt
