# Hand-off package from the database that the last sign-off run judged
# The targets have no prerequisites, because a rule for any input could rerun
# the flow. The recipe checks every input as it stands instead.
HANDOFF_DIR ?= build/handoff/pts
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
HANDOFF_STATUS ?= $(LOG_DIR)
HANDOFF_THREADS ?= 4
HANDOFF_EXTRA_FILES ?=
handoff_root = $(patsubst %/,%,$(dir $(HANDOFF_DIR)))
HANDOFF_LOG_DIR ?= $(handoff_root)/logs
HANDOFF_CASES ?= $(handoff_root)/cases

handoff_views = $(addprefix $(HANDOFF_VIEWS)/,$(VIEW_FILES))
handoff_schedule_logs = $(HANDOFF_STATUS)/check_clock_SS_schedule.log $(HANDOFF_STATUS)/check_clock_FF_schedule.log
handoff_inputs = $(HANDOFF_ODB) $(handoff_views) $(HANDOFF_REPORT) $(HANDOFF_STATUS)/signoff_status.txt \
  $(HANDOFF_STATUS)/own_status.txt $(handoff_schedule_logs) floorplan/pin_order.txt $(SKEW_SCHEDULE) rtl/pts.sv \
  $(OUT_DIR)/scan_chains.txt $(HANDOFF_EXTRA_FILES)
handoff_files = $(VIEW_FILES) pin_order.txt skew_schedule.txt check_clock_SS_schedule.log check_clock_FF_schedule.log \
  scan_chains.txt $(notdir $(HANDOFF_EXTRA_FILES))
handoff_modes := func shift
handoff_corners := SS TT FF

handoff_timing = env HANDOFF_PACKAGE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_timing.tcl
report_figure = python3 -c 'import json, sys; print("%+.6f" % json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(HANDOFF_REPORT)
check_ports = python3 scripts/check_ports.py

# Checkout files that the run read, against their hashes in its report
judged_sources = python3 -c 'import hashlib, json, os, sys; \
  inputs = json.load(open(sys.argv[1]))["inputs"]; \
  sources = [name for name in inputs if not name.startswith("build/")]; \
  differ = [name for name in sources if not os.path.isfile(name) or hashlib.sha256(open(name, "rb").read()).hexdigest() != inputs[name]]; \
  print(f"sources   {len(sources) - len(differ)} of {len(sources)} checkout files that the run read are unchanged here"); \
  sys.stdout.write("".join(f"            changed since the run: {name}\n" for name in differ))' $(HANDOFF_REPORT)

.PHONY: handoff handoff-selftest
handoff:
	@mkdir -p $(HANDOFF_LOG_DIR)
	@git rev-parse HEAD > $(HANDOFF_LOG_DIR)/commit.txt
	@git status --porcelain > $(HANDOFF_LOG_DIR)/tree.txt
	@status=0; for file in $(handoff_inputs); do \
	  test -s $$file || { echo "FAIL  handoff: $$file is missing or empty"; status=1; }; \
	done; exit $$status

# Verdicts of the last sign-off run
	@verdict=$$(tail -n 1 $(HANDOFF_STATUS)/signoff_status.txt); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) echo "FAIL  handoff: the last sign-off run ended in '$$verdict'"; exit 1;; esac
	@python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; sys.exit(0 if verdict == "PASS" else f"FAIL  handoff: {sys.argv[1]} says {verdict}")' $(HANDOFF_REPORT)
	@status=0; for check in $(OWN_CHECKS); do \
	  grep -Eq "^ok +$$check\$$" $(HANDOFF_STATUS)/own_status.txt || { echo "FAIL  handoff: own check $$check did not pass"; status=1; }; \
	done; \
	if grep -v '^ok ' $(HANDOFF_STATUS)/own_status.txt; then echo "FAIL  handoff: $(HANDOFF_STATUS)/own_status.txt has lines that are not ok"; status=1; fi; \
	exit $$status

