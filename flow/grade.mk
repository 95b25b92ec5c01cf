# Release 1.2: the 1.20 GHz grade. Release 1.1's RTL implemented again from synthesis in release
# 1.0's outline, pins and macro places, by release 1.0's stage recipes with the grade's settings.
GRADE := $(BUILD)/release_1_2
GRADE_PERIOD_PS := 833
GRADE_STAGE_ENTRIES := 20
GRADE_SDC_FUNC := constraints/$(TOP)_1200.func.sdc

# Run label in the headers of the grade's views, committed in views/release_1_2/
GRADE_VIEWS_RUN ?= P35

# A port buffer drives one port register or one pin, and BUFx2 does that within the slew limit.
# Release 1.0's 1,341 BUFx4 port buffers hold 137 um2, and BUFx2 saves 39 um2 of it.
GRADE_PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L

# Hold repair with HB1xp67 only. Before repair, most hold misses at FF on P27's clock tree lay
# within 20 ps, where one or two HB1xp67 (0.058 um2, 10 to 14 ps at FF) do the work of one
# HB4xp67 (0.102 um2), the cell that repair picks when every HB cell is free. On that database,
# repair to +5 ps took 155.5 um2 of HB1xp67 against 194.4 um2 of HB4xp67.
GRADE_HOLD_BUFFER_CELLS := HB1xp67_ASAP7*

# Scan chains in clock-leaf order once the tree is built. Before hold repair at FF on P34's tree,
# 773 scan inputs missed 5 ps of hold, each on a link between two leaf nets, and none of the 4,022
# links within one leaf did.
GRADE_SCAN_REORDER := 1

# The grade keeps 5 ps of hold at FF, as release 1.1 does, where release 1.0 stops at 0. Its closing
# ECO repairs to 7 ps, since the route of the changed nets moves hold by a few ps (release 1.1's
# P21: +7.0 to +4.2 ps).
GRADE_ECO_HOLD_PS := 7

# The grade synthesizes the patched copies that release 1.1's sources step writes
GRADE_RTL_FILES := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_FILES))

# The grade runs at seven threads beside release 1.0's eight (make -j2 signoff), and its results
# repeat only at a fixed thread count
GRADE_THREADS := 7

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) NUM_THREADS=$(GRADE_THREADS) RTL_FILES="$(GRADE_RTL_FILES)" \
  STAGE_ENTRIES=$(GRADE_STAGE_ENTRIES) CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) SDC_FUNC=$(GRADE_SDC_FUNC) \
  VIEWS_RUN=$(GRADE_VIEWS_RUN) PORT_BUFFER_CELL=$(GRADE_PORT_BUFFER_CELL) \
  HOLD_BUFFER_CELLS="$(GRADE_HOLD_BUFFER_CELLS)" SCAN_REORDER=$(GRADE_SCAN_REORDER)

# The closing ECO below takes the place of release 1.0's ECO and slew stages
GRADE_MAKE_FINAL = $(GRADE_MAKE) -o $(GRADE)/slew/$(TOP).odb -o $(GRADE)/final/$(TOP).odb

.PHONY: grade-sources grade-signoff

# Design file of the grade: release 1.1's sources with the grade's clock
$(GRADE)/design.json: $(ECO)/design.json
	@mkdir -p $(@D)
	$(PYTHON) eco/design.py $(ECO)/design.json . $(GRADE_PERIOD_PS) > $@

grade-sources: $(GRADE)/design.json

# Any stage of the grade by release 1.0's stage name, e.g. grade-cts
grade-%: $(GRADE)/design.json
	$(GRADE_MAKE) $*

# Setup endpoints by register group at the grade's period, of any placed or routed database
GROUPS_DB ?= $(GRADE)/place/$(TOP).odb
GROUPS_SPEF ?=
GROUPS_PROPAGATED ?= 0
GROUPS_TABLE ?= $(GRADE)/endpoint_groups.txt

.PHONY: endpoint-groups
endpoint-groups:
	@mkdir -p $(dir $(GROUPS_TABLE))
	GROUPS_DB=$(GROUPS_DB) GROUPS_SPEF="$(GROUPS_SPEF)" GROUPS_PROPAGATED=$(GROUPS_PROPAGATED) GROUPS_TABLE=$(GROUPS_TABLE) \
	  SDC_FUNC=$(GRADE_SDC_FUNC) $(OPENROAD) scripts/endpoint_groups.tcl > $(GROUPS_TABLE:.txt=.log) 2>&1 \
	  || { tail -20 $(GROUPS_TABLE:.txt=.log); exit 1; }
	@tail -1 $(GROUPS_TABLE:.txt=.log)

# Final database, GDS, timing models and hand-off views of the grade
$(GRADE)/views/report.txt: $(GRADE)/final/$(TOP).odb
	$(GRADE_MAKE_FINAL) $@
	touch $@

grade-views: $(GRADE)/views/report.txt

