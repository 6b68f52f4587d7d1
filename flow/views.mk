# Hand-off views of the final database
FINAL_ODB ?= $(OUT_DIR)/11_eco.odb
FINAL_GDS ?= $(OUT_DIR)/11_eco.gds
VIEWS_DIR ?= $(OUT_DIR)/views
STREAM_DIR ?= $(OUT_DIR)/stream

# A SPEF path, or "placement" to try the timing views on an unrouted database
VIEWS_PARASITICS ?= $(VIEWS_DIR)/pts.spef

LIBS_TT = $(call lib_set,TT) $(MACRO_LIBS)
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LIBS_TT CELL_GDS

VIEW_FILES := pts.gds pts.lef pts_ss.lib pts_tt.lib pts_ff.lib pts.v pts_pg.v pts.spef pts_func.sdc pts_shift.sdc
view_spef := $(filter-out placement,$(VIEWS_PARASITICS))
view_session = env FINAL_ODB=$(FINAL_ODB) VIEW_PARASITICS=$(VIEWS_PARASITICS) VIEW=$(1) VIEW_OUTPUTS='$(2)' \
  $(3) $(OPENROAD) flow/views.tcl

.PHONY: views gds gds-selftest
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
gds: $(FINAL_GDS) $(VIEWS_DIR)/pts.gds

# GDS
# The DEF has a folder of its own, where KLayout finds no other LEF.
$(STREAM_DIR)/pts.def: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run,views_def,$(call view_session,def,$@))

$(FINAL_GDS): $(STREAM_DIR)/pts.def flow/gds.py
	$(call run,views_gds,python3 flow/gds.py --def $< --gds $@ --technology $(STREAM_DIR)/pts.lyt)

$(VIEWS_DIR)/pts.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	ln -sfr $< $@

# Abstract and netlists
$(VIEWS_DIR)/pts.lef: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run,views_lef,$(call view_session,lef,$@))

$(VIEWS_DIR)/pts.v $(VIEWS_DIR)/pts_pg.v &: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run,views_netlist,$(call view_session,netlist,$(VIEWS_DIR)/pts.v $(VIEWS_DIR)/pts_pg.v))

# Parasitics and timing
# The SPEF's *DATE is the commit date of HEAD in place of the time of writing,
# and the text "no commit" outside a git checkout.
VIEWS_DATE ?= $(or $(shell LC_ALL=C git log -1 --format=%cd --date=format:'%H:%M:%S %A %B %d, %Y' 2>/dev/null),no commit)

$(VIEWS_DIR)/pts.spef: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run,views_spef,$(call view_session,spef,$@,VIEW_DATE='$(VIEWS_DATE)'))

$(VIEWS_DIR)/pts_%.sdc: sdc/pts_%.sdc $(FINAL_ODB) $(view_spef) flow/views.tcl flow/common.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run,views_sdc_$*,$(call view_session,sdc,$@,VIEW_MODE=$*))

$(VIEWS_DIR)/pts_%.lib: sdc/pts_func.sdc $(FINAL_ODB) $(view_spef) flow/views.tcl flow/common.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run,views_lib_$*,$(call view_session,lib,$@,VIEW_CORNER=$*))

# The stream check must reject a KLayout log in which the LEFs were not found,
# and the date clearing a GDS that is cut off inside its library header
gds-selftest:
	@mkdir -p $(LOG_DIR)
	! python3 flow/gds.py --check-log tests/cases/gds_lost_vias.log > $(LOG_DIR)/gds_selftest.log 2>&1
	grep 'did not find every LEF' $(LOG_DIR)/gds_selftest.log
	printf '\000\006\000\002\002\130\000\034\001\002' > $(LOG_DIR)/gds_selftest_cut.gds
	! python3 flow/gds.py --clear-timestamps $(LOG_DIR)/gds_selftest_cut.gds > $(LOG_DIR)/gds_selftest_dates.log 2>&1
	grep 'has a record of 28 bytes at byte 6' $(LOG_DIR)/gds_selftest_dates.log
