# Waitara-SPS: synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := waitara_sps
BUILD ?= build/flow
ECO_BUILD ?= build/eco
METAL_BUILD ?= build/metal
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
METAL_SYNTH := $(METAL_BUILD)/patched-synth
METAL_NETLIST := $(METAL_BUILD)/synth/synth.v
METAL_RESULTS := $(METAL_BUILD)/results
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_LOGS := $(METAL_BUILD)/logs

export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export NETLIST

FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/kit_vias.tcl scripts/extract_routed.tcl \
               tools/layout_options.tcl $(SDC_FILES)

include tools/tools.mk
-include murphi/model.mk

.PHONY: all ci synth floorplan place cts route finish gds layout early check-floorplan check-floorplan-fails \
        check-flow-fails check-clocks check-hold-buffers check-gds-layers own-checks check-layout-fails \
        power-sources signoff images clean-flow check-reset-domains check-reset-domains-fails

all: layout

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
route: $(RESULTS)/route_hold.odb
finish: $(RESULTS)/final.def
gds: $(RESULTS)/final.gds
layout: gds

$(RESULTS)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pin_order.txt $(FLOW_COMMON)
$(RESULTS)/scan_swap.odb: $(RESULTS)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(RESULTS)/pdn.odb: $(RESULTS)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
$(RESULTS)/place.odb: $(RESULTS)/pdn.odb flow/place.tcl $(FLOW_COMMON)
$(RESULTS)/spares.odb: $(RESULTS)/place.odb flow/spares.tcl $(FLOW_COMMON)
$(RESULTS)/scan_stitch.odb: $(RESULTS)/spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)
$(RESULTS)/detail_place.odb: $(RESULTS)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
$(RESULTS)/cts.odb: $(RESULTS)/detail_place.odb flow/cts.tcl $(FLOW_COMMON)
$(RESULTS)/global_route.odb: $(RESULTS)/cts.odb flow/global_route.tcl $(FLOW_COMMON)
$(RESULTS)/detail_route.odb: $(RESULTS)/global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
$(RESULTS)/route_hold.odb: $(RESULTS)/detail_route.odb flow/route_hold.tcl $(FLOW_COMMON)
$(RESULTS)/final.odb: $(RESULTS)/route_hold.odb flow/finish.tcl $(FLOW_COMMON)

$(RESULTS)/final.odb:
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(RESULTS)/%.odb:
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(LAYOUT) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

# DEF and netlist for sign-off, read back from the final database
$(RESULTS)/final.def: $(RESULTS)/final.odb flow/final_views.tcl
	$(LAYOUT) flow/final_views.tcl 2>&1 | tee $(LOGS)/final_views.log

# GDS: the routed DEF with the kit's cell and SRAM layouts
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_MASTERS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# $(call merge_gds,DEF,GDS)
define merge_gds
	python3 scripts/merge_gds.py --def $(1) --top $(DESIGN) --map $(PLATFORM_VIEWS)/sg13g2.map \
	    --lef $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef --lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(MACRO_MASTERS),--lef $(PLATFORM_VIEWS)/lef/$(master).lef) \
	    --gds $(KIT_LAYOUTS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(MACRO_MASTERS),--gds $(KIT_LAYOUTS)/sg13g2_sram/gds/$(master).gds) \
	    --out $(2)
endef

$(RESULTS)/final.gds: $(RESULTS)/final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@) 2>&1 | tee $(LOGS)/gds.log

# kit update ECO on the closed database
# The update is made from the installed views at build time. The ECO's stages start from
# the closed block's final database and write their own checkpoints under ECO_BUILD.
KIT_UPDATE := $(ECO_BUILD)/kit
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_FLOW := flow/eco_common.tcl flow/eco_settings.tcl $(FLOW_COMMON)
ECO_ENV = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) KIT_UPDATE=$(KIT_UPDATE) \
          ECO_START=$(RESULTS)/final.odb

.PHONY: kit-update eco eco-cells eco-route eco-route-hold eco-finish eco-changes eco-changes-fails

kit-update: $(KIT_UPDATE)/setRC.tcl

$(KIT_UPDATE)/setRC.tcl: scripts/kit_update.py
	python3 scripts/kit_update.py --views $(PLATFORM_VIEWS) \
	    --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules --out $(KIT_UPDATE)

# The ECO's reference for equivalence: the synthesized netlist with the same replacements
ECO_NETLIST := $(ECO_BUILD)/synth/synth.v

$(ECO_NETLIST): $(NETLIST) scripts/eco_netlist.py flow/eco_settings.tcl
	@mkdir -p $(dir $@)
	python3 scripts/eco_netlist.py --settings flow/eco_settings.tcl --netlist $(NETLIST) --out $@