# Own checks on the grade's database, netlist and patched RTL, and the drop-in check of its LEF
# against release 1.1's
grade-checks: $(GRADE)/views/report.txt
	@status=0; \
	for check in $(OWN_CHECKS) $(SIGNOFF_REPORTS); do \
	  RTL_DIR=$(ECO)/rtl $(GRADE_MAKE_FINAL) $$check || { echo "FAIL release 1.2 $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-dropin DROPIN_LEF=$(GRADE)/views/$(TOP).lef || { echo "FAIL release 1.2 check-dropin"; status=1; }; \
	exit $$status

# Sign-off of the grade at 1.20 GHz and of the same database against the sheet's 1.10 GHz limits
grade-signoff: $(GRADE)/views/report.txt
	@status=0; \
	signoff run signoff/$(TOP)_1200.toml -j $(NUM_THREADS) --out $(GRADE)/signoff/$(TOP)_1200 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_1200_sheet.toml -j $(NUM_THREADS) --out $(GRADE)/signoff/$(TOP)_1200_sheet $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# make -j2 signoff runs release 1.0's and 1.1's sign-off (signoff-release) beside the grade's flow,
# each to its end whatever the other does, and then the grade's sign-off where its flow has finished.
# A failure in either branch fails the run. Without -j2 the branches run one after the other.
SIGNOFF_STATUS := $(BUILD)/signoff_status

.PHONY: signoff-release-branch grade-flow-branch
signoff-release-branch: $(ECO)/design.json
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/release.failed
	@$(MAKE) --no-print-directory signoff-release || touch $(SIGNOFF_STATUS)/release.failed

grade-flow-branch: $(GRADE)/design.json
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/grade_flow.failed
	@$(MAKE) --no-print-directory $(GRADE)/views/report.txt || touch $(SIGNOFF_STATUS)/grade_flow.failed

signoff: signoff-release-branch grade-flow-branch
	@status=0; \
	if [ -e $(SIGNOFF_STATUS)/release.failed ]; then echo "FAIL signoff-release"; status=1; fi; \
	if [ -e $(SIGNOFF_STATUS)/grade_flow.failed ]; then \
	  echo "FAIL release 1.2 flow: the grade has no views, so its sign-off, own checks and drop-in check did not run"; \
	  status=1; \
	else \
	  $(MAKE) --no-print-directory grade-signoff || { echo "FAIL grade-signoff"; status=1; }; \
	fi; \
	exit $$status

# Closing ECO on the routed database. Release 1.0's buffer round lays every signal net again, and on
# P27 that took setup from -5.8 to -12.2 ps and hold from -2.1 to -10.5 ps at a few new endpoints.
# The grade repairs on its extracted wires by release 1.1's ECO steps instead: setup by threshold
# swaps and pin swaps to 5 ps (eco/timing.tcl says why it neither removes nor inserts buffers for
# setup), hold to 7 ps with 2 ps of setup kept, and a detailed route
# of the changed nets alone with every other wire kept. A second round mends what the new wires
# move, and a round that changes no net goes on without a route.
GRADE_ECO_SETUP_PS := 5
GRADE_ECO_SETUP_KEEP_PS := 2
GRADE_ECO_ROUNDS := 1 2
GRADE_OPENROAD = env STAGE_DIR=$$dir QT_QPA_PLATFORM=offscreen NUM_THREADS=$(GRADE_THREADS) SDC_FUNC=$(GRADE_SDC_FUNC) \
  HOLD_BUFFER_CELLS="$(GRADE_HOLD_BUFFER_CELLS)" $(NO_ASLR) openroad -no_init -threads $(GRADE_THREADS) -exit

# The routed database, by release 1.0's recipes
$(GRADE)/route/$(TOP).odb: $(GRADE)/design.json FORCE
	$(GRADE_MAKE) $@

$(GRADE)/closing/inputs.hash: $(GRADE)/route/$(TOP).odb FORCE
	$(call stamp,$(GRADE_ECO_SETUP_PS) $(GRADE_ECO_SETUP_KEEP_PS) $(GRADE_ECO_HOLD_PS) $(GRADE_ECO_ROUNDS) $(GRADE_HOLD_BUFFER_CELLS),$(GRADE)/route/inputs.hash eco/common.tcl eco/timing.tcl eco/extract.tcl eco/route.sh eco/route_prepare.tcl flow/detail_route.tcl $(GRADE_SDC_FUNC))

$(GRADE)/closing/done: $(GRADE)/closing/inputs.hash
	rm -rf $(@D)/round* $(GRADE)/final/inputs.hash
	@mkdir -p $(GRADE)/slew
	in=$(GRADE)/route/$(TOP).odb; \
	for round in $(GRADE_ECO_ROUNDS); do \
	  dir=$(@D)/round$$round; mkdir -p $$dir; \
	  ECO_IN=$$in ECO_SPEF=$$dir/start.spef $(GRADE_OPENROAD) eco/extract.tcl > $$dir/extract.log 2>&1 \
	    || { tail -20 $$dir/extract.log; exit 1; }; \
	  ECO_IN=$$in ECO_SPEF=$$dir/start.spef ECO_HOLD_TARGET=$(GRADE_ECO_HOLD_PS) ECO_SETUP_REPAIR_PS=$(GRADE_ECO_SETUP_PS) \
	    ECO_SETUP_KEEP_PS=$(GRADE_ECO_SETUP_KEEP_PS) $(GRADE_OPENROAD) eco/timing.tcl > $$dir/timing.log 2>&1 \
	    || { tail -20 $$dir/timing.log; exit 1; }; \
	  grep '^ECO ' $$dir/timing.log; \
	  if [ -s $$dir/nets_changed.txt ]; then \
	    OPENROAD_COMMAND="$(GRADE_OPENROAD)" ECO_ROUTE_ALL=0 bash eco/route.sh $$dir/$(TOP).odb $$dir/routed.odb $$dir /dev/null || exit 1; \
	    in=$$dir/routed.odb; \
	  else \
	    in=$$dir/$(TOP).odb; \
	  fi; \
	done; \
	cp $$in $(GRADE)/slew/$(TOP).odb
	touch $@

# Final database, GDS and timing models by release 1.0's recipes on the closing ECO's result
$(GRADE)/final/$(TOP).odb: $(GRADE)/closing/done
	$(GRADE_MAKE) -o $(GRADE)/slew/$(TOP).odb $@
	touch $@
