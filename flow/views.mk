# Hand-off views of the hard macro for chip integration, from the final database

# Run label in the headers of the LEF and the Liberty models: the run whose views are committed in
# views/. A rebuild repeats that run's layout and so writes the same files, header included, which
# sign-off's rebuilt check compares with the committed ones.
VIEWS_RUN ?= P18

VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff
VIEWS_SUPPLY_LAYER := M9
VIEWS_SLACK_TOLERANCE_PS := 0.1
VIEWS_SCRIPTS := flow/views.tcl flow/views_lef.py flow/views_model.tcl flow/views_liberty.py flow/views_sdc.tcl \
  flow/views_slack.tcl flow/views_sta.tcl flow/views_compare.py flow/views_gds.py flow/views_parent.py \
  flow/views_parent.tcl flow/views_shift.py
STA = env STAGE_DIR=$(@D) sta -no_init -no_splash -threads $(NUM_THREADS) -exit

export VIEWS_RUN VIEWS_MODES VIEWS_CORNERS VIEWS_SUPPLY_LAYER VIEWS_SLACK_TOLERANCE_PS GDS_ALLOW_EMPTY

.PHONY: views views-test

$(BUILD)/views/inputs.hash: $(BUILD)/final/inputs.hash FORCE
	$(call stamp,$(VIEWS_RUN) $(VIEWS_MODES) $(VIEWS_CORNERS) $(VIEWS_SUPPLY_LAYER) $(VIEWS_SLACK_TOLERANCE_PS) $(GDS_ALLOW_EMPTY),$< $(VIEWS_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT))