eco-cells: $(ECO_RESULTS)/eco_cells.odb
eco-route: $(ECO_RESULTS)/eco_route.odb
eco-route-hold: $(ECO_RESULTS)/eco_route_hold.odb
eco-finish: $(ECO_RESULTS)/final.def
eco: $(ECO_RESULTS)/final.gds $(ECO_REPORTS)/eco_changes.tsv $(ECO_NETLIST)

$(ECO_RESULTS)/eco_cells.odb: $(RESULTS)/final.odb $(KIT_UPDATE)/setRC.tcl flow/eco_cells.tcl $(ECO_FLOW)
$(ECO_RESULTS)/eco_route.odb: $(ECO_RESULTS)/eco_cells.odb flow/eco_route.tcl $(ECO_FLOW)
$(ECO_RESULTS)/eco_route_hold.odb: $(ECO_RESULTS)/eco_route.odb flow/eco_route_hold.tcl $(ECO_FLOW)
$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/eco_route_hold.odb flow/eco_finish.tcl $(ECO_FLOW)

$(ECO_RESULTS)/%.odb:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) $(LAYOUT) flow/$*.tcl 2>&1 | tee $(ECO_LOGS)/$*.log

$(ECO_RESULTS)/final.odb:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) $(LAYOUT) flow/eco_finish.tcl 2>&1 | tee $(ECO_LOGS)/eco_finish.log

$(ECO_RESULTS)/final.def: $(ECO_RESULTS)/final.odb flow/final_views.tcl
	$(ECO_ENV) $(LAYOUT) flow/final_views.tcl 2>&1 | tee $(ECO_LOGS)/final_views.log

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@) 2>&1 | tee $(ECO_LOGS)/gds.log

# every changed instance with its old and new cell and place; fails on a banned cell left, a
# moved SRAM or a spare replaced, resized or removed
ECO_CHANGES = python3 scripts/eco_changes.py --banned $(KIT_UPDATE)/banned_cells.txt

$(ECO_REPORTS)/eco_changes.tsv: $(ECO_RESULTS)/final.odb scripts/eco_changes.py
	$(ECO_CHANGES) --start $(ECO_REPORTS)/eco_start_cells.tsv --final $(ECO_REPORTS)/eco_final_cells.tsv --out $@

eco-changes: $(ECO_REPORTS)/eco_changes.tsv

# the same on small lists: one with a banned cell left and an SRAM moved, one with spares
# replaced, resized and removed
ECO_CASE_BANNED = $(ECO_CHANGES) --start tests/cases/eco_start_cells.tsv --final tests/cases/eco_final_banned.tsv
ECO_CASE_SPARES = $(ECO_CHANGES) --start tests/cases/eco_start_spares.tsv --final tests/cases/eco_final_spares.tsv

eco-changes-fails: $(KIT_UPDATE)/setRC.tcl
	$(call expect_fault,$(ECO_CASE_BANNED),u_b is a banned sg13g2_o21ai_1)
	$(call expect_fault,$(ECO_CASE_BANNED),SRAM u_ram is moved)
	$(call expect_fault,$(ECO_CASE_SPARES),spare spare_00_a21oi_1_0 is replaced)
	$(call expect_fault,$(ECO_CASE_SPARES),spare spare_00_nand2_1_0 is resized)
	$(call expect_fault,$(ECO_CASE_SPARES),spare spare_00_buf_4_0 is removed)

# own checks of the ECO database, as for the closed block
$(ECO_REPORTS)/clock_arrivals_%.tsv: $(ECO_RESULTS)/final.def scripts/clock_arrivals.tcl scripts/extract_routed.tcl
	$(ECO_ENV) CORNER=$* ARRIVALS=$@ $(LAYOUT) scripts/clock_arrivals.tcl > $(ECO_LOGS)/clock_arrivals_$*.log 2>&1

.PHONY: eco-own-checks
eco-own-checks: $(ECO_REPORTS)/clock_arrivals_slow.tsv $(ECO_REPORTS)/clock_arrivals_typ.tsv \
                $(ECO_REPORTS)/clock_arrivals_fast.tsv $(ECO_RESULTS)/final.gds
	status=0; \
	$(CHECK_CLOCKS) $(ECO_REPORTS)/clock_arrivals_slow.tsv $(ECO_REPORTS)/clock_arrivals_typ.tsv \
	    $(ECO_REPORTS)/clock_arrivals_fast.tsv | tee $(ECO_REPORTS)/clocks.txt || status=1; \
	$(CHECK_HOLD) --def $(ECO_RESULTS)/final.def || status=1; \
	$(CHECK_LAYERS) $(ECO_RESULTS)/final.gds || status=1; \
	python3 scripts/check_reset_domains.py $(ECO_RESULTS)/final.v || status=1; \
	$(ECO_CHANGES) --start $(ECO_REPORTS)/eco_start_cells.tsv --final $(ECO_REPORTS)/eco_final_cells.tsv || status=1; \
	exit $$status

