# Lacombe-TVA build: synthesis, layout stages, checks and sign-off
include tools/tools.mk

SHELL := /bin/bash
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

TILE := build/tva_tile
TILE_FILES := $(call design_files,tva_tile)
TILE_STAGES := $(TILE)/2_floorplan.odb $(TILE)/3_1_start.odb $(TILE)/3_2_global.odb $(TILE)/3_3_place.odb \
               $(TILE)/4_cts.odb

.PHONY: all test lint tile-synth tile-floorplan tile-place tile-cts tile-equiv tile-views clean-tile

all: tile-place

# Lint
lint:
	$(LINT) --top-module tva_tile tb/ICGx2_ASAP7_75t_L.sv $(TILE_FILES)

# Tile synthesis
tile-synth: $(TILE)/1_synth.v

$(TILE)/1_synth.v: $(TILE_FILES) constraints/tva_tile/func.sdc tools/synth.tcl
	mkdir -p $(TILE)/synth
	SYNTH_TOP=tva_tile SYNTH_OUT=$(TILE)/synth SYNTH_FILES="$(TILE_FILES)" \
	SYNTH_SDC=constraints/tva_tile/func.sdc SYNTH_MACRO_LIBS= SYNTH_KEEP= SYNTH_BLACKBOX= \
	  $(SYNTH) > $(TILE)/synth/synth.log 2>&1 || { tail -20 $(TILE)/synth/synth.log; exit 1; }
	cp $(TILE)/synth/synth.v $@

# Tile layout stages, each from the database of the one before
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/reports/3_3_place.summary
tile-cts: $(TILE)/reports/4_cts.summary

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/lib/floorplan.tcl flow/lib/power.tcl flow/lib/scan.tcl \
                         flow/tva_tile/setup.tcl flow/tva_tile/floorplan.tcl
$(TILE)/3_1_start.odb: $(TILE)/2_floorplan.odb flow/lib/place_start.tcl
$(TILE)/3_2_global.odb: $(TILE)/3_1_start.odb flow/lib/place_global.tcl
$(TILE)/3_3_place.odb: $(TILE)/3_2_global.odb flow/lib/place_detail.tcl
$(TILE)/4_cts.odb: $(TILE)/3_3_place.odb flow/lib/cts.tcl flow/tva_tile/clock.tcl

$(TILE_STAGES): flow/lib/setup.tcl constraints/tva_tile/func.sdc $(wildcard tools/pnr/*.tcl)
	mkdir -p $(TILE)/logs
	LEVEL=tva_tile $(PNR) $(firstword $(filter flow/lib/floorplan.tcl flow/lib/place_%.tcl flow/lib/cts.tcl,$^)) \
	  > $(TILE)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(TILE)/logs/$(basename $(@F)).log; exit 1; }

$(TILE)/reports/%.summary: $(TILE)/%.odb flow/lib/report.tcl
	LEVEL=tva_tile STAGE=$* $(PNR) flow/lib/report.tcl > $(TILE)/logs/$*.report.log 2>&1 \
	  || { tail -20 $(TILE)/logs/$*.report.log; exit 1; }
	cat $@

clean-tile:
	rm -rf $(TILE)

# Equivalence of the placed tile with its RTL, scan held off
TILE_EQUIV := $(TILE)/equiv
tile-equiv: $(TILE_EQUIV)/report.json

$(TILE_EQUIV)/report.json: $(TILE)/reports/3_3_place.summary $(EQUIV_JOB_TILE) $(TILE_FILES)
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call make_reference,tva_tile,$(TILE_EQUIV)/in/ref.v,$(TILE_FILES)) > $(TILE_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(TILE_EQUIV)/ref.log; exit 1; }
	cp $(TILE)/3_3_place.equiv.v $(TILE_EQUIV)/in/net.v
	cp -r $(TILE)/synth/stages $(TILE_EQUIV)/in/stages
	$(call run_equivalence,$(TILE_EQUIV),$(EQUIV_JOB_TILE)) > $(TILE_EQUIV)/run.log 2>&1 \
	  || { tail -20 $(TILE_EQUIV)/run.log; exit 1; }
	tail -1 $(TILE_EQUIV)/run.log

# Views of the hardened tile for the top, one corner a session
tile-views: $(TILE)/views/tva_tile.lef $(TILE)/views/tva_tile_ss.lib $(TILE)/views/tva_tile_tt.lib \
            $(TILE)/views/tva_tile_ff.lib

$(TILE)/views/tva_tile_%.lib: $(TILE)/4_cts.odb flow/lib/views.tcl constraints/tva_tile/func.sdc
	LEVEL=tva_tile STAGE=4_cts CORNER=$* $(PNR) flow/lib/views.tcl > $(TILE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TILE)/logs/views_$*.log; exit 1; }

$(TILE)/views/tva_tile.lef: $(TILE)/views/tva_tile_ss.lib

# Checks of CI
test:
	bash scripts/ci_checks.sh

include flow/tva_top/top.mk
