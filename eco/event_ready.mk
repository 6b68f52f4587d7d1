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

# The stage: pin moves on the 1.3 database, then the changed nets routed in
# a scratch design where every other net is held as special wiring, so the
# router can move nothing else, and their wires copied back
EVENT_START ?= $(SPARES_ODB)
EVENT_CONNECTIONS := eco/event_ready/connections.txt
EVENT_ODB := $(EVENT_OUT)/13_event.odb
EVENT_GDS := $(EVENT_OUT)/13_event.gds
EVENT_THREADS ?= 4
# The fix may use M1 to M4 and the vias between them. M5 and up, with V4
# and up, keep the 1.3 masks.
EVENT_BOTTOM_LAYER ?= M2
EVENT_TOP_LAYER ?= M4
# Rounds of route and check; each marker on a changed net becomes a routing
# blockage for the next
EVENT_ROUNDS := 1 2 3 4

event_run = /usr/bin/time -f '$(1): %e s elapsed, %M KB peak' -o $(EVENT_LOG_DIR)/$(1).time \
  $(2) > $(EVENT_LOG_DIR)/$(1).log 2>&1 || { tail -30 $(EVENT_LOG_DIR)/$(1).log; exit 1; }; \
  cat $(EVENT_LOG_DIR)/$(1).time

event_inputs := flow/common.tcl flow/event_patch.tcl flow/event_hold.py flow/event_route.tcl flow/event_splice.py \
  flow/event_check.tcl flow/event_final.tcl flow/image_spares.tcl flow/mark_spares.py flow/mark_event.py $(EVENT_CONNECTIONS)
event_settings := EVENT_THREADS EVENT_BOTTOM_LAYER EVENT_TOP_LAYER EVENT_ROUNDS FILL_CELLS

.PHONY: event
$(EVENT_STAMPS)/event.hash: FORCE
	@mkdir -p $(EVENT_STAMPS) $(EVENT_LOG_DIR) $(EVENT_OUT)/reports
	@test -s $(EVENT_START) || { echo "no start database $(EVENT_START)"; exit 1; }
	@{ sha256sum $(EVENT_START) $(event_inputs); \
	   echo '$(foreach name,$(event_settings),$(name)=$($(name)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

event: $(EVENT_ODB)
$(EVENT_ODB): $(EVENT_STAMPS)/event.hash
	$(call event_run,event_patch,env OUT_DIR=$(EVENT_OUT) EVENT_START_ODB=$(EVENT_START) \
	  EVENT_CONNECTIONS=$(EVENT_CONNECTIONS) EVENT_TOP_LAYER=$(EVENT_TOP_LAYER) THREADS=$(EVENT_THREADS) openroad -no_init -no_splash -exit flow/event_patch.tcl)
	rm -f $(EVENT_OUT)/blockages.txt $(EVENT_OUT)/check_*.txt; touch $(EVENT_OUT)/blockages.txt
	for round in $(EVENT_ROUNDS); do \
	  python3 flow/event_hold.py --def $(EVENT_OUT)/13_patch.def --lef $(TECH_LEF) --changed $(EVENT_OUT)/changed_nets.txt \
	    --blockages $(EVENT_OUT)/blockages.txt --out $(EVENT_OUT)/13_hold.def || exit 1; \
	  $(call event_run,event_route_$$round,env OUT_DIR=$(EVENT_OUT) THREADS=$(EVENT_THREADS) \
	    EVENT_BOTTOM_LAYER=$(EVENT_BOTTOM_LAYER) EVENT_TOP_LAYER=$(EVENT_TOP_LAYER) \
	    openroad -no_init -no_splash -exit flow/event_route.tcl); \
	  $(call event_run,event_splice_$$round,openroad -python -no_init -no_splash -exit flow/event_splice.py \
	    --patch $(EVENT_OUT)/13_patch.odb --routed-def $(EVENT_OUT)/13_route.def \
	    --changed $(EVENT_OUT)/changed_nets.txt --out $(EVENT_OUT)/13_splice.odb); \
	  $(call event_run,event_check_$$round,env OUT_DIR=$(EVENT_OUT) EVENT_ROUND=$$round THREADS=$(EVENT_THREADS) \
	    openroad -no_init -no_splash -exit flow/event_check.tcl); \
	  grep EVENT_CHECK $(EVENT_LOG_DIR)/event_check_$$round.log; \
	  test "$$(cat $(EVENT_OUT)/check_$$round.txt)" = 0 && break; \
	  test $$round = $(lastword $(EVENT_ROUNDS)) && { echo "markers left after round $$round"; exit 1; }; \
	done
	$(call event_run,event_final,env OUT_DIR=$(EVENT_OUT) EVENT_SPARE_LIST=$(SPARES_LIST) THREADS=$(EVENT_THREADS) \
	  openroad -no_init -no_splash -exit flow/event_final.tcl)
	$(call event_run,event_image,env IMAGE_ODB=$@ IMAGE_PNG=$(EVENT_OUT)/reports/13_event_plain.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_spares.tcl)
	python3 flow/mark_event.py --png $(EVENT_OUT)/reports/13_event_plain.png --out $(EVENT_OUT)/reports/13_event.png \
	  --list $(EVENT_OUT)/spares.txt --routed-def $(EVENT_OUT)/13_route.def --changed $(EVENT_OUT)/changed_nets.txt \
	  --area $$(cat $(EVENT_OUT)/reports/13_event_plain.png.area)
	cp $(SPARES_OUT)/scan_chains.txt $(EVENT_OUT)/scan_chains.txt
	rm -f $(EVENT_OUT)/13_patch.def $(EVENT_OUT)/13_hold.def $(EVENT_OUT)/13_splice.odb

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
