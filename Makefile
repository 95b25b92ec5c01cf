# todorokite_trs physical flow
BUILD ?= build
NUM_THREADS ?= 4
TOP := todorokite_trs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
# OpenROAD runs with address-space randomization off, so that a process meets the same heap
# addresses in every run. The detailed routes of P16 and P17, made at the end of the route stage's
# session, parted in the router's first iteration although their inputs were equal. Three routes of
# one database, each in a process of its own (two with randomization off, one with it on), wrote the
# same DEF after two iterations, so the route now runs alone (flow/detail_route.tcl), and
# randomization stays off as a second guard. Where the kernel refuses it, OpenROAD runs as it is.
NO_ASLR := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)
OPENROAD = env STAGE_DIR=$(@D) QT_QPA_PLATFORM=offscreen $(NO_ASLR) openroad -no_init -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON = env STAGE_DIR=$(@D) $(NO_ASLR) openroad -python -exit
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place check-floorplan check-floorplan-test check-utilization-test early ci-flow FORCE

# Design sources, from design.json where it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_INCLUDES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json')).get('inc') or []))")
else
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
RTL_INCLUDES :=
endif
STAGE_ENTRIES ?=

# Clocks in ps, as in the Liberty
CLOCK_PERIOD_PS := 909

# Threshold flavours: the first maps the netlist and gives the flops and clock buffers
VT_LIST ?= LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT := $(firstword $(VT_LIST))

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACROS := fakeregfile_64x64 fakeregfile_128x64
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Liberty by corner (SS 0.63 V 100 C, FF 0.77 V 0 C)
corner_libs = $(foreach vt,$(VT_LIST),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)

# Yosys and ABC read plain Liberty, so the primary flavour is unpacked into the build folder
SYNTH_LIBS := $(foreach group,AO_$(PRIMARY_VT)_SS_nldm_211120 INVBUF_$(PRIMARY_VT)_SS_nldm_220122 OA_$(PRIMARY_VT)_SS_nldm_211120 SIMPLE_$(PRIMARY_VT)_SS_nldm_211120,$(BUILD)/lib/asap7sc7p5t_$(group).lib)
DFF_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

# The platform bars the weakest cells, scan flops and clock gates from mapping. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PT := $(call vt_tag,$(PRIMARY_VT))
TIEHI_CELL := TIEHIx1_ASAP7_75t_$(PT) H
TIELO_CELL := TIELOx1_ASAP7_75t_$(PT) L
BUFFER_CELL := BUFx2_ASAP7_75t_$(PT) A Y
DRIVER_CELL := BUFx2_ASAP7_75t_L
PORT_BUFFER_CELL := BUFx4_ASAP7_75t_$(PT)

# Scan enable tree, leaves first: cell, largest fanout and name of each level
SCAN_ENABLE_LEVELS := BUFx4_ASAP7_75t_$(PT) 32 leaf BUFx8_ASAP7_75t_$(PT) 12 branch BUFx12_ASAP7_75t_$(PT) 6 trunk
TAP_CELL := TAPCELL_ASAP7_75t_$(PT)

# Floorplan. The outline is fixed at RTL freeze (die width and height, core origin, width and
# height in um), from scripts/outline.py on the first routed design at 56%.
OUTLINE := 154.440 118.800 3.348 2.160 147.744 114.480
UTILIZATION ?= 0.50
ASPECT := 1.3
CORE_MARGIN := 2.16
MACRO_CHANNEL := 8.0
MACRO_HALO := 1.08
# Utilization at global placement: the final window less the growth after it (design
# specification, Outline)
UTILIZATION_MIN ?= 0.508
UTILIZATION_MAX ?= 0.518
SCAN_CHAIN_MAX := 500
PLACE_DENSITY ?= 0.65

# Hold buffers that repair may use, which the platform bars with the weakest sizes
HOLD_BUFFER_CELLS ?= HB*_ASAP7*

SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc

# Routing layers, shared by the estimates and the checks
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
MAX_SIGNAL_LAYER := M7