# Metal-only functional ECO: the patches in eco/ (RTL, bench, model and the interface
# description) applied to a copy of the released sources, with its own design JSON. The
# released RTL stays as it is, so make still rebuilds the closed database from it.
PATCHED ?= build/patched
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_SOURCES := $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*) doc/interface.rst design.json

.PHONY: patched
patched: $(PATCHED)/design.json

$(PATCHED)/design.json: $(PATCHED_SOURCES) $(ECO_PATCHES) scripts/patched_design.py
	rm -rf $(PATCHED) && mkdir -p $(PATCHED)/doc
	cp -r rtl tb model $(PATCHED)/
	cp doc/interface.rst $(PATCHED)/doc/
	for file in $(ECO_PATCHES); do \
	    patch -d $(PATCHED) -p1 --no-backup-if-mismatch --reject-file=- < $$file || exit 1; \
	done
	python3 scripts/patched_design.py --design design.json --root $(PATCHED) --out $@

# The metal ECO's reference: the patched RTL synthesized as the released RTL was, then
# given the kit update's replacements. Its stages are the hints for equivalence.
PATCHED_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PATCHED)/design.json 2>/dev/null)

$(METAL_SYNTH)/synth.v: $(PATCHED)/design.json $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(METAL_SYNTH) $(METAL_LOGS)
	$(SYNTHESIZE) $(DESIGN) $(METAL_SYNTH) $(THREADS) $(FUNC_SDC) \
	    $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) \
	    2>&1 | tee $(METAL_LOGS)/synth.log

$(METAL_NETLIST): $(METAL_SYNTH)/synth.v scripts/eco_netlist.py flow/eco_settings.tcl
	@mkdir -p $(dir $@)
	python3 scripts/eco_netlist.py --settings flow/eco_settings.tcl --netlist $< --out $@

# The change is made on the kit update ECO's final database by scripted stages that
# connect spare cells in place and route only the nets that changed.
METAL_FLOW := flow/metal_settings.tcl $(ECO_FLOW)
METAL_ENV = RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS) KIT_UPDATE=$(KIT_UPDATE) \
            ECO_START=$(RESULTS)/final.odb METAL_START=$(ECO_RESULTS)/final.odb \
            METAL_REFERENCE=$(METAL_NETLIST)

.PHONY: metal metal-cells metal-route metal-finish metal-netlist
metal-netlist: $(METAL_NETLIST)
metal-cells: $(METAL_RESULTS)/metal_cells.odb
metal-route: $(METAL_RESULTS)/metal_route.odb
metal-finish: $(METAL_RESULTS)/final.def
metal: $(METAL_RESULTS)/final.gds $(METAL_NETLIST)

$(METAL_RESULTS)/metal_cells.odb: $(ECO_RESULTS)/final.odb $(METAL_NETLIST) flow/metal_cells.tcl $(METAL_FLOW)
$(METAL_RESULTS)/metal_route.odb: $(METAL_RESULTS)/metal_cells.odb flow/metal_route.tcl $(METAL_FLOW)
$(METAL_RESULTS)/final.odb: $(METAL_RESULTS)/metal_route.odb flow/metal_finish.tcl $(METAL_FLOW)

$(METAL_RESULTS)/%.odb:
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(METAL_ENV) $(LAYOUT) flow/$*.tcl 2>&1 | tee $(METAL_LOGS)/$*.log

$(METAL_RESULTS)/final.odb:
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(METAL_ENV) $(LAYOUT) flow/metal_finish.tcl 2>&1 | tee $(METAL_LOGS)/metal_finish.log

$(METAL_RESULTS)/final.def: $(METAL_RESULTS)/final.odb flow/final_views.tcl
	$(METAL_ENV) $(LAYOUT) flow/final_views.tcl 2>&1 | tee $(METAL_LOGS)/final_views.log

$(METAL_RESULTS)/final.gds: $(METAL_RESULTS)/final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@) 2>&1 | tee $(METAL_LOGS)/gds.log

# own checks of the metal ECO database, as for the other two
$(METAL_REPORTS)/clock_arrivals_%.tsv: $(METAL_RESULTS)/final.def scripts/clock_arrivals.tcl scripts/extract_routed.tcl
	$(METAL_ENV) CORNER=$* ARRIVALS=$@ $(LAYOUT) scripts/clock_arrivals.tcl > $(METAL_LOGS)/clock_arrivals_$*.log 2>&1