# The database and views that the run judged
# The signoff report keeps the hash of each database it read, so a database
# rebuilt after the run is caught even when its views are newer. An ECO's
# report also holds its start database, so the hash is taken by name.
	@judged=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' $(HANDOFF_REPORT) $(HANDOFF_ODB)); \
	  actual=$$(sha256sum $(HANDOFF_ODB) | cut -d' ' -f1); \
	  test "$$judged" = "$$actual" || { echo "FAIL  handoff: $(HANDOFF_ODB) is not the database that $(HANDOFF_REPORT) judged"; exit 1; }
	@status=0; for file in $(handoff_views) $(handoff_schedule_logs); do \
	  if [ $$file -ot $(HANDOFF_ODB) ]; then echo "FAIL  handoff: $$file is older than $(HANDOFF_ODB)"; status=1; fi; \
	done; exit $$status

# The pin order and the schedule come from the checkout, so the schedule must
# give every group the offset that the run's reports checked. The port check
# below holds the pin order to the LEF.
	@while read group instances pin clock offset reason; do \
	  case "$$group" in '#'*|'') continue;; esac; \
	  for log in $(handoff_schedule_logs); do \
	    grep -q "^ok  *schedule  *[SF][SF] $$group: .*($$(printf '%+d' $$offset) at SS" $$log || \
	      { echo "FAIL  handoff: $(SKEW_SCHEDULE) gives $$group $$offset ps, which $$log did not check"; exit 1; }; \
	  done; \
	done < $(SKEW_SCHEDULE)

# Package
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp -L $(handoff_views) $(HANDOFF_DIR)/
	cp floorplan/pin_order.txt $(HANDOFF_DIR)/pin_order.txt
	cp $(SKEW_SCHEDULE) $(HANDOFF_DIR)/skew_schedule.txt
	cp $(handoff_schedule_logs) $(HANDOFF_DIR)/
	cp $(OUT_DIR)/scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt
	$(if $(HANDOFF_EXTRA_FILES),cp $(HANDOFF_EXTRA_FILES) $(HANDOFF_DIR)/)

# Ports of every view against the RTL and the pin order
	$(check_ports) --rtl rtl/pts.sv --pin-order $(HANDOFF_DIR)/pin_order.txt --lef $(HANDOFF_DIR)/pts.lef \
	  $(foreach corner,ss tt ff,--liberty $(HANDOFF_DIR)/pts_$(corner).lib) \
	  --netlist $(HANDOFF_DIR)/pts.v --netlist $(HANDOFF_DIR)/pts_pg.v | tee $(HANDOFF_LOG_DIR)/ports.log

# Package SDC read back on the package netlist and SPEF, one session each
	@for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	  log=$(HANDOFF_LOG_DIR)/timing_$${mode}_$$corner.log; \
	  $(call handoff_timing,$(HANDOFF_DIR),$$mode,$$corner) > $$log 2>&1; status=$$?; \
	  grep -E '^(slack|FAIL)' $$log || echo "FAIL  timing $$mode $$corner: no slack line in $$log"; \
	  test $$status -eq 0 && grep -q '^slack' $$log || exit 1; \
	done; done