export TOP BUILD NUM_THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS MACROS
export SLOW_LIBS FAST_LIBS SDC_FUNC SDC_SHIFT OUTLINE UTILIZATION ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO
export UTILIZATION_MIN UTILIZATION_MAX SCAN_CHAIN_MAX SIGNAL_LAYERS CLOCK_LAYERS MAX_SIGNAL_LAYER TAP_CELL DRIVER_CELL CLOCK_PERIOD_PS PLACE_DENSITY HOLD_BUFFER_CELLS
export TIEHI_CELL TIELO_CELL BUFFER_CELL PORT_BUFFER_CELL SCAN_ENABLE_LEVELS

# A stage runs again when the digest of its inputs changes, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

SYNTH_SETTINGS := $(VT_LIST) $(DONT_USE) $(CLOCK_PERIOD_PS) STAGE_ENTRIES=$(STAGE_ENTRIES)
FLOORPLAN_SETTINGS := $(OUTLINE) $(UTILIZATION) $(ASPECT) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO) $(SIGNAL_LAYERS)
PLACE_SETTINGS := $(PLACE_DENSITY) $(HOLD_BUFFER_CELLS) $(VT_LIST) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PORT_BUFFER_CELL) $(SCAN_ENABLE_LEVELS)

# Unpacked Liberty
$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# Synthesis
$(BUILD)/synth/inputs.hash: FORCE
	$(call stamp,$(SYNTH_SETTINGS),$(RTL_FILES) flow/synth.tcl)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.hash | $(SYNTH_LIBS)
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" STAGE_ENTRIES="$(STAGE_ENTRIES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" DFF_LIB="$(DFF_LIB)" DONT_USE="$(DONT_USE)" OUT_DIR=$(@D) \
	ABC_LOAD_FF=3.898 \
	/usr/bin/time -v -o $(@D)/time.txt yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) flow/stage_report.py synth $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Floorplan: outline, macros, pins, scan flops, taps
$(BUILD)/floorplan/inputs.hash: $(BUILD)/synth/inputs.hash FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS),$< flow/common.tcl flow/floorplan.tcl flow/floorplan.py flow/scan_swap.py flow/floorplan_finish.tcl $(SDC_FUNC))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.hash | $(BUILD)/synth/$(TOP).v
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time_init.txt $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	/usr/bin/time -v -o $(@D)/time_script.txt $(OPENROAD_PYTHON) flow/floorplan.py $(@D)/init.odb $(@D)/placed_io.odb > $(@D)/floorplan_py.log 2>&1 \
	  || { tail -20 $(@D)/floorplan_py.log; exit 1; }
	$(OPENROAD_PYTHON) flow/scan_swap.py $(@D)/placed_io.odb $(@D)/scan.odb > $(@D)/scan_swap.log 2>&1 \
	  || { tail -20 $(@D)/scan_swap.log; exit 1; }
	/usr/bin/time -v -o $(@D)/time_finish.txt $(OPENROAD) flow/floorplan_finish.tcl > $(@D)/floorplan_finish.log 2>&1 \
	  || { tail -20 $(@D)/floorplan_finish.log; exit 1; }
	$(PYTHON) flow/stage_report.py floorplan $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Power grid
$(BUILD)/pdn/inputs.hash: $(BUILD)/floorplan/inputs.hash FORCE
	$(call stamp,pdn,$< flow/common.tcl flow/pdn.tcl)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.hash | $(BUILD)/floorplan/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 \
	  || { tail -20 $(@D)/pdn.log; exit 1; }
	$(PYTHON) flow/stage_report.py pdn $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

