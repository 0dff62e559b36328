# Tool commands for the Makefile

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis: SYNTHESIZE -out DIR -sdc FILE FILES.. writes DIR/rngcorr.v, its reference for equivalence and the reports
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT) -threads $(THREADS)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# Reference without the scan outputs, for netlists whose chains are stitched
SCAN_REFERENCE = gatesyn ref --top rngcorr $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $@.found -o

# Layout: ROUTER SCRIPT
ROUTER = laypnr -exit -no_init -no_splash -threads $(THREADS)
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# Equivalence job template
EQUIVALENCE_JOB = tools/eqcheck/job.yaml

# Simulation
SIMULATOR = poppy

# Four-state simulation of a file list, cells without timing: SIMULATE TOP FILES.f
SIMULATE = tools/simulate.sh

# Equivalence: EQUIVALENCE FOLDER NETLIST REFERENCE STAGES [scan]
EQUIVALENCE = THREADS=$(THREADS) tools/equiv.sh
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Each tool answers on this machine
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
