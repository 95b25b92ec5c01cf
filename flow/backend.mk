# Scan, clock tree, routing and final views, after placement

# Scan chains: 20 on clk, then one on hclk
SCAN_CLOCKS := clk:20 hclk:1

# Clock tree in LVT, largest buffer at the root
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
MACRO_GATE_CELL := ICGx3_ASAP7_75t_L
SETUP_MARGIN_PS ?= 0
HOLD_MARGIN_PS ?= 5

# Scan chains keep their stitched order through the tree unless this is 1 (flow/scan_reorder.tcl)
SCAN_REORDER ?= 0

# Half the delay of one BUFx4 at SS: a gated branch earlier than this gets a delay buffer
GATE_BALANCE_PS := 12

# Repair on the global routes, with room for the detailed route's longer wires (P7)
ROUTE_SETUP_MARGIN_PS := 25
MACRO_HOLD_MARGIN_PS := 15
SLEW_MARGIN_PCT := 20
CAP_MARGIN_PCT := 10

# Routing
ROUTE_ADJUSTMENTS := M2:0.5 M3:0.35 M4:0.15 M5:0.15 M6:0.15 M7:0.15
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# ECO on extracted parasitics. Sign-off extracts again, so the repair aims a few ps past zero.
ECO_SETUP_MARGIN_PS := 5

# Threshold swaps alone recovered 14 ps on P7. A worse setup miss, any hold miss or any slew miss
# takes the buffer round and its new detailed route.
ECO_SWAP_REACH_PS := 10
ECO_HOLD_MARGIN_PS := 5

# A buffer net over this many loads is split in two before the ECO's new route (P8, P12)
ECO_SPLIT_LOADS := 64

export ROUTE_SETUP_MARGIN_PS MACRO_HOLD_MARGIN_PS SLEW_MARGIN_PCT CAP_MARGIN_PCT
export SCAN_REORDER ECO_SPLIT_LOADS ECO_SWAP_REACH_PS MACRO_GATE_CELL ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS SCAN_CLOCKS CTS_BUFFERS SETUP_MARGIN_PS HOLD_MARGIN_PS GATE_BALANCE_PS ROUTE_ADJUSTMENTS FILL_CELLS RCX_RULES

.PHONY: scan cts route eco slew final check-scan check-scan-test

# Scan stitching
$(BUILD)/scan/inputs.hash: $(BUILD)/place/inputs.hash FORCE
	$(call stamp,$(SCAN_CLOCKS) $(SCAN_CHAIN_MAX),$< flow/scan_stitch.py)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.hash | $(BUILD)/place/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD_PYTHON) flow/scan_stitch.py $(BUILD)/place/$(TOP).odb $@ $(@D)/scan_chains.txt \
	  > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	$(PYTHON) flow/stage_report.py scan $(@D) > $(@D)/report.txt
	@cat $(@D)/scan_chains.txt $(@D)/report.txt

# Clock tree and repair on propagated clocks
$(BUILD)/cts/inputs.hash: $(BUILD)/scan/inputs.hash FORCE
	$(call stamp,$(CTS_BUFFERS) $(MACRO_GATE_CELL) $(GATE_BALANCE_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SCAN_REORDER),$< flow/common.tcl flow/cts.tcl flow/scan_reorder.tcl flow/report_timing.tcl $(SDC_FUNC))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.hash | $(BUILD)/scan/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }
	$(PYTHON) flow/stage_report.py cts $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Global route, antennas and fill, then the detailed route in a process of its own
$(BUILD)/route/inputs.hash: $(BUILD)/cts/inputs.hash FORCE
	$(call stamp,$(ROUTE_ADJUSTMENTS) $(FILL_CELLS) $(ROUTE_SETUP_MARGIN_PS) $(MACRO_HOLD_MARGIN_PS) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(HOLD_MARGIN_PS),$< flow/route.tcl flow/detail_route.tcl)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.hash | $(BUILD)/cts/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt $(@D)/filled.odb $(@D)/drc.rpt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	ROUTE_IN=$(@D)/filled.odb ROUTE_OUT=$@ ROUTE_DRC=$(@D)/drc.rpt ROUTE_METRIC=drc_markers \
	  /usr/bin/time -v -o $(@D)/time_detail.txt $(OPENROAD) flow/detail_route.tcl > $(@D)/detail_route.log 2>&1 \
	  || { tail -20 $(@D)/detail_route.log; exit 1; }
	$(PYTHON) flow/stage_report.py route $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Timing ECO on the routed database: buffers and a new detailed route where needed, then threshold swaps
