# Checks of the hand-off views, and the clock report of the final database

# Views under check and the final database they were written from
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final/$(TOP).odb
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .pg.v .max.spef .min.spef \
  .func.ss.sdc .func.ff.sdc .shift.ss.sdc .shift.ff.sdc _ss.lib _ff.lib)

# An interface's worst port slack, timed with the Liberty model in a parent, may differ from the flat
# block's by this much. The model's checks are scalar and its pins carry a lumped load, which on P15
# moves the clock port's driver by about 5 ps and the first stages by a few more. A sound model stays
# inside 10 ps, about 1% of the core period, and a 50 ps fault stands well outside.
CHECK_VIEWS_TOLERANCE_PS := 10

# The stand-alone SDCs carry the reference registers' clock arrivals as numbers. Found in OpenROAD on
# the database rather than in OpenSTA on the netlist, those moved by up to 0.6 ps on P15, so the flat
# block must time with them as with the project's SDCs within 1 ps.
CHECK_VIEWS_SDC_TOLERANCE_PS := 1

export CHECK_VIEWS_TOLERANCE_PS CHECK_VIEWS_SDC_TOLERANCE_PS

.PHONY: check-views check-views-test clock-report

# make signoff runs the check of the views, and the clock report that the integration notes quote
OWN_CHECKS += check-views
SIGNOFF_REPORTS += clock-report

check-views: $(VIEWS_FILES) $(VIEWS_DB)
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) $(VIEWS_DB) $(BUILD)/check_views | tee $(BUILD)/check_views.txt

# The check must reject views with one LEF pin renamed, and a model whose clock-to-output arc of
# ahb_hrdata[0] is 50 ps early at FF. A fault counts as found only if the items that fail beyond
# those of the unchanged views are exactly the expected ones.
check-views-test: $(VIEWS_FILES) $(VIEWS_DB)
	rm -rf $(BUILD)/check_views_test
	@mkdir -p $(BUILD)/check_views_test
	@$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) $(VIEWS_DB) $(BUILD)/check_views_test/unchanged.work \
	  > $(BUILD)/check_views_test/unchanged.log 2>&1; \
	if ! grep -q '^\(PASS\|FAIL\) views of' $(BUILD)/check_views_test/unchanged.log \
	    || grep -q 'cannot read or run' $(BUILD)/check_views_test/unchanged.log; then \
	  cat $(BUILD)/check_views_test/unchanged.log; echo "check_views cannot run on the unchanged views"; exit 1; fi
	@for fault in renamed_pin arc_shift; do \
	  case $$fault in \
	    renamed_pin) expected="FAIL names $(TOP).lef|FAIL pin shapes $(TOP).gds" ;; \
	    arc_shift) expected="FAIL timing func hold FF AHB outputs" ;; \
	  esac; \
	  $(PYTHON) tests/cases/check_views_$$fault.py $(VIEWS_DIR) $(BUILD)/check_views_test/$$fault || exit 1; \
	  if $(PYTHON_EXE) scripts/check_views.py $(BUILD)/check_views_test/$$fault $(VIEWS_DB) $(BUILD)/check_views_test/$$fault.work \
	      > $(BUILD)/check_views_test/$$fault.log 2>&1; then \
	    cat $(BUILD)/check_views_test/$$fault.log; echo "check_views passed the views with the $$fault fault"; exit 1; fi; \
	  found=$$(comm -23 <(grep '^FAIL' $(BUILD)/check_views_test/$$fault.log | grep -v '^FAIL views of' | cut -d: -f1 | sort -u) \
	    <(grep '^FAIL' $(BUILD)/check_views_test/unchanged.log | cut -d: -f1 | sort -u) | paste -sd'|'); \
	  if [[ "$$found" == "$$expected" ]]; then \
	    grep -E "^($$expected):" $(BUILD)/check_views_test/$$fault.log; echo "check_views rejected the $$fault fault as it should"; \
	  else cat $(BUILD)/check_views_test/$$fault.log; echo "check_views failed the $$fault fault on '$$found', not '$$expected'"; exit 1; fi; \
	done

# Insertion delay and skew of clk and hclk at SS and FF, one session per corner
CLOCK_DB ?= $(BUILD)/final/$(TOP).odb
CLOCK_SPEF ?= $(BUILD)/final/$(TOP).spef

clock-report: $(CLOCK_DB) $(CLOCK_SPEF)
	@mkdir -p $(BUILD)/clock_report
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_TABLE=$(BUILD)/clock_report/$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock_report/$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/clock_report/$$corner.log; exit 1; }; \
	done
	{ cat $(BUILD)/clock_report/slow.txt; tail -n +3 $(BUILD)/clock_report/fast.txt; } > $(BUILD)/clock_report/clock_report.txt
	@cat $(BUILD)/clock_report/clock_report.txt

# The integration notes' figures, from the build folder of a finished make signoff. FIGURES_RUN names
# the run and FIGURES_COMMIT the commit that it built.
FIGURES_RUN ?= $(VIEWS_RUN)
FIGURES_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: integration-figures
integration-figures:
	$(PYTHON) scripts/integration_figures.py $(BUILD) $(FIGURES_RUN) $(FIGURES_COMMIT) doc/integration_figures.rst
