# How each step runs: synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SLOW_LIBS := $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach master,$(SRAM_MASTERS),$(VIEWS)/lib/$(master)_slow_1p08V_125C.lib)

# synthesis: top, output folder, threads, constraints, sources
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# one layout stage: a Tcl script of the flow, run to its end on pinned threads
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# equivalence with the RTL
# eqcheck refuses paths through symbolic links, so its jobs live in the real build folder.
# Scan outputs leave both designs, and scan_en is held at 0 in mission mode.
EQ_ROOT = $(shell realpath -m $(BUILD))/eqcheck
EQ_CLOCKS := --clock clk_core --clock clk_rx_a --clock clk_rx_b

# $(call equivalence_of,NAME,NETLIST,STAGES,RTL)
define equivalence_of
	python3 tools/eqcheck_job.py --work $(EQ_ROOT)/$(1) --netlist $(2) --stages $(3) \
	    --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(EQ_CLOCKS) --remove-port scan_out --constant scan_en=0
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --threads $(THREADS) -o $(EQ_ROOT)/$(1)/in/ref.v $(4)
	cd $(EQ_ROOT)/$(1) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
endef

# $(call equivalence,NAME,NETLIST): against the released RTL
equivalence = $(call equivalence_of,$(1),$(2),$(SYNTH_DIR)/stages,$(RTL_FILES))

.PHONY: equivalence equivalence-synth equivalence-place equivalence-eco equivalence-metal

equivalence: equivalence-synth equivalence-place

# the synthesized netlist
equivalence-synth: $(NETLIST)
	$(call equivalence,synth,$(NETLIST))

# the placed netlist, with scan flops and repair
equivalence-place: $(RESULTS)/detail_place.odb
	$(call equivalence,place,$(RESULTS)/detail_place.v)

# the ECO's reference: the synthesized netlist with the kit update's replacements
equivalence-eco: $(ECO_BUILD)/synth/synth.v
	$(call equivalence,eco,$(ECO_BUILD)/synth/synth.v)

# the metal ECO's routed netlist against the patched RTL, with the patched synthesis as hints
equivalence-metal: $(METAL_RESULTS)/final.def
	$(call equivalence_of,metal,$(METAL_RESULTS)/final.v,$(METAL_SYNTH)/stages,$(PATCHED_RTL))

# four-state reset check (Poppy), from X, with the kit's cell and SRAM models
# The SRAM models need FUNCTIONAL: without their timing checks, the delayed copies of
# their inputs would stay undriven.
POPPY ?= poppy
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(master).v)
XPROP_BENCH := tests/xprop/xprop_tb.sv
XPROP = $(POPPY) sim --top xprop_tb -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
        --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(addprefix -v ,$(KIT_MODELS))
XPROP_BAD = $(SIM_WORK)/xprop-bad/out_valid_unreset.v

.PHONY: xprop xprop-rtl xprop-netlist xprop-fails

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	$(XPROP) $(RTL_FILES) $(XPROP_BENCH)

xprop-netlist:
	$(XPROP) $(GATE_NETLIST) $(XPROP_BENCH)

# the same check on a netlist whose out_valid register is never reset
xprop-fails:
	python3 tests/xprop/untie_reset.py --netlist $(GATE_NETLIST) --port out_valid --out $(XPROP_BAD)
	$(call expect_fault,$(XPROP) $(XPROP_BAD) $(XPROP_BENCH),xprop: FAILED.* out_valid)
