# Own checks for targets that the sign-off command does not measure

# SLVT share of the partition hand-off sheet (Targets), percent of standard cells
SLVT_MAX_PCT := 28

# Checked views, the final ones unless given
VT_DB ?= $(BUILD)/final/$(TOP).odb
GATING_INPUT ?= $(BUILD)/final/$(TOP).odb

# The failure tests corrupt copies of the placed database
CHECK_TEST_DB ?= $(BUILD)/place/$(TOP).odb

.PHONY: check-final-layout check-vt check-gating check-fourstate check-vt-test check-gating-test check-fourstate-test check-chain-end-test check-own-test

# Utilization, aspect, pin edges and macros of the final layout. The outline is set for 56%, and
# repair after it moves the cell area by a few tenths of a point.
FINAL_UTILIZATION_MIN := 0.555
FINAL_UTILIZATION_MAX := 0.565

check-final-layout: $(BUILD)/final/$(TOP).odb
	UTILIZATION_MIN=$(FINAL_UTILIZATION_MIN) UTILIZATION_MAX=$(FINAL_UTILIZATION_MAX) $(OPENROAD_PYTHON) scripts/check_floorplan.py $<

# Threshold mix
check-vt: $(VT_DB)
	SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(OPENROAD_PYTHON) scripts/check_vt_mix.py $<

# Staging-file clock gates, on a database or a Verilog netlist
check-gating: $(GATING_INPUT)
	$(OPENROAD_PYTHON) scripts/check_entry_gating.py $<

# Four-state reset simulation of the RTL
check-fourstate:
	BUILD_DIR=$(BUILD)/fourstate bash tests/fourstate/run.sh

# The Vt check must reject a database with 30% of its cells in SLVT
check-vt-test: $(CHECK_TEST_DB)
	@mkdir -p $(BUILD)/check_vt_test
	$(OPENROAD_PYTHON) tests/cases/check_vt_swap_slvt.py $< $(BUILD)/check_vt_test/slvt.odb
	@if SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(OPENROAD_PYTHON) scripts/check_vt_mix.py $(BUILD)/check_vt_test/slvt.odb \
	    > $(BUILD)/check_vt_test/slvt.log 2>&1; then \
	  cat $(BUILD)/check_vt_test/slvt.log; echo "check_vt_mix passed a database over the SLVT limit"; exit 1; \
	elif grep -q '^FAIL SLVT share' $(BUILD)/check_vt_test/slvt.log; then \
	  grep -E '^(SLVT|FAIL)' $(BUILD)/check_vt_test/slvt.log; echo "check_vt_mix rejected the SLVT database as it should"; \
	else cat $(BUILD)/check_vt_test/slvt.log; echo "check_vt_mix failed for another reason"; exit 1; fi

# The gating check must reject a flop of entry 3 on the free clock, and one on entry 4's gate
check-gating-test: $(CHECK_TEST_DB)
	@mkdir -p $(BUILD)/check_gating_test
	@for source in free other; do \
	  $(OPENROAD_PYTHON) tests/cases/check_gating_stray_clock.py $< $(BUILD)/check_gating_test/$$source.odb $$source \
	    > $(BUILD)/check_gating_test/$$source.make.log 2>&1 || { cat $(BUILD)/check_gating_test/$$source.make.log; exit 1; }; \
	  if $(OPENROAD_PYTHON) scripts/check_entry_gating.py $(BUILD)/check_gating_test/$$source.odb \
	      > $(BUILD)/check_gating_test/$$source.log 2>&1; then \
	    cat $(BUILD)/check_gating_test/$$source.log; echo "check_entry_gating passed a flop clocked from $$source"; exit 1; \
	  elif grep -q '^FAIL flop u_stage_rf.g_entry\[3\]' $(BUILD)/check_gating_test/$$source.log; then \
	    grep '^FAIL' $(BUILD)/check_gating_test/$$source.log; echo "check_entry_gating rejected the $$source clock as it should"; \
	  else cat $(BUILD)/check_gating_test/$$source.log; echo "check_entry_gating failed for another reason"; exit 1; fi; \
	done

# The reset bench must reject the RTL with the reset of the message queue count removed
check-fourstate-test:
	rm -rf $(BUILD)/check_fourstate_test
	@mkdir -p $(BUILD)/check_fourstate_test
	cp -r rtl $(BUILD)/check_fourstate_test/rtl
	sed -i "/^      count <= '0;$$/d" $(BUILD)/check_fourstate_test/rtl/trs_msg_out.sv
	@if [[ $$(diff rtl/trs_msg_out.sv $(BUILD)/check_fourstate_test/rtl/trs_msg_out.sv | grep -c '^<') != 1 ]]; then \
	  echo "the reset line of trs_msg_out was not removed exactly once"; exit 1; fi
	@if RTL_DIR=$(BUILD)/check_fourstate_test/rtl BUILD_DIR=$(BUILD)/check_fourstate_test/sim bash tests/fourstate/run.sh \
	    > $(BUILD)/check_fourstate_test/run.log 2>&1; then \
	  cat $(BUILD)/check_fourstate_test/run.log; echo "the reset bench passed RTL without the count reset"; exit 1; \
	elif grep -q '^FAIL msg_valid unknown' $(BUILD)/check_fourstate_test/run.log; then \
	  grep -E '^FAIL|passed,' $(BUILD)/check_fourstate_test/run.log; echo "the reset bench rejected the missing reset as it should"; \
	else cat $(BUILD)/check_fourstate_test/run.log; echo "the reset bench failed for another reason"; exit 1; fi

# The layout check must reject a chain whose scan output no longer hangs on its last flop
check-chain-end-test: $(BUILD)/scan/$(TOP).odb
	@mkdir -p $(BUILD)/check_chain_end_test
	$(OPENROAD_PYTHON) tests/cases/check_floorplan_open_chain.py $< $(BUILD)/check_chain_end_test/open_chain.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/check_chain_end_test/open_chain.odb \
	    > $(BUILD)/check_chain_end_test/open_chain.log 2>&1; then \
	  cat $(BUILD)/check_chain_end_test/open_chain.log; echo "check_floorplan passed a chain without its scan output"; exit 1; \
	elif grep -q '^FAIL scan chain 3:' $(BUILD)/check_chain_end_test/open_chain.log; then \
	  grep '^FAIL' $(BUILD)/check_chain_end_test/open_chain.log; echo "check_floorplan rejected the open chain as it should"; \
	else cat $(BUILD)/check_chain_end_test/open_chain.log; echo "check_floorplan failed for another reason"; exit 1; fi

check-own-test: check-vt-test check-gating-test check-fourstate-test check-scan-shift-test check-chain-end-test

# Sign-off: the command on the final views, then every own check. Each runs whatever failed before.
OWN_CHECKS := check-final-layout check-vt check-gating check-fourstate check-scan-shift

# Reports for the hand-off that sign-off doesn't give. One that can't be made fails the run.
SIGNOFF_REPORTS :=

# Releases built on this one (ECOs), each signed off with its own checks after it
SIGNOFF_NEXT :=

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Release 1.0's sign-off and own checks, then those of the releases built on it. make signoff runs
# this beside the 1.20 GHz grade's flow (flow/grade.mk).
.PHONY: signoff signoff-release
signoff-release: $(BUILD)/final/$(TOP).odb
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS) --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS) $(SIGNOFF_REPORTS) $(SIGNOFF_NEXT); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
