# Top level through placement, included by the Makefile after tools/tools.mk

TOP := build/tva_top
TOP_FILES := $(call design_files,tva_top)
TOP_STAGES := $(TOP)/2_floorplan.odb $(TOP)/3_1_start.odb $(TOP)/3_2_global.odb $(TOP)/3_3_place.odb
TOP_MEMORIES := $(addprefix $(LIB_DIR)/,fakeram7_64x256.lib fakeram7_256x32.lib fakeram7_64x28.lib fakeregfile_64x64.lib)

# The tile enters as a block, by the LEF and Liberty views of its own run
TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,tva_tile.lef tva_tile_ss.lib tva_tile_ff.lib)
export TILE_VIEWS

.PHONY: top-synth top-floorplan top-place top-check top-congestion top-picture clean-top

# Top synthesis, the tile timed by its slow view
top-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.v: $(TOP_FILES) $(TILE_VIEWS)/tva_tile_ss.lib constraints/tva_top/func.sdc tools/synth.tcl
	mkdir -p $(TOP)/synth
	SYNTH_TOP=tva_top SYNTH_OUT=$(TOP)/synth SYNTH_FILES="$(TOP_FILES)" \
	SYNTH_SDC=constraints/tva_top/func.sdc SYNTH_MACRO_LIBS="$(TOP_MEMORIES) $(TILE_VIEWS)/tva_tile_ss.lib" \
	SYNTH_KEEP= SYNTH_BLACKBOX=tva_tile \
	  $(SYNTH) > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	cp $(TOP)/synth/synth.v $@

# Top layout stages, each from the database of the one before
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/reports/3_3_place.summary

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/tva_top/floorplan.tcl flow/tva_top/pins.tcl \
                        flow/tva_top/power.tcl flow/lib/scan.tcl
$(TOP)/3_1_start.odb: $(TOP)/2_floorplan.odb flow/tva_top/place_start.tcl flow/tva_top/scan.tcl \
                      flow/tva_top/sites.tcl
$(TOP)/3_2_global.odb: $(TOP)/3_1_start.odb flow/lib/place_global.tcl
$(TOP)/3_3_place.odb: $(TOP)/3_2_global.odb flow/lib/place_detail.tcl

$(TOP_STAGES): flow/lib/setup.tcl flow/tva_top/setup.tcl constraints/tva_top/func.sdc $(TILE_VIEW_FILES)
	mkdir -p $(TOP)/logs
	LEVEL=tva_top $(PNR) $(firstword $(filter flow/tva_top/floorplan.tcl flow/tva_top/place_start.tcl \
	  flow/lib/place_%.tcl,$^)) > $(TOP)/logs/$(basename $(@F)).log 2>&1 \
	  || { tail -20 $(TOP)/logs/$(basename $(@F)).log; exit 1; }

$(TOP)/reports/%.summary: $(TOP)/%.odb flow/lib/report.tcl
	LEVEL=tva_top STAGE=$* $(PNR) flow/lib/report.tcl > $(TOP)/logs/$*.report.log 2>&1 \
	  || { tail -20 $(TOP)/logs/$*.report.log; exit 1; }
	cat $@

# Placed top against the floorplan and scan targets. The DEF is no prerequisite,
# so that the check never reruns the layout stages.
top-check:
	python3 scripts/check_layout.py tva_top $(TOP)/3_3_place.def

# Global route of the placed top, for overflow and timing on routed wires
top-congestion: $(TOP)/reports/3_4_route.summary

$(TOP)/reports/3_4_route.summary: $(TOP)/3_3_place.odb flow/tva_top/congestion.tcl
	LEVEL=tva_top $(PNR) flow/tva_top/congestion.tcl > $(TOP)/logs/3_4_congestion.log 2>&1 \
	  || { tail -20 $(TOP)/logs/3_4_congestion.log; exit 1; }

# Picture of the placed top, from its DEF
top-picture: doc/tva_top_placed.png

doc/tva_top_placed.png: $(TOP)/reports/3_3_place.summary flow/tva_top/picture.tcl
	LEVEL=tva_top STAGE=3_3_place PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/tva_top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP)