$(BUILD)/eco/inputs.hash: $(BUILD)/route/inputs.hash FORCE
	$(call stamp,$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SWAP_REACH_PS) $(ECO_SPLIT_LOADS) $(FILL_CELLS) $(ROUTE_ADJUSTMENTS) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT),$< flow/common.tcl flow/extract.tcl flow/split_nets.tcl flow/eco_buffer.tcl flow/detail_route.tcl flow/eco.tcl flow/eco_apply.py $(SDC_FUNC))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.hash | $(BUILD)/route/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt $(@D)/filled.odb $(@D)/buffered.odb $(@D)/drc.rpt
	/usr/bin/time -v -o $(@D)/time_buffer.txt $(OPENROAD) flow/eco_buffer.tcl > $(@D)/eco_buffer.log 2>&1 \
	  || { tail -20 $(@D)/eco_buffer.log; exit 1; }
	@# The buffer round leaves a filled database to route; without it, the routed one was copied
	if [ -f $(@D)/filled.odb ]; then \
	  ROUTE_IN=$(@D)/filled.odb ROUTE_OUT=$(@D)/buffered.odb ROUTE_DRC=$(@D)/drc.rpt ROUTE_METRIC=eco_drc_markers \
	    /usr/bin/time -v -o $(@D)/time_detail.txt $(OPENROAD) flow/detail_route.tcl > $(@D)/detail_route.log 2>&1 \
	    || { tail -20 $(@D)/detail_route.log; exit 1; }; \
	fi
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	$(OPENROAD_PYTHON) flow/eco_apply.py $(@D)/buffered.odb $(@D)/swapped.odb $@ > $(@D)/eco_apply.log 2>&1 \
	  || { tail -5 $(@D)/eco_apply.log; exit 1; }
	$(PYTHON) flow/stage_report.py eco $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Threshold swaps for slew on the ECO's routed database, which keep every wire
$(BUILD)/slew/inputs.hash: $(BUILD)/eco/inputs.hash FORCE
	$(call stamp,,$< flow/common.tcl flow/extract.tcl flow/eco_slew.tcl flow/eco_apply.py $(SDC_FUNC))

$(BUILD)/slew/$(TOP).odb: $(BUILD)/slew/inputs.hash | $(BUILD)/eco/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/eco_slew.tcl > $(@D)/slew.log 2>&1 \
	  || { tail -20 $(@D)/slew.log; exit 1; }
	$(OPENROAD_PYTHON) flow/eco_apply.py $(BUILD)/eco/$(TOP).odb $(@D)/swapped.odb $@ > $(@D)/eco_apply.log 2>&1 \
	  || { tail -5 $(@D)/eco_apply.log; exit 1; }
	$(PYTHON) flow/stage_report.py slew $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Final database, netlist, parasitics, abstract and GDS, then one timing model per corner, each
# written in a session that has only that corner loaded
$(BUILD)/final/inputs.hash: $(BUILD)/slew/inputs.hash FORCE
	$(call stamp,$(GDS_FILES) $(GDS_ALLOW_EMPTY) $(SCAN_CLOCKS) $(SCAN_CHAIN_MAX),$< flow/final.tcl flow/extract.tcl scripts/check_scan.py)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.hash | $(BUILD)/slew/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
	cp $(TECH_LEF) $(@D)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(@D)/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(@D) \
	  > $(@D)/klayout_tech.log 2>&1 || { tail -20 $(@D)/klayout_tech.log; exit 1; }
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -v -o $(@D)/time_gds.txt klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(@D)/$(TOP).def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(@D)/$(TOP).gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@# A via that KLayout cannot map is only a warning, and the GDS then lacks it
	@if grep -E 'ERROR|Cannot determine routing layers' $(@D)/gds.log; then exit 1; fi
	for corner in slow fast; do \
	  MODEL_CORNER=$$corner /usr/bin/time -v -o $(@D)/time_model_$$corner.txt $(OPENROAD) flow/final.tcl \
	    > $(@D)/model_$$corner.log 2>&1 || { tail -20 $(@D)/model_$$corner.log; exit 1; }; \
	done
	$(OPENROAD_PYTHON) scripts/check_scan.py $(@D)/$(TOP).odb > $(@D)/check_scan.log 2>&1 \
	  || { grep FAIL $(@D)/check_scan.log; exit 1; }
	$(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	$(PYTHON) flow/stage_report.py final $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

scan: $(BUILD)/scan/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
slew: $(BUILD)/slew/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb

# Scan chains on the stitched database
check-scan: $(BUILD)/scan/$(TOP).odb
	$(OPENROAD_PYTHON) scripts/check_scan.py $<

# The check must reject the placed database, whose scan ports drive no chain yet
check-scan-test: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/check_scan_test
	@if $(OPENROAD_PYTHON) scripts/check_scan.py $< > $(BUILD)/check_scan_test/unstitched.log 2>&1; then \
	  cat $(BUILD)/check_scan_test/unstitched.log; echo "check_scan passed a database without chains"; exit 1; \
	elif grep -q 'FAIL every scan flop on a chain (0 of' $(BUILD)/check_scan_test/unstitched.log; then \
	  echo "check_scan rejected the unstitched database as it should"; \
	else cat $(BUILD)/check_scan_test/unstitched.log; echo "check_scan failed for another reason"; exit 1; fi

# Picture of a final database already built, without checking its inputs, and a small copy for runs/
.PHONY: final-image
final-image:
	env STAGE_DIR=$(BUILD)/final QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_THREADS) -exit flow/image.tcl
	convert $(BUILD)/final/$(TOP).png -resize 800x -colors 128 $(BUILD)/final/$(TOP).small.png