# Manifest
	@{ echo "pts hand-off package"; \
	  echo "run       $(HANDOFF_RUN)"; \
	  echo "commit    $$(cat $(HANDOFF_LOG_DIR)/commit.txt)"; \
	  changes=$$(wc -l < $(HANDOFF_LOG_DIR)/tree.txt); \
	  if [ $$changes -eq 0 ]; then echo "tree      clean"; else echo "tree      not clean, $$changes paths differ from the commit:"; sed 's/^/            /' $(HANDOFF_LOG_DIR)/tree.txt; fi; \
	  echo "database  $(HANDOFF_ODB), sha256 $$(sha256sum $(HANDOFF_ODB) | cut -d' ' -f1), the one that $(HANDOFF_REPORT) judged"; \
	  $(judged_sources) || exit 1; \
	  echo "checkout  pin_order.txt and skew_schedule.txt as checked out, the order held to the LEF and every offset to the run's schedule reports"; \
	  echo "signoff   $$(tail -n 1 $(HANDOFF_STATUS)/signoff_status.txt)"; \
	  echo; echo "Own checks ($(HANDOFF_STATUS)/own_status.txt)"; sed 's/^/  /' $(HANDOFF_STATUS)/own_status.txt; \
	  echo; echo "Files"; \
	  for file in $(handoff_files); do \
	    printf '  %-28s %11d  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	  done; \
	  echo; echo "Ports (scripts/check_ports.py)"; sed 's/^/  /' $(HANDOFF_LOG_DIR)/ports.log; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@{ echo; echo "Worst slack in ns: package SDC read back by scripts/handoff_timing.tcl against the signoff command"; \
	  echo "  pts.spef is one extraction with the kit's only RC model, used at every corner"; \
	  printf '  %-6s %-6s %15s %15s %15s %15s\n' mode corner "setup read" "setup signoff" "hold read" "hold signoff"; \
	  for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	    read setup hold < <(sed -n 's/^slack .* setup \(\S*\) ns  hold \(\S*\) ns$$/\1 \2/p' $(HANDOFF_LOG_DIR)/timing_$${mode}_$$corner.log); \
	    signoff_setup=$$($(report_figure) setup_slack_$${mode}_$${corner}_ns) || exit 1; \
	    signoff_hold=$$($(report_figure) hold_slack_$${mode}_$${corner}_ns) || exit 1; \
	    printf '  %-6s %-6s %15s %15s %15s %15s\n' $$mode $$corner $$setup $$signoff_setup $$hold $$signoff_hold; \
	  done; done; \
	  echo; echo "Worst slack in ps through each interface and between clk_core and clk_tx, func mode, read back"; \
	  for corner in $(handoff_corners); do \
	    grep '^port ' $(HANDOFF_LOG_DIR)/timing_func_$$corner.log | sed 's/^port   /  /' || exit 1; \
	  done; \
	} >> $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# Each check must fail on its bad input in tests/cases: a LEF fragment with one
# direction flipped and one port missing, an unreadable pin order, a missing
# netlist, an SDC that sources a file and one that names a missing port
handoff-selftest:
	rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/package
	! $(check_ports) --rtl tests/cases/handoff_ports.sv --pin-order tests/cases/handoff_pin_order.txt \
	  --lef tests/cases/handoff_ports.lef > $(HANDOFF_CASES)/ports_lef.log
	cat $(HANDOFF_CASES)/ports_lef.log
	grep -q '^FAIL  lef .*1 missing (pcie_beat_ready).*phy_tx_valid is input, the RTL has output.*clk_core is USE SIGNAL, expected CLOCK' $(HANDOFF_CASES)/ports_lef.log
	! $(check_ports) --pin-order tests/cases/handoff_pin_order_unreadable.txt \
	  --netlist $(HANDOFF_CASES)/absent.v > $(HANDOFF_CASES)/ports_files.log
	cat $(HANDOFF_CASES)/ports_files.log
	grep -q '^FAIL  pin_order .*cannot read line 3' $(HANDOFF_CASES)/ports_files.log
	grep -q '^FAIL  netlist .*absent.v: missing' $(HANDOFF_CASES)/ports_files.log
	cp tests/cases/handoff_timing.v $(HANDOFF_CASES)/package/pts.v
	cp tests/cases/handoff_timing.spef $(HANDOFF_CASES)/package/pts.spef
	cp tests/cases/handoff_sdc_source.sdc $(HANDOFF_CASES)/package/pts_func.sdc
	! $(call handoff_timing,$(HANDOFF_CASES)/package,func,SS) > $(HANDOFF_CASES)/timing_source.log 2>&1
	grep '^FAIL  timing func SS: .*the SDC sources /opt/signoff/sdc.tcl' $(HANDOFF_CASES)/timing_source.log
	cp tests/cases/sdc_unmatched.sdc $(HANDOFF_CASES)/package/pts_func.sdc
	! $(call handoff_timing,$(HANDOFF_CASES)/package,func,SS) > $(HANDOFF_CASES)/timing_unmatched.log 2>&1
	grep "^FAIL  timing func SS: .*names 1 objects that match nothing.*'disp_pkt_start' not found" $(HANDOFF_CASES)/timing_unmatched.log
