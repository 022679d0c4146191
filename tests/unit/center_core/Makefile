# Smoke testbench of the center core: make builds the vectors and both benches and runs every case
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/center_core
RTL := $(ROOT)/rtl
PYTHON ?= python3
JOBS ?= 4

SOURCES := $(RTL)/tva_pkg.sv $(RTL)/tva_tables_pkg.sv $(RTL)/tva_math_pkg.sv \
           $(RTL)/tva_prefix_add.sv $(RTL)/tva_add4.sv $(RTL)/tva_prob.sv $(RTL)/tva_lse.sv \
           $(RTL)/tva_sram_256x32.sv $(RTL)/models/fakeram7_256x32.sv \
           $(sort $(wildcard $(RTL)/tva_core_*.sv)) $(RTL)/tva_center_core.sv

CASES := smoke deep worst random8 round
BENCH := $(BUILD)/obj/Vtb_center_core
ROUND := $(BUILD)/round_obj/Vtb_score_round

.PHONY: run lint clean
run: $(BENCH) $(ROUND) $(CASES:%=$(BUILD)/%.hex)
	cd $(ROOT) && $(ROUND) +vectors=$(BUILD)/round.hex
	cd $(ROOT) && $(BENCH) +vectors=$(BUILD)/smoke.hex +heads=7
	cd $(ROOT) && $(BENCH) +vectors=$(BUILD)/smoke.hex +heads=7 +stress=1 +hub_lat=9 +seed=2
	cd $(ROOT) && $(BENCH) +vectors=$(BUILD)/deep.hex +heads=2 +stress=1 +seed=3
	cd $(ROOT) && $(BENCH) +vectors=$(BUILD)/worst.hex +heads=4 +stress=1 +hub_lat=4 +seed=4
	cd $(ROOT) && $(BENCH) +vectors=$(BUILD)/worst.hex +heads=4
	cd $(ROOT) && $(BENCH) +vectors=$(BUILD)/random8.hex +heads=4

$(BUILD)/%.hex: gen_vectors.py $(ROOT)/model/tva_arith.py
	$(PYTHON) gen_vectors.py --out $(BUILD) $*

$(BENCH): $(SOURCES) tb_center_core.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_center_core \
	  -Mdir $(BUILD)/obj -o Vtb_center_core $^

$(ROUND): $(RTL)/tva_pkg.sv $(RTL)/tva_prefix_add.sv $(RTL)/tva_add4.sv $(RTL)/tva_core_lzc.sv $(RTL)/tva_core_sum.sv $(RTL)/tva_core_round.sv tb_score_round.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_score_round \
	  -Mdir $(BUILD)/round_obj -o Vtb_score_round $^

lint:
	verilator --lint-only -Wall --top-module tva_center_core $(SOURCES)

clean:
	rm -rf $(BUILD)
