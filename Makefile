# Waitara-SPS: synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := waitara_sps
BUILD ?= build/flow
THREADS ?= 8

# RTL files come from design.json once it lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
NETLIST := $(SYNTH_DIR)/synth.v

export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export NETLIST

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)

include tools/tools.mk
-include murphi/model.mk

.PHONY: all ci synth floorplan place cts early check-floorplan check-floorplan-fails check-flow-fails images clean-flow

all: place

ci:
	bash scripts/ci.sh

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTHESIZE) $(DESIGN) $(SYNTH_DIR) $(THREADS) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(LOGS)/synth.log

# layout, one checkpoint a stage
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/detail_place.odb
cts: $(RESULTS)/cts.odb

$(RESULTS)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pin_order.txt $(FLOW_COMMON)
$(RESULTS)/scan_swap.odb: $(RESULTS)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(RESULTS)/pdn.odb: $(RESULTS)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
$(RESULTS)/place.odb: $(RESULTS)/pdn.odb flow/place.tcl $(FLOW_COMMON)
$(RESULTS)/scan_stitch.odb: $(RESULTS)/place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
$(RESULTS)/detail_place.odb: $(RESULTS)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
$(RESULTS)/cts.odb: $(RESULTS)/detail_place.odb flow/cts.tcl $(FLOW_COMMON)

$(RESULTS)/%.odb:
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(LAYOUT) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

# sign-off's constraint and tap checks on the placed layout
early: $(RESULTS)/detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/detail_place.def

# own checks of the placed layout
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl --pins flow/pin_order.txt

check-floorplan: $(RESULTS)/detail_place.odb
	$(CHECK_FLOORPLAN) --def $(RESULTS)/detail_place.def --floorplan $(RESULTS)/scan_swap.def

# the same check must refuse layouts with planted faults
check-floorplan-fails:
	$(CHECK_FLOORPLAN) --rules outline,macros,pins,layers --def tests/cases/floorplan_bad.def \
	    --expect-fault "the top row wants N"
	$(CHECK_FLOORPLAN) --rules outline,macros,pins,layers --def tests/cases/floorplan_bad.def \
	    --expect-fault "stands in the keep-out"
	$(CHECK_FLOORPLAN) --rules chains --def tests/cases/scan_bad.def \
	    --expect-fault "ends on a synchronizer's first stage"

# each check of the flow must stop a stage on a planted fault
check-flow-fails: $(RESULTS)/pdn.odb
	$(LAYOUT) tests/flow/flow_checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

# pictures of the floorplan and the placement
images: $(RESULTS)/detail_place.odb
	for stage in floorplan detail_place; do \
	    DEF=$(RESULTS)/$$stage.def IMAGE=$$(realpath -m $(REPORTS))/$$stage.png QT_QPA_PLATFORM=offscreen \
	        openroad -no_splash -gui -exit scripts/layout_image.tcl > $(LOGS)/image_$$stage.log 2>&1 || exit 1; \
	done

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(SYNTH_DIR)