.PHONY: metal-own-checks
metal-own-checks: $(METAL_REPORTS)/clock_arrivals_slow.tsv $(METAL_REPORTS)/clock_arrivals_typ.tsv \
                  $(METAL_REPORTS)/clock_arrivals_fast.tsv $(METAL_RESULTS)/final.gds
	status=0; \
	$(CHECK_CLOCKS) $(METAL_REPORTS)/clock_arrivals_slow.tsv $(METAL_REPORTS)/clock_arrivals_typ.tsv \
	    $(METAL_REPORTS)/clock_arrivals_fast.tsv | tee $(METAL_REPORTS)/clocks.txt || status=1; \
	$(CHECK_HOLD) --def $(METAL_RESULTS)/final.def || status=1; \
	$(CHECK_LAYERS) $(METAL_RESULTS)/final.gds || status=1; \
	python3 scripts/check_reset_domains.py $(METAL_RESULTS)/final.v || status=1; \
	$(METAL_CHANGES) --before $(ECO_RESULTS)/final.def --after $(METAL_RESULTS)/final.def \
	    --connections $(METAL_REPORTS)/metal_connections.tsv || status=1; \
	exit $$status

# The metal ECO's changes against the kit update ECO's layout: pins connected anew, rewired
# nets and changed masks. Fails on a cell added, removed, resized or moved, and warns on a
# changed mask outside Metal1 to Metal3.
METAL_CHANGES = python3 scripts/metal_changes.py --tech-lef $(TECH_LEF)
METAL_CASE = $(METAL_CHANGES) --before tests/cases/metal_before.def --connections tests/cases/metal_connections.tsv

.PHONY: metal-changes-fails

# the same on a small pair, which passes with a warning for Metal4, and on a copy of its
# after DEF with one cell moved
metal-changes-fails:
	$(METAL_CASE) --after tests/cases/metal_after.def
	$(call expect_fault,$(METAL_CASE) --after tests/cases/metal_after_moved.def,moved: u_drv)

# the service-state cases of the patched bench: failing on the released RTL, passing on the
# patched copy (outside CI)
.PHONY: service-cases
service-cases: patched
	bash tests/review/service_state_cases.sh

# design review cases: each covering bench run must fail on the plan's old behaviour,
# put back into a copy of the RTL by a patch (about 20 minutes, outside CI)
.PHONY: review-cases
review-cases:
	bash tests/review/review_cases.sh

# Bounded proof of the read window (requirement 3) on the merge selector and the egress
# unpacker of rtl/, as the top connects them (tests/formal/README.rst). About 15 minutes
# on three threads, outside CI. The solver's folders are build/formal-window/bmc and cover.
FORMAL_WINDOW := build/formal-window
FORMAL_WINDOW_RTL := rtl/clock_gate.sv rtl/head_queue.sv rtl/merge_selector.sv rtl/egress_unpacker.sv

.PHONY: formal-window
formal-window:
	rm -rf $(FORMAL_WINDOW) && mkdir -p $(FORMAL_WINDOW)
	python3 tests/formal/boolean_sva.py --out $(FORMAL_WINDOW)/rtl --same rtl/waitara_sps.sv:first_beat_in_time \
	    $(FORMAL_WINDOW_RTL) tests/formal/window_harness.sv | tee $(FORMAL_WINDOW)/assertions.txt
	sby -f -d $(FORMAL_WINDOW)/cover tests/formal/window.sby cover > $(FORMAL_WINDOW)/cover.log 2>&1 & \
	sby -f -d $(FORMAL_WINDOW)/bmc tests/formal/window.sby bmc > $(FORMAL_WINDOW)/bmc.log 2>&1; \
	wait
	python3 tests/formal/window_verdict.py --run $(FORMAL_WINDOW)/bmc --cover $(FORMAL_WINDOW)/cover \
	    --assertions $(FORMAL_WINDOW)/assertions.txt | tee $(FORMAL_WINDOW)/verdict.txt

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

# Reset domains: every flop is cleared only by its own clock's synchronized reset, which
# the sign-off crossing check does not judge. RESET_NETLIST picks the netlist.
RESET_NETLIST ?= $(NETLIST)

check-reset-domains: $(RESET_NETLIST)
	python3 scripts/check_reset_domains.py $(RESET_NETLIST)

# the same check on a copy with one core-side flop of path A cleared by path A's reset
check-reset-domains-fails: $(NETLIST)
	python3 tests/rdc/cross_reset.py --netlist $(NETLIST) --out $(SYNTH_DIR)/cross_reset.v
	$(call expect_fault,python3 scripts/check_reset_domains.py $(SYNTH_DIR)/cross_reset.v,is reset from u_rx_a.u_rx_reset)

# own checks of the finished layout
SRAM_LEFS := $(foreach master,$(MACRO_MASTERS),--lef $(PLATFORM_VIEWS)/lef/$(master).lef)
CLOCK_PERIODS := --period clk_core=11.428 --period clk_rx_a=6.4 --period clk_rx_b=6.4
CHECK_CLOCKS := python3 scripts/check_clocks.py $(CLOCK_PERIODS)
CHECK_HOLD := python3 scripts/check_hold_buffers.py --lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
CHECK_LAYERS := python3 scripts/check_gds_layers.py --top $(DESIGN)

