# Tool commands of the flow; the Makefile names only these variables and macros

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# Slow libraries, LVT first for units and flops
SS_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# Synthesis, set by SYNTH_* variables in the environment
SYNTH = gatesyn tools/synth.tcl

# Reference for the equivalence check: $(1) top, $(2) output, $(3) sources
make_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
  -o $(2) --findings $(2).findings $(3)

# Place and route, with the hooks in tools/pnr
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
export PNR_HOOKS = tools/pnr

# Equivalence: $(1) the job's folder, which holds its inputs in in/, $(2) the job template.
# The checker refuses paths through links, so it runs in the real folder.
run_equivalence = sed -e 's|@LIB_DIR@|$(PLATFORM_DIR)/lib/NLDM|g' -e 's|@THREADS@|$(THREADS)|g' $(2) > $(1)/job.yaml && \
  (cd $$(realpath $(1)) && eqcheck --config job.yaml)
EQUIV_JOB_TILE = tools/eqcheck/tva_tile.yaml

# Simulation and lint
SIM = poppy sim
LINT = verilator --lint-only -Wall

# Sign-off
SIGNOFF = signoff run
