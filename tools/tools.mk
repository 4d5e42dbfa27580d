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

# $(call equivalence,NAME,NETLIST)
define equivalence
	python3 tools/eqcheck_job.py --work $(EQ_ROOT)/$(1) --netlist $(2) --stages $(SYNTH_DIR)/stages \
	    --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(EQ_CLOCKS) --remove-port scan_out --constant scan_en=0
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --threads $(THREADS) -o $(EQ_ROOT)/$(1)/in/ref.v $(RTL_FILES)
	cd $(EQ_ROOT)/$(1) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
endef

.PHONY: equivalence equivalence-synth equivalence-place

equivalence: equivalence-synth equivalence-place

# the synthesized netlist
equivalence-synth: $(NETLIST)
	$(call equivalence,synth,$(NETLIST))

# the placed netlist, with scan flops and repair
equivalence-place: $(RESULTS)/detail_place.odb
	$(call equivalence,place,$(RESULTS)/detail_place.v)