$(BUILD)/views/report.txt: $(BUILD)/views/inputs.hash | $(BUILD)/final/$(TOP).odb
	rm -rf $(@D)/raw $(@D)/*.log $(@D)/time*.txt $(@D)/sdc_slack.txt $(@D)/$(TOP).* $(@D)/$(TOP)_*.lib
	@mkdir -p $(@D)/raw

	@# GDS as the final stage streams it
	cp $(BUILD)/final/$(TOP).gds $(@D)/$(TOP).gds
	$(PYTHON_EXE) flow/views_gds.py $(@D)/$(TOP).gds $(PLATFORM_DIR)/gds > $(@D)/gds.log 2>&1 \
	  || { grep -E '^(FAIL|INFO)' $(@D)/gds.log; tail -5 $(@D)/gds.log; exit 1; }

	@# Netlists and abstract
	/usr/bin/time -v -o $(@D)/time_views.txt $(OPENROAD) flow/views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }
	/usr/bin/time -v -o $(@D)/time_lef.txt $(OPENROAD_PYTHON) flow/views_lef.py $(BUILD)/final/$(TOP).odb \
	  $(@D)/raw/$(TOP).lef $(@D)/$(TOP).lef > $(@D)/lef.log 2>&1 \
	  || { grep -E '^(FAIL|FIXED)' $(@D)/lef.log; tail -5 $(@D)/lef.log; exit 1; }

	@# The kit has one extraction rule set (rcx_patterns.rules), so the maximum and minimum RC files
	@# are the same extraction, the final stage's. Its date is cleared so that a rebuild repeats.
	for extreme in max min; do \
	  sed '1,20s/^\*DATE .*/*DATE ""/' $(BUILD)/final/$(TOP).spef > $(@D)/$(TOP).$$extreme.spef || exit 1; \
	done

	@# Hand-off SDC of each mode and corner, written on the final database with the project's SDC and
	@# then timed in OpenSTA with the views alone. The project's port slacks are the models' target.
	for mode in $(VIEWS_MODES); do \
	  case $$mode in func) sdc=$(SDC_FUNC) ;; shift) sdc=$(SDC_SHIFT) ;; *) echo "no mode $$mode"; exit 1 ;; esac; \
	  for corner in $(VIEWS_CORNERS); do \
	    case $$corner in ss) libs="$(SLOW_LIBS)"; spef=max ;; ff) libs="$(FAST_LIBS)"; spef=min ;; *) echo "no corner $$corner"; exit 1 ;; esac; \
	    export VIEWS_MODE=$$mode VIEWS_SDC=$$sdc VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SPEF=$(@D)/$(TOP).$$spef.spef; \
	    /usr/bin/time -v -o $(@D)/time_sdc_$${mode}_$$corner.txt $(OPENROAD) flow/views_sdc.tcl \
	      > $(@D)/sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(@D)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    /usr/bin/time -v -o $(@D)/time_sta_$${mode}_$$corner.txt $(STA) flow/views_sta.tcl \
	      > $(@D)/sta_$${mode}_$$corner.log 2>&1 || { tail -20 $(@D)/sta_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) flow/views_compare.py $(@D)/raw $(@D)/sdc_slack.txt > $(@D)/compare.log 2>&1 \
	  || { cat $(@D)/compare.log; exit 1; }

	@# Timing models, one session per corner. write_timing_model sets the SDC's derates aside, so
	@# views_shift.py moves each port's arcs by what the model's slack in a parent still differs from the
	@# flat block's. The parent derates the model's own clock-to-output arcs, so the first shift leaves
	@# about 5% of itself and a second one is made before the check.
	$(PYTHON) flow/views_parent.py $(@D)/$(TOP).v $(@D)/raw/parent.v > $(@D)/parent.log 2>&1 || { cat $(@D)/parent.log; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in ss) libs="$(SLOW_LIBS)"; spef=max; side=setup ;; ff) libs="$(FAST_LIBS)"; spef=min; side=hold ;; *) echo "no corner $$corner"; exit 1 ;; esac; \
	  export VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SPEF=$(@D)/$(TOP).$$spef.spef; \
	  /usr/bin/time -v -o $(@D)/time_model_$$corner.txt $(OPENROAD) flow/views_model.tcl \
	    > $(@D)/model_$$corner.log 2>&1 || { tail -20 $(@D)/model_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/views_liberty.py $(@D)/raw/$(TOP)_$$corner.lib $(@D)/raw/ports_$$corner.txt \
	    $(@D)/raw/$(TOP)_$${corner}_nominal.lib $$corner > $(@D)/liberty_$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|FIXED)' $(@D)/liberty_$$corner.log; tail -5 $(@D)/liberty_$$corner.log; exit 1; }; \
	  cp $(@D)/raw/$(TOP)_$${corner}_nominal.lib $(@D)/raw/$(TOP)_$${corner}_shifted.lib; \
	  : > $(@D)/raw/shift_$$corner.txt; \
	  pass=0; \
	  for action in shift shift check; do \
	    pass=$$((pass + 1)); \
	    for mode in $(VIEWS_MODES); do \
	      VIEWS_MODE=$$mode /usr/bin/time -v -o $(@D)/time_parent_$${mode}_$${corner}_$$pass.txt $(STA) flow/views_parent.tcl \
	        > $(@D)/parent_$${mode}_$${corner}_$$pass.log 2>&1 || { tail -20 $(@D)/parent_$${mode}_$${corner}_$$pass.log; exit 1; }; \
	    done; \
	    output=$$([ $$action = check ] && echo $(@D)/$(TOP)_$$corner.lib || echo $(@D)/raw/$(TOP)_$${corner}_shifted.lib); \
	    $(PYTHON) flow/views_shift.py $$action $(@D)/raw/$(TOP)_$${corner}_nominal.lib $(@D)/raw/ports_$$corner.txt $(@D)/raw \
	      $$corner $$side $$output > $(@D)/shift_$${corner}_$$pass.log 2>&1 \
	      || { grep -E '^(FAIL|INFO)' $(@D)/shift_$${corner}_$$pass.log; tail -5 $(@D)/shift_$${corner}_$$pass.log; exit 1; }; \
	  done; \
	  grep -E '^(PASS|INFO)' $(@D)/shift_$${corner}_$$pass.log; \
	done

	$(PYTHON) flow/stage_report.py views $(@D) > $(@D)/report.txt
	@cat $(@D)/sdc_slack.txt $(@D)/report.txt

views: $(BUILD)/views/report.txt

# Every view comes from the stage's one recipe
VIEWS_OUTPUTS := $(addprefix $(BUILD)/views/$(TOP),.gds .lef .v .pg.v .max.spef .min.spef .func.ss.sdc .func.ff.sdc \
  .shift.ss.sdc .shift.ff.sdc _ss.lib _ff.lib)
$(VIEWS_OUTPUTS): $(BUILD)/views/report.txt ;

# Sign-off compares the committed views with these
signoff-release: views

# Each check of the views must reject a corrupted input: a pin off its place in the abstract, a model
# without one setup arc, a model whose parent reads 1 ps more setup slack at hit_valid than the flat
# block, a hand-off SDC with one port delay changed and a cell without layout that is not a register
# file, and the SDC writer must refuse a budget that is no plain number. An abstract without VSS and a
# model without its clock mark are mended.
VIEWS_TEST := $(BUILD)/views_test