own-checks: check-clocks check-hold-buffers check-gds-layers

$(REPORTS)/clock_arrivals_%.tsv: $(RESULTS)/final.def scripts/clock_arrivals.tcl scripts/extract_routed.tcl
	CORNER=$* ARRIVALS=$@ $(LAYOUT) scripts/clock_arrivals.tcl > $(LOGS)/clock_arrivals_$*.log 2>&1

check-clocks: $(REPORTS)/clock_arrivals_slow.tsv $(REPORTS)/clock_arrivals_typ.tsv $(REPORTS)/clock_arrivals_fast.tsv
	$(CHECK_CLOCKS) $^ | tee $(REPORTS)/clocks.txt

check-hold-buffers: $(RESULTS)/final.def
	$(CHECK_HOLD) --def $<

check-gds-layers: $(RESULTS)/final.gds
	$(CHECK_LAYERS) $<

# Each own check must fail on its planted fault, with exit code 1 and the fault named.
# $(call expect_fault,COMMAND,TEXT)
define expect_fault
	output=$$($(1) 2>&1); status=$$?; echo "$$output"; \
	    if [ $$status -ne 1 ] || ! grep -q "$(2)" <<< "$$output"; then \
	        echo "MISSED: the check passed or failed otherwise (exit $$status)"; exit 1; fi
endef

check-layout-fails:
	$(call expect_fault,$(CHECK_CLOCKS) --corners slow tests/cases/clock_arrivals_bad.tsv,clk_core at slow: insertion)
	$(call expect_fault,$(CHECK_CLOCKS) --corners slow tests/cases/clock_arrivals_bad.tsv,off its read data registers)
	$(call expect_fault,$(CHECK_HOLD) --def tests/cases/hold_heavy.def,hold buffers take)
	$(call expect_fault,$(CHECK_LAYERS) tests/cases/topmetal2.gds,shapes on TopMetal2)

# Supply feed points for sign-off's IR drop: where the chip's TopMetal2 straps, TM2_PITCH apart
# for each net, cross the block's TopMetal1 straps. Written into the [power] table.
TM2_PITCH ?= 150
power-sources: $(RESULTS)/final.def
	python3 scripts/power_sources.py --def $< --config signoff/$(DESIGN).common.toml --pitch $(TM2_PITCH)

# sign-off of the finished layout, built from the sources, with the own checks, then the kit
# update ECO on that layout and the metal-only ECO on the kit update's, each with its own
# checks, then the release runs of all three levels, each in its own folder, and the
# hand-off. The release runs go one after the other: side by side on 7 cores each they
# needed 47.7 GB of memory and 8.2 GB of swap (runs/release_first.rst), over the machine's
# 47 GB, since each run's own process grows to 16.5 GB and each DRC rule part is a KLayout
# process of up to 7.3 GB.
SIGNOFF_THREADS ?= 14
SIGNOFF_OUT ?= build/signoff

signoff: layout
	status=0; \
	$(MAKE) own-checks check-layout-fails || status=1; \
	$(MAKE) check-reset-domains RESET_NETLIST=$(RESULTS)/final.v check-reset-domains-fails || status=1; \
	$(MAKE) scan-shift scan-shift-fails xprop xprop-fails || status=1; \
	$(MAKE) eco equivalence-eco eco-changes-fails eco-own-checks || status=1; \
	$(MAKE) scan-shift xprop-netlist NETLIST=$(ECO_RESULTS)/final.v SIM_WORK=build/sim-eco || status=1; \
	$(MAKE) metal equivalence-metal metal-own-checks metal-changes-fails || status=1; \
	$(MAKE) scan-shift xprop-netlist NETLIST=$(METAL_RESULTS)/final.v SIM_WORK=build/sim-metal || status=1; \
	$(MAKE) release-runs || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# the release runs alone, on the layouts as built; each writes its log beside its folder
# and ends in its verdict line
.PHONY: release-runs
release-runs:
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for name in $(DESIGN) $(DESIGN)_eco $(DESIGN)_metal_eco; do \
	    signoff run signoff/$$name.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$name \
	        > $(SIGNOFF_OUT)/$$name.log 2>&1 || status=1; \
	    tail -n 1 $(SIGNOFF_OUT)/$$name.log; \
	done; \
	exit $$status

# Hand-off sets, one a level: the block as closed, after the kit update ECO and after the
# metal-only ECO. Each holds the GDS, the LEF abstract of the L, Liberty models and SPEF at
# each corner (each corner in a session of its own), the routed netlist, the standalone
# constraints, the reports of its release run and, for the two ECOs, their change list. The
# scratch files of a set stay in HANDOFF_WORK, so a set holds only what is handed over.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_SETS ?= closed eco metal
CORNER_NAMES := slow typ fast
STA ?= sta