# Placement and repair at both corners
$(BUILD)/place/inputs.hash: $(BUILD)/pdn/inputs.hash FORCE
	$(call stamp,$(PLACE_SETTINGS),$< flow/common.tcl flow/place.tcl flow/report_timing.tcl $(SDC_FUNC))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.hash | $(BUILD)/pdn/$(TOP).odb
	rm -f $(@D)/metrics.txt $(@D)/time*.txt
	/usr/bin/time -v -o $(@D)/time.txt $(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	$(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	$(PYTHON) flow/stage_report.py place $(@D) > $(@D)/report.txt
	@cat $(@D)/report.txt

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
all: place

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/place/$(TOP).odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/place/global.odb

# The check must reject a placed database with a fifth more standard-cell area
check-utilization-test: $(BUILD)/ci_flow/$(TOP).odb
	@mkdir -p $(BUILD)/check_utilization_test
	$(OPENROAD_PYTHON) tests/cases/check_floorplan_grown_area.py $< $(BUILD)/check_utilization_test/grown.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/check_utilization_test/grown.odb \
	    > $(BUILD)/check_utilization_test/grown.log 2>&1; then \
	  grep utilization $(BUILD)/check_utilization_test/grown.log; echo "check_floorplan passed the grown cell area"; exit 1; \
	elif grep -q '^FAIL utilization' $(BUILD)/check_utilization_test/grown.log; then \
	  grep '^FAIL' $(BUILD)/check_utilization_test/grown.log; echo "check_floorplan rejected the grown cell area as it should"; \
	else cat $(BUILD)/check_utilization_test/grown.log; echo "check_floorplan failed for another reason"; exit 1; fi

# The check must reject a database with one pin moved to the north edge
check-floorplan-test: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/check_floorplan_test
	$(OPENROAD_PYTHON) tests/cases/check_floorplan_north_pin.py $< $(BUILD)/check_floorplan_test/north_pin.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/check_floorplan_test/north_pin.odb \
	    > $(BUILD)/check_floorplan_test/north_pin.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_test/north_pin.log; echo "check_floorplan passed a pin on the north edge"; exit 1; \
	elif grep -q 'FAIL .*hit_valid on north' $(BUILD)/check_floorplan_test/north_pin.log; then \
	  grep FAIL $(BUILD)/check_floorplan_test/north_pin.log; echo "check_floorplan rejected the north pin as it should"; \
	else cat $(BUILD)/check_floorplan_test/north_pin.log; echo "check_floorplan failed for another reason"; exit 1; fi

# Constraints and taps on the placed database, reported into the build folder
early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $< -j $(NUM_THREADS) --out $(BUILD)/signoff/$(TOP).early

# CI: synthesis through global placement, held to constraints, macros and supplies. An SDC name
# that matches nothing is only a warning in OpenSTA, so the log is searched for it.
$(BUILD)/ci_flow/inputs.hash: $(BUILD)/pdn/inputs.hash FORCE
	$(call stamp,$(PLACE_SETTINGS),$< flow/common.tcl flow/ci_flow.tcl $(SDC_FUNC))

$(BUILD)/ci_flow/$(TOP).odb: $(BUILD)/ci_flow/inputs.hash | $(BUILD)/pdn/$(TOP).odb
	$(OPENROAD) flow/ci_flow.tcl > $(@D)/ci_flow.log 2>&1 || { grep -E '^(PASS|FAIL)' $(@D)/ci_flow.log; tail -30 $(@D)/ci_flow.log; exit 1; }

ci-flow: $(BUILD)/ci_flow/$(TOP).odb
	@grep -E '^(PASS|FAIL)' $(BUILD)/ci_flow/ci_flow.log
	@if grep -E 'WARNING STA-[0-9]+\].*not found' $(BUILD)/ci_flow/ci_flow.log; then echo "FAIL an SDC name matches nothing"; exit 1; fi
	@echo "PASS every SDC name matches an object"

# The test command of the README: model, documents, unit benches, sign-off bench and mutants,
# the flow through global placement and its constraint and floorplan checks
.PHONY: ci
ci:
	BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) bash scripts/ci.sh

include flow/backend.mk
include flow/checks.mk
include flow/scan_shift.mk
include flow/views.mk
include flow/views_check.mk
include eco/eco.mk
include flow/grade.mk
include flow/dropin.mk