views-test: $(BUILD)/views/report.txt
	rm -rf $(VIEWS_TEST)
	@mkdir -p $(VIEWS_TEST)/raw
	sed '/^  PIN hit_valid$$/,/^  END hit_valid$$/s/RECT  0 /RECT  0.1 /' $(BUILD)/views/raw/$(TOP).lef > $(VIEWS_TEST)/moved_pin.lef
	@if $(OPENROAD_PYTHON) flow/views_lef.py $(BUILD)/final/$(TOP).odb $(VIEWS_TEST)/moved_pin.lef $(VIEWS_TEST)/moved_pin.out.lef \
	    > $(VIEWS_TEST)/moved_pin.log 2>&1; then \
	  cat $(VIEWS_TEST)/moved_pin.log; echo "views_lef passed a pin off its place"; exit 1; \
	elif grep -q '^FAIL signal pin hit_valid has the database' $(VIEWS_TEST)/moved_pin.log; then \
	  grep '^FAIL' $(VIEWS_TEST)/moved_pin.log | cut -c1-160; echo "views_lef rejected the moved pin as it should"; \
	else cat $(VIEWS_TEST)/moved_pin.log; echo "views_lef failed for another reason"; exit 1; fi
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(BUILD)/views/raw/$(TOP).lef > $(VIEWS_TEST)/no_vss.lef
	$(OPENROAD_PYTHON) flow/views_lef.py $(BUILD)/final/$(TOP).odb $(VIEWS_TEST)/no_vss.lef $(VIEWS_TEST)/no_vss.out.lef \
	  > $(VIEWS_TEST)/no_vss.log 2>&1 || { cat $(VIEWS_TEST)/no_vss.log; exit 1; }
	$(OPENROAD_PYTHON) flow/views_lef.py $(BUILD)/final/$(TOP).odb $(VIEWS_TEST)/no_vss.out.lef $(VIEWS_TEST)/no_vss.again.lef \
	  > $(VIEWS_TEST)/no_vss.again.log 2>&1 || { cat $(VIEWS_TEST)/no_vss.again.log; exit 1; }
	@if grep -q '^FIXED supply pin VSS' $(VIEWS_TEST)/no_vss.log && ! grep -q '^FIXED' $(VIEWS_TEST)/no_vss.again.log; then \
	  echo "views_lef wrote the missing VSS pin as it should"; \
	else cat $(VIEWS_TEST)/no_vss.log $(VIEWS_TEST)/no_vss.again.log; echo "views_lef did not restore the VSS pin"; exit 1; fi

	sed '/pin("hit_valid")/,/^    }$$/s/timing_type : setup_rising;/timing_type : combinational;/' \
	  $(BUILD)/views/raw/$(TOP)_ss.lib > $(VIEWS_TEST)/no_setup.lib
	@if $(PYTHON) flow/views_liberty.py $(VIEWS_TEST)/no_setup.lib $(BUILD)/views/raw/ports_ss.txt $(VIEWS_TEST)/no_setup.out.lib ss \
	    > $(VIEWS_TEST)/no_setup.log 2>&1; then \
	  cat $(VIEWS_TEST)/no_setup.log; echo "views_liberty passed a model without a setup arc"; exit 1; \
	elif grep -q '^FAIL every port has its setup arcs (1 without: hit_valid)' $(VIEWS_TEST)/no_setup.log; then \
	  grep '^FAIL' $(VIEWS_TEST)/no_setup.log; echo "views_liberty rejected the missing setup arc as it should"; \
	else cat $(VIEWS_TEST)/no_setup.log; echo "views_liberty failed for another reason"; exit 1; fi
	sed '/pin("clk")/,/^    }$$/{/clock : true;/d}' $(BUILD)/views/raw/$(TOP)_ss.lib > $(VIEWS_TEST)/no_clock.lib
	$(PYTHON) flow/views_liberty.py $(VIEWS_TEST)/no_clock.lib $(BUILD)/views/raw/ports_ss.txt $(VIEWS_TEST)/no_clock.out.lib ss \
	  > $(VIEWS_TEST)/no_clock.log 2>&1 || { cat $(VIEWS_TEST)/no_clock.log; exit 1; }
	@if grep -q '^FIXED clock : true on clk' $(VIEWS_TEST)/no_clock.log && cmp -s $(VIEWS_TEST)/no_clock.out.lib $(BUILD)/views/raw/$(TOP)_ss_nominal.lib; then \
	  echo "views_liberty marked clk as a clock again as it should"; \
	else cat $(VIEWS_TEST)/no_clock.log; echo "views_liberty did not mark clk as a clock"; exit 1; fi
	@mkdir -p $(VIEWS_TEST)/shift
	cp $(BUILD)/views/raw/slack_*_ss_*.txt $(BUILD)/views/raw/shift_ss.txt $(VIEWS_TEST)/shift/
	awk '$$1 == "hit_valid" {$$2 += 1} 1' $(BUILD)/views/raw/slack_func_ss_model.txt > $(VIEWS_TEST)/shift/slack_func_ss_model.txt
	@if $(PYTHON) flow/views_shift.py check $(BUILD)/views/raw/$(TOP)_ss_nominal.lib $(BUILD)/views/raw/ports_ss.txt \
	    $(VIEWS_TEST)/shift ss setup $(VIEWS_TEST)/shift/$(TOP)_ss.lib > $(VIEWS_TEST)/shift.log 2>&1; then \
	  cat $(VIEWS_TEST)/shift.log; echo "views_shift passed a model 1 ps off the flat block"; exit 1; \
	elif grep -q '^FAIL SS model: .* 1 apart: hit_valid setup +1\.0' $(VIEWS_TEST)/shift.log; then \
	  grep '^FAIL' $(VIEWS_TEST)/shift.log; echo "views_shift rejected the model off the flat block as it should"; \
	else cat $(VIEWS_TEST)/shift.log; echo "views_shift failed for another reason"; exit 1; fi

	ln -sf $(abspath $(BUILD)/views/$(TOP).v) $(VIEWS_TEST)/$(TOP).v
	cp $(BUILD)/views/raw/slack_func_ss_project.txt $(VIEWS_TEST)/raw/
	{ cat $(BUILD)/views/$(TOP).func.ss.sdc; echo 'set_input_delay -clock clk -max 800 [get_ports hit_valid]'; } \
	  > $(VIEWS_TEST)/$(TOP).func.ss.sdc
	VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_SPEF=$(BUILD)/views/$(TOP).max.spef STAGE_DIR=$(VIEWS_TEST) \
	  sta -no_init -no_splash -threads $(NUM_THREADS) -exit flow/views_sta.tcl > $(VIEWS_TEST)/sta_func_ss.log 2>&1 || { tail -20 $(VIEWS_TEST)/sta_func_ss.log; exit 1; }
	@if VIEWS_MODES=func VIEWS_CORNERS=ss $(PYTHON) flow/views_compare.py $(VIEWS_TEST)/raw $(VIEWS_TEST)/sdc_slack.txt \
	    > $(VIEWS_TEST)/compare.log 2>&1; then \
	  cat $(VIEWS_TEST)/compare.log; echo "views_compare passed a changed port delay"; exit 1; \
	elif grep -q '^FAIL func SS setup: .* apart: .*hit_valid' $(VIEWS_TEST)/compare.log; then \
	  grep '^FAIL' $(VIEWS_TEST)/compare.log; echo "views_compare rejected the changed port delay as it should"; \
	else cat $(VIEWS_TEST)/compare.log; echo "views_compare failed for another reason"; exit 1; fi

	@if GDS_ALLOW_EMPTY=fakeregfile_64x64 $(PYTHON_EXE) flow/views_gds.py $(BUILD)/views/$(TOP).gds $(PLATFORM_DIR)/gds \
	    > $(VIEWS_TEST)/gds.log 2>&1; then \
	  cat $(VIEWS_TEST)/gds.log; echo "views_gds passed a cell without layout that is not allowed"; exit 1; \
	elif grep -q '^FAIL fakeregfile_128x64 (1 placed) has no layout' $(VIEWS_TEST)/gds.log; then \
	  grep '^FAIL' $(VIEWS_TEST)/gds.log; echo "views_gds rejected the cell without layout as it should"; \
	else cat $(VIEWS_TEST)/gds.log; echo "views_gds failed for another reason"; exit 1; fi
	sed 's/-max 410 \$$hit_inputs/-max [expr {400 + 10}] $$hit_inputs/' $(SDC_FUNC) > $(VIEWS_TEST)/expression.sdc
	@if VIEWS_MODE=expression VIEWS_SDC=$(VIEWS_TEST)/expression.sdc VIEWS_CORNER=ss VIEWS_LIBS="$(SLOW_LIBS)" \
	    VIEWS_SPEF=$(BUILD)/views/$(TOP).max.spef STAGE_DIR=$(VIEWS_TEST) \
	    openroad -no_init -threads $(NUM_THREADS) -exit flow/views_sdc.tcl > $(VIEWS_TEST)/expression.log 2>&1; then \
	  tail -5 $(VIEWS_TEST)/expression.log; echo "views_sdc wrote a budget that it cannot evaluate"; exit 1; \
	elif grep -q 'no rule to write this command with plain numbers: set_input_delay {\*}$$core -max \[expr' $(VIEWS_TEST)/expression.log; then \
	  grep -o 'no rule to write this command.*' $(VIEWS_TEST)/expression.log; echo "views_sdc refused the budget it cannot evaluate as it should"; \
	else tail -20 $(VIEWS_TEST)/expression.log; echo "views_sdc failed for another reason"; exit 1; fi