# layout, environment, cell Liberty and release run of each set
SET_RESULTS_closed = $(RESULTS)
SET_ENV_closed =
SET_LIB_closed = $(PLATFORM_VIEWS)/lib
SET_RUN_closed = $(SIGNOFF_OUT)/$(DESIGN)
SET_RESULTS_eco = $(ECO_RESULTS)
SET_ENV_eco = $(ECO_ENV)
SET_LIB_eco = $(KIT_UPDATE)/lib
SET_RUN_eco = $(SIGNOFF_OUT)/$(DESIGN)_eco
SET_RESULTS_metal = $(METAL_RESULTS)
SET_ENV_metal = $(METAL_ENV)
SET_LIB_metal = $(KIT_UPDATE)/lib
SET_RUN_metal = $(SIGNOFF_OUT)/$(DESIGN)_metal_eco

TECH_LEF := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef
LEF_LAYERS := --free-layer TopMetal2
CHECK_LEF = python3 scripts/check_lef.py --tech $(TECH_LEF) $(LEF_LAYERS) \
            $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,--cover-layer $(layer))

# Liberty of the kit at each corner, for timing the block itself
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# $(call kit_libs,CELL_LIB_DIR)
kit_libs = $(foreach corner,$(CORNER_NAMES),--liberty $(corner)=$(1)/sg13g2_stdcell_$(CELL_CORNER_$(corner)).lib \
           $(foreach master,$(MACRO_MASTERS),--liberty $(corner)=$(PLATFORM_VIEWS)/lib/$(master)_$(SRAM_CORNER_$(corner)).lib))

