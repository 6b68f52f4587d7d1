# Metal-only fix on spares: pin moves on the database before it, then the
# changed nets routed in a scratch design where every other net is held as
# special wiring, so the router can move nothing else, and their wires
# copied back. Each fix sets these for its database target:
#   METAL_OUT, METAL_START, METAL_CONNECTIONS, METAL_STEP (file prefix),
#   METAL_STAGE (database name), METAL_RELEASE, METAL_SPARE_LIST,
#   METAL_PATH_NETS (nets whose paths the stage reports)
# The fix may use M1 to M4 and the vias between them; V4 and up keep the
# masks of the database before it.
METAL_THREADS ?= 4
METAL_BOTTOM_LAYER ?= M2
METAL_TOP_LAYER ?= M4

# Rounds of route and check; each marker on a changed net becomes a routing
# blockage for the next
METAL_ROUNDS := 1 2 3 4

metal_inputs := flow/common.tcl flow/metal_patch.tcl flow/metal_hold.py flow/metal_route.tcl flow/metal_splice.py \
  flow/metal_check.tcl flow/metal_final.tcl flow/image_spares.tcl flow/mark_spares.py flow/mark_metal.py
metal_settings := METAL_THREADS METAL_BOTTOM_LAYER METAL_TOP_LAYER METAL_ROUNDS FILL_CELLS

metal_run = /usr/bin/time -f "$(1): %e s elapsed, %M KB peak" -o $(METAL_OUT)/logs/$(1).time \
  $(2) > $(METAL_OUT)/logs/$(1).log 2>&1 || { tail -30 $(METAL_OUT)/logs/$(1).log; exit 1; }; \
  cat $(METAL_OUT)/logs/$(1).time

# Stage stamp from the content of the start database, the scripts, the
# connections and the settings
define metal_hash
	@mkdir -p $(dir $@) $(METAL_OUT)/logs $(METAL_OUT)/reports
	@test -s $(METAL_START) || { echo "no start database $(METAL_START)"; exit 1; }
	@{ sha256sum $(METAL_START) $(metal_inputs) $(METAL_CONNECTIONS); \
	   echo '$(foreach name,$(metal_settings) METAL_STEP METAL_STAGE METAL_RELEASE METAL_PATH_NETS,$(name)=$($(name)))'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

metal_env = OUT_DIR=$(METAL_OUT) THREADS=$(METAL_THREADS) METAL_STEP=$(METAL_STEP)

define metal_stage
	$(call metal_run,$(METAL_STEP)_patch,env $(metal_env) METAL_START_ODB=$(METAL_START) METAL_RELEASE=$(METAL_RELEASE) \
	  METAL_CONNECTIONS=$(METAL_CONNECTIONS) METAL_TOP_LAYER=$(METAL_TOP_LAYER) openroad -no_init -no_splash -exit flow/metal_patch.tcl)
	rm -f $(METAL_OUT)/blockages.txt $(METAL_OUT)/check_*.txt; touch $(METAL_OUT)/blockages.txt
	for round in $(METAL_ROUNDS); do \
	  python3 flow/metal_hold.py --def $(METAL_OUT)/$(METAL_STEP)_patch.def --lef $(TECH_LEF) --changed $(METAL_OUT)/changed_nets.txt \
	    --blockages $(METAL_OUT)/blockages.txt --out $(METAL_OUT)/$(METAL_STEP)_hold.def || exit 1; \
	  $(call metal_run,$(METAL_STEP)_route_$$round,env $(metal_env) \
	    METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	    openroad -no_init -no_splash -exit flow/metal_route.tcl); \
	  $(call metal_run,$(METAL_STEP)_splice_$$round,openroad -python -no_init -no_splash -exit flow/metal_splice.py \
	    --patch $(METAL_OUT)/$(METAL_STEP)_patch.odb --routed-def $(METAL_OUT)/$(METAL_STEP)_route.def \
	    --changed $(METAL_OUT)/changed_nets.txt --out $(METAL_OUT)/$(METAL_STEP)_splice.odb); \
	  $(call metal_run,$(METAL_STEP)_check_$$round,env $(metal_env) METAL_ROUND=$$round \
	    openroad -no_init -no_splash -exit flow/metal_check.tcl); \
	  grep METAL_CHECK $(METAL_OUT)/logs/$(METAL_STEP)_check_$$round.log; \
	  test "$$(cat $(METAL_OUT)/check_$$round.txt)" = 0 && break; \
	  test $$round = $(lastword $(METAL_ROUNDS)) && { echo "markers left after round $$round"; exit 1; }; \
	done
	$(call metal_run,$(METAL_STEP)_final,env $(metal_env) METAL_STAGE=$(METAL_STAGE) METAL_RELEASE=$(METAL_RELEASE) \
	  METAL_SPARE_LIST=$(METAL_SPARE_LIST) METAL_PATH_NETS="$(METAL_PATH_NETS)" \
	  openroad -no_init -no_splash -exit flow/metal_final.tcl)
	$(call metal_run,$(METAL_STEP)_image,env IMAGE_ODB=$@ IMAGE_PNG=$(METAL_OUT)/reports/$(METAL_STAGE)_plain.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_spares.tcl)
	python3 flow/mark_metal.py --png $(METAL_OUT)/reports/$(METAL_STAGE)_plain.png --out $(METAL_OUT)/reports/$(METAL_STAGE).png \
	  --list $(METAL_OUT)/spares.txt --release $(METAL_RELEASE) --routed-def $(METAL_OUT)/$(METAL_STEP)_route.def \
	  --changed $(METAL_OUT)/changed_nets.txt --area $$(cat $(METAL_OUT)/reports/$(METAL_STAGE)_plain.png.area)
	cp $(METAL_SCAN_CHAINS) $(METAL_OUT)/scan_chains.txt
	rm -f $(METAL_OUT)/$(METAL_STEP)_patch.def $(METAL_OUT)/$(METAL_STEP)_hold.def $(METAL_OUT)/$(METAL_STEP)_splice.odb
endef
