EGQ_BUILD ?= build/egq
OQS_BUILD ?= build/oqs
FLAT_LEVEL ?= oqs

REPORT_PYTHON = openroad -no_init -no_splash -exit -python
REPORT_STA = FLAT_EGQ_DIR=$(EGQ_BUILD) FLAT_OQS_DIR=$(OQS_BUILD) sta -no_init -no_splash -exit

.PHONY: report-trunk report-trunk-egq report-trunk-oqs report-vt-egq report-vt-oqs report-clock report-flat-timing \
  report-clock-depth report-clock-estimate report-clock-estimate-error report-slew-estimate check-views report-selftest

# clock trunk layers on the routed levels
report-trunk-egq:
	$(REPORT_PYTHON) scripts/trunk_layers.py --level egq --db $(EGQ_BUILD)/6_final.odb

report-trunk-oqs:
	$(REPORT_PYTHON) scripts/trunk_layers.py --level oqs --db $(OQS_BUILD)/6_final.odb

# Both levels for the hand-off, each into its own file. A report without its
# PASS line fails too, so that a crash or a cut-off run is never taken as clean.
TRUNK_REPORTS ?= build/reports

report-trunk:
	mkdir -p $(TRUNK_REPORTS)
	status=0; \
	for level in egq oqs; do \
	  if [ $$level = egq ]; then database=$(EGQ_BUILD)/6_final.odb; else database=$(OQS_BUILD)/6_final.odb; fi; \
	  report=$(TRUNK_REPORTS)/trunk_layers_$$level.txt; \
	  $(REPORT_PYTHON) scripts/trunk_layers.py --level $$level --db $$database > $$report 2>&1 || status=1; \
	  grep -q "^PASS trunk layers $$level:" $$report || status=1; \
	  grep -E "^(PASS|FAIL)" $$report || echo "FAIL trunk layers $$level: no verdict in $$report"; \
	done; \
	exit $$status

# threshold-voltage share and utilization
report-vt-egq:
	$(REPORT_PYTHON) scripts/vt_share.py --level egq --db $(EGQ_BUILD)/6_final.odb

report-vt-oqs:
	$(REPORT_PYTHON) scripts/vt_share.py --level oqs --db $(OQS_BUILD)/6_final.odb

# Flat sessions on the final netlists and parasitics. FLAT_LEVEL=egq times the
# partition alone.
report-clock:
	FLAT_LEVEL=$(FLAT_LEVEL) $(REPORT_STA) scripts/clock_report.tcl

# one corner a session, and both run whatever the first one finds
report-flat-timing:
	status=0; \
	FLAT_LEVEL=$(FLAT_LEVEL) FLAT_CORNER=slow $(REPORT_STA) scripts/flat_timing.tcl || status=1; \
	FLAT_LEVEL=$(FLAT_LEVEL) FLAT_CORNER=fast $(REPORT_STA) scripts/flat_timing.tcl || status=1; \
	exit $$status

# Routed slew against the placement estimate on a level's final database,
# with the stage's own signal wire values or those in SLEW_WIRE_RC
# ("-resistance R -capacitance C").
SLEW_LEVEL ?= oqs
SLEW_WIRE_RC ?=
SLEW_OUT = $(abspath build/reports/slew_$(SLEW_LEVEL))

report-slew-estimate:
	$(if $(filter egq,$(SLEW_LEVEL)),$(EGQ_ORFS),$(OQS_ORFS)) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/slew_estimate.tcl \
	  RUN_LOG_NAME_STEM=slew_estimate SLEW_LEVEL=$(SLEW_LEVEL) SLEW_WIRE_RC="$(SLEW_WIRE_RC)" SLEW_OUT=$(SLEW_OUT)
	python3 scripts/slew_ratio.py $(SLEW_OUT)/estimate.rpt $(SLEW_OUT)/extracted.rpt