# Each mode's SDC for the set, with every file it sources inlined and the port budgets'
# reference pins as the sign-off command's helper picks them on the set's SPEF: once in a
# session of all three corners, whose pins the SDC takes, and once for each corner alone,
# as sign-off times. Four sessions at a time.
# $(call handoff_sdc,RESULTS,OUT,WORK,ENV)
define handoff_sdc
	rm -f $(2)/*.sdc $(3)/arrivals_*
	for wave in "func:slow_typ_fast shift:slow_typ_fast func:slow func:typ" "func:fast shift:slow shift:typ shift:fast"; do \
	    jobs=""; \
	    for session in $$wave; do \
	        mode=$${session%%:*}; corners=$${session#*:}; name=$${mode}_$$corners; \
	        $(4) VIEWS_DIR=$(2) WORK_DIR=$(3) MODE=$$mode CORNERS="$${corners//_/ }" OUT=$(3)/arrivals_$$name.tsv \
	            $(STA) -no_splash -exit scripts/handoff_sdc.tcl > $(3)/arrivals_$$name.log 2>&1 & \
	        jobs="$$jobs $$!:$$name"; \
	    done; \
	    for job in $$jobs; do \
	        wait $${job%%:*} || { tail -20 $(3)/arrivals_$${job#*:}.log; exit 1; }; \
	    done; \
	done
	for mode in func shift; do \
	    python3 scripts/handoff_sdc.py --mode $$mode --arrivals $(3)/arrivals_$${mode}_*.tsv \
	        --layout $(1)/final.def --set $(notdir $(2)) --out $(2)/$$mode.sdc || exit 1; \
	done
endef

# Both modes read alone in a plain timer, at each corner, on a copy of the set's files. The
# same check must fail on the committed func.sdc, which sources the rest.
CHECK_HANDOFF_SDC = python3 scripts/check_handoff_sdc.py --sta $(STA) --jobs 3

# $(call check_handoff_sdc,OUT,WORK,CELL_LIB_DIR)
define check_handoff_sdc
	$(CHECK_HANDOFF_SDC) $(call kit_libs,$(3)) $(1)
	rm -rf $(2)/committed_sdc && mkdir -p $(2)/committed_sdc
	ln -s $$(realpath $(1))/$(DESIGN).v $$(realpath $(1))/$(DESIGN)_rc_max.spef $(2)/committed_sdc/
	cp constraints/func.sdc $(2)/committed_sdc/
	$(call expect_fault,$(CHECK_HANDOFF_SDC) $(2)/committed_sdc --corners slow --modes func \
	    $(call kit_libs,$(3)),refused: source constraints/environment.sdc)
endef

# $(call handoff_views,RESULTS,OUT,WORK,ENV,CELL_LIB_DIR)
define handoff_views
	@mkdir -p $(2)/reports $(3)
	for corner in $(CORNER_NAMES); do \
	    $(4) RESULTS_DIR=$(1) CORNER=$$corner VIEWS_DIR=$(2) WORK_DIR=$(3) $(LAYOUT) flow/handoff.tcl \
	        > $(3)/views_$$corner.log 2>&1 || { tail -20 $(3)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/lef_outline.py --lef $(3)/$(DESIGN)_bounding_box.lef --def $(1)/final.def \
	    --tech $(TECH_LEF) $(LEF_LAYERS) --out $(2)/$(DESIGN).lef
	$(CHECK_LEF) --lef $(2)/$(DESIGN).lef --def $(1)/final.def
	$(call expect_fault,$(CHECK_LEF) --lef $(3)/$(DESIGN)_bounding_box.lef --def $(1)/final.def,enters the notch)
	cp $(1)/final.gds $(2)/$(DESIGN).gds
	$(call handoff_sdc,$(1),$(2),$(3),$(4))
	$(call check_handoff_sdc,$(2),$(3),$(5))
endef

# $(call handoff_set,SET)
handoff_set = $(call handoff_views,$(SET_RESULTS_$(1)),$(HANDOFF)/$(1),$(HANDOFF_WORK)/$(1),$(SET_ENV_$(1)),$(SET_LIB_$(1)))

# Each model against the block's own port timing at its corner: the routed netlist on the
# release run's parasitics, with and without the sign-off derates. Every port's setup and
# hold must follow the derated block, and its clock to output the plain block, to within
# MODEL_TOLERANCE ns (Integration notes, Timing views). The same comparison must fail
# with one output of the slow model moved by twice the tolerance, and with models whose
# setup and hold arcs lost the derates (the plain block's figures), at the fast corner,
# where the derates move the receive checks least.
MODEL_TOLERANCE ?= 0.015
MODEL_COMPARE = python3 scripts/model_compare.py --tolerance $(MODEL_TOLERANCE)

# $(call model_ports,OUT,WORK,ENV,RUN)
define model_ports
	for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; jobs=""; \
	    for side in block block_plain model; do \
	        $(3) CORNER=$$corner VIEWS_DIR=$(1) WORK_DIR=$(2) SIDE=$$side BLOCK_SPEF=$(4)/parasitics/$${pair#*:}.spef \
	            OUT=$(2)/ports_$${side}_$$corner.tsv \
	            $(STA) -no_splash -exit scripts/model_compare.tcl > $(2)/ports_$${side}_$$corner.log 2>&1 & \
	        jobs="$$jobs $$!:$$side"; \
	    done; \
	    for job in $$jobs; do \
	        wait $${job%%:*} || { tail -20 $(2)/ports_$${job#*:}_$$corner.log; exit 1; }; \
	    done; \
	done
	$(MODEL_COMPARE) $(2)/ports_*.tsv --set $(notdir $(1)) --rst $(1)/reports/model_ports.rst
	python3 tests/cases/model_offset.py --tsv $(2)/ports_model_slow.tsv --port out_valid \
	    --check clock_to_output_max --tolerance $(MODEL_TOLERANCE) --out $(2)/planted/ports_model_slow.tsv
	$(call expect_fault,$(MODEL_COMPARE) $$(ls $(2)/ports_*.tsv | grep -v ports_model_slow.tsv) \
	    $(2)/planted/ports_model_slow.tsv --set $(notdir $(1)),slow: out_valid clock_to_output_max)
	python3 tests/cases/model_lost_derate.py --plain $(2)/ports_block_plain_*.tsv --out $(2)/lost_derate
	$(call expect_fault,$(MODEL_COMPARE) $(2)/ports_block_*.tsv $(2)/lost_derate/ports_model_*.tsv \
	    --set $(notdir $(1)),fast: rx_a_)
endef

# Reports of a set's release run: verdict lines with the DRC, LVS and IR-drop results,
# timing reports of every mode and corner with the worst paths, IR drop of each rail, and
# the models' port timing against the block's. The ECO sets add their change lists.
# $(call set_reports,SET)
define set_reports
	test -f $(SET_RUN_$(1))/report.json || { echo "no sign-off run in $(SET_RUN_$(1))"; exit 1; }
	mkdir -p $(HANDOFF)/$(1)/reports/timing $(HANDOFF)/$(1)/reports/ir $(HANDOFF_WORK)/$(1)
	cp $(SET_RUN_$(1))/report.json $(HANDOFF)/$(1)/reports/
	python3 scripts/signoff_summary.py $(SET_RUN_$(1)) --log $(SET_RUN_$(1)).log --out $(HANDOFF)/$(1)/reports/summary.txt
	python3 scripts/worst_paths.py $(1)=$(SET_RUN_$(1)) --rst $(HANDOFF)/$(1)/reports/worst_paths.rst \
	    > $(HANDOFF)/$(1)/reports/worst_paths.txt
	timing=$$(realpath $(HANDOFF)/$(1)/reports/timing) && cd $(SET_RUN_$(1))/timing && \
	    find . -name '*.rpt' -exec cp --parents -t $$timing {} +
	cp $(SET_RUN_$(1))/ir/*.log $(SET_RUN_$(1))/ir/*.csv $(HANDOFF)/$(1)/reports/ir/
	$(call model_ports,$(HANDOFF)/$(1),$(HANDOFF_WORK)/$(1),$(SET_ENV_$(1)),$(SET_RUN_$(1)))
	$(set_changes_$(1))
endef

# every changed instance of the kit update ECO, with its counts by kind
define set_changes_eco
	$(ECO_CHANGES) --start $(ECO_REPORTS)/eco_start_cells.tsv --final $(ECO_REPORTS)/eco_final_cells.tsv \
	    --out $(HANDOFF)/eco/eco_changes.tsv
	grep -v '^#' $(HANDOFF)/eco/eco_changes.tsv | tail -n +2 | cut -f4 | sort | uniq -c > $(HANDOFF)/eco/eco_changes_counts.txt
endef

# The metal ECO's connections, rewired nets and masks. The same check must fail on a copy
# of the metal ECO's DEF with one cell moved.
define set_changes_metal
	$(METAL_CHANGES) --before $(ECO_RESULTS)/final.def --after $(METAL_RESULTS)/final.def \
	    --connections $(METAL_REPORTS)/metal_connections.tsv --out $(HANDOFF)/metal/metal_changes.rst
	python3 tests/cases/make_metal_cases.py --def $(METAL_RESULTS)/final.def --out $(HANDOFF_WORK)/metal/final_moved.def
	$(call expect_fault,$(METAL_CHANGES) --before $(ECO_RESULTS)/final.def --after $(HANDOFF_WORK)/metal/final_moved.def \
	    --connections $(METAL_REPORTS)/metal_connections.tsv,FAULT moved: )
endef

.PHONY: handoff handoff-reports $(addprefix handoff-,$(HANDOFF_SETS)) $(addprefix handoff-reports-,$(HANDOFF_SETS))
handoff: $(addprefix handoff-,$(HANDOFF_SETS)) handoff-reports
handoff-reports: $(addprefix handoff-reports-,$(HANDOFF_SETS))

$(addprefix handoff-reports-,$(HANDOFF_SETS)): handoff-reports-%:
	$(call set_reports,$*)

handoff-closed: $(RESULTS)/final.gds
	$(call handoff_set,closed)

handoff-eco: $(ECO_RESULTS)/final.gds
	$(call handoff_set,eco)

handoff-metal: $(METAL_RESULTS)/final.gds
	$(call handoff_set,metal)

# pictures: floorplan and placement of the build, the placement density of the finished block
# and its spare clusters for the run records, and the routed block for the README
images: $(RESULTS)/final.def
	for stage in floorplan detail_place; do \
	    DEF=$(RESULTS)/$$stage.def IMAGE=$$(realpath -m $(REPORTS))/$$stage.png QT_QPA_PLATFORM=offscreen \
	        openroad -no_splash -gui -exit scripts/layout_image.tcl > $(LOGS)/image_$$stage.log 2>&1 || exit 1; \
	done
	DEF=$(RESULTS)/final.def IMAGE=$$(realpath -m runs)/placement_density.png VIEW=density WIDTH=560 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/layout_image.tcl > $(LOGS)/image_density.log 2>&1
	DEF=$(RESULTS)/final.def IMAGE=$$(realpath -m doc)/layout.png VIEW=cells WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui -exit scripts/layout_image.tcl > $(LOGS)/image_layout.log 2>&1
	DEF=$(RESULTS)/final.def IMAGE=$$(realpath -m runs)/spare_clusters.png VIEW=spares WIDTH=700 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/layout_image.tcl > $(LOGS)/image_spares.log 2>&1

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(SYNTH_DIR)

# gate-level simulation: scan shift in Verilator, reset from X in the simulator (tools/tools.mk)
# NETLIST given on the command line picks the netlist, the routed one by default. The
# work folders stay outside BUILD, whose flow may be running.
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(RESULTS)/final.v)
SIM_THREADS ?= 4
SIM_WORK ?= build/sim
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --threads $(SIM_THREADS) --chains "$(SCAN_CHAINS)"

.PHONY: scan-shift scan-shift-fails

scan-shift:
	$(SCAN_SHIFT) --netlist $(GATE_NETLIST) --work $(SIM_WORK)/scan-shift

# the same test on a copy with two neighbours of chain 3 swapped
scan-shift-fails:
	python3 tests/scan/break_chain.py --netlist $(GATE_NETLIST) --chain 3 --mode swap \
	    --out $(SIM_WORK)/scan-shift-bad/chain3_swapped.v
	$(SCAN_SHIFT) --netlist $(SIM_WORK)/scan-shift-bad/chain3_swapped.v --work $(SIM_WORK)/scan-shift-bad \
	    --expect-failure 3