# Clock estimate across the levels before the top is routed: the partition's
# registers behind its clock pin on its tree database, then the top's tree
# database with that range (ESTIMATE_INSIDE, two values in ps), one corner a
# session.
CLOCK_CORNER ?= slow
ESTIMATE_DB ?= $(OQS_DIR)/4_cts.odb

report-clock-depth:
	$(EGQ_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/clock_depth.tcl RUN_LOG_NAME_STEM=clock_depth_$(CLOCK_CORNER) \
	  DEPTH_CORNER=$(CLOCK_CORNER)

report-clock-estimate:
	test -n "$(ESTIMATE_INSIDE)" || { echo "ESTIMATE_INSIDE: give the partition's register range, from make report-clock-depth"; exit 1; }
	$(OQS_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/clock_estimate.tcl RUN_LOG_NAME_STEM=clock_estimate_$(CLOCK_CORNER) \
	  ESTIMATE_DB=$(abspath $(ESTIMATE_DB)) ESTIMATE_CORNER=$(CLOCK_CORNER) ESTIMATE_INSIDE="$(ESTIMATE_INSIDE)"

# The top's clock arrivals as the tree stage estimates them against the
# routed database's extraction, at SS, and the excess a pad
# (oqs_clock_pad_routed_extra in flow/oqs/settings_route.tcl).
ERROR_DB ?= $(OQS_DIR)/6_final.odb
ERROR_SPEF ?= $(basename $(ERROR_DB)).spef

report-clock-estimate-error:
	$(OQS_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/clock_estimate_error.tcl RUN_LOG_NAME_STEM=clock_estimate_error \
	  ERROR_DB=$(abspath $(ERROR_DB)) ERROR_SPEF=$(abspath $(ERROR_SPEF))

# The partition's views read as the top reads them, against the routed
# partition flat, one corner a session. The flat side writes its table into
# VIEWS_REPORTS, and the model side of the same corner compares with it.
VIEWS_REPORTS ?= build/reports/views
VIEWS_STA = VIEWS_EGQ_DIR=$(EGQ_BUILD) VIEWS_OUT=$(VIEWS_REPORTS) sta -no_init -no_splash -exit

check-views:
	mkdir -p $(VIEWS_REPORTS)
	status=0; \
	for corner in slow fast; do \
	  VIEWS_SIDE=flat VIEWS_CORNER=$$corner $(VIEWS_STA) scripts/view_check.tcl > $(VIEWS_REPORTS)/flat_$$corner.log 2>&1 \
	    || { grep '^FAIL' $(VIEWS_REPORTS)/flat_$$corner.log || echo "FAIL view check $$corner: flat side stopped"; status=1; continue; }; \
	  VIEWS_SIDE=model VIEWS_CORNER=$$corner $(VIEWS_STA) scripts/view_check.tcl > $(VIEWS_REPORTS)/model_$$corner.log 2>&1 || status=1; \
	  sed -n '/^view check /,$$p' $(VIEWS_REPORTS)/model_$$corner.log; \
	  grep -qE "^(PASS|FAIL) view check $$corner" $(VIEWS_REPORTS)/model_$$corner.log \
	    || { echo "FAIL view check $$corner: no verdict in $(VIEWS_REPORTS)/model_$$corner.log"; status=1; }; \
	done; \
	exit $$status

report-selftest:
	status=0; \
	for test in trunk vt clock flat views; do \
	  EGQ_BUILD=$(EGQ_BUILD) bash tests/cases/$${test}_selftest.sh || status=1; \
	done; \
	exit $$status

# picture of the routed top for the README, reduced for the page; a run's own
# picture goes to PICTURE_OUT
PICTURE_OUT ?= doc/images/oqs_routed.png
.PHONY: picture-oqs
picture-oqs:
	mkdir -p build/reports
	PICTURE_DB=$(abspath $(OQS_BUILD))/6_final.odb PICTURE_PNG=$(abspath build/reports/oqs_routed_full.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/routed_picture.tcl
	convert build/reports/oqs_routed_full.png -resize 1200x -colors 32 $(PICTURE_OUT)
