# Top level through placement, included by the Makefile after tools/tools.mk

TOP := build/tva_top
TOP_FILES := $(call design_files,tva_top)
TOP_STAGES := $(TOP)/2_floorplan.odb $(TOP)/3_1_start.odb $(TOP)/3_2_global.odb $(TOP)/3_3_place.odb
TOP_MEMORIES := $(addprefix $(LIB_DIR)/,fakeram7_64x256.lib fakeram7_256x32.lib fakeram7_64x28.lib fakeregfile_64x64.lib)

# The tile enters as a block, by the LEF and Liberty views of its own run
TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,tva_tile.lef tva_tile_ss.lib tva_tile_ff.lib)
export TILE_VIEWS

.PHONY: top-synth top-floorplan top-place top-check top-congestion top-picture clean-top \
        top-cts top-route top-final top-gds top-clocks top-final-clocks top-routed-picture top-views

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
                      flow/tva_top/sites.tcl flow/tva_top/anchors.tcl flow/tva_top/egress.tcl \
                      flow/tva_top/repeaters.tcl
$(TOP)/3_2_global.odb: $(TOP)/3_1_start.odb flow/lib/place_global.tcl
$(TOP)/3_3_place.odb: $(TOP)/3_2_global.odb flow/lib/place_detail.tcl

$(TOP_STAGES): flow/lib/setup.tcl flow/lib/technology.tcl flow/tva_top/setup.tcl constraints/tva_top/func.sdc constraints/tva_top/flow.sdc $(TILE_VIEW_FILES)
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

doc/tva_top_placed.png: $(TOP)/reports/3_3_place.summary flow/lib/picture.tcl
	LEVEL=tva_top STAGE=3_3_place PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# Clock trees and the repairs behind them
top-cts: $(TOP)/reports/4_cts.summary

$(TOP)/4_cts.odb: $(TOP)/3_3_place.odb flow/tva_top/cts.tcl flow/tva_top/clock.tcl flow/tva_top/clock_arrivals.tcl flow/lib/scan.tcl \
                  flow/tva_top/port_registers.tcl flow/lib/setup.tcl flow/lib/technology.tcl \
                  flow/tva_top/setup.tcl constraints/tva_top/func.sdc constraints/tva_top/flow.sdc
	LEVEL=tva_top $(PNR) flow/tva_top/cts.tcl > $(TOP)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(TOP)/logs/4_cts.log; exit 1; }

# Clock arrivals, one corner a session, of the clock tree stage and of the final layout
top-clocks: $(TOP)/reports/4_cts.clocks
top-final-clocks: $(TOP)/reports/6_final.clocks

$(TOP)/reports/%.clocks: $(TOP)/%.odb flow/tva_top/clock_report.tcl
	for corner in ss ff; do \
	  LEVEL=tva_top STAGE=$* CORNER=$$corner $(PNR) flow/tva_top/clock_report.tcl > $(TOP)/logs/$*.clock_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/logs/$*.clock_$$corner.log; exit 1; }; \
	done
	cat $(TOP)/reports/$*.clock_ss.rpt $(TOP)/reports/$*.clock_ff.rpt > $@

# Routing and finishing
TOP_ROUTE_STAGES := $(TOP)/5_1_grt.odb $(TOP)/5_2_route.odb $(TOP)/5_3_fill.odb $(TOP)/5_4_eco.odb $(TOP)/6_final.odb

top-route: $(TOP)/reports/5_1_grt.summary $(TOP)/reports/5_2_route.summary
top-final: $(TOP)/reports/6_final.summary
	$(call final_check,$(TOP))

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/tva_top/route_global.tcl flow/tva_top/clock_balance.tcl flow/lib/hold_fix.tcl flow/lib/hold_trim.tcl $(STAGE_HOOKS)
$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/tva_top/route_detail.tcl
$(TOP)/5_3_fill.odb: $(TOP)/5_2_route.odb flow/lib/fill.tcl
$(TOP)/5_4_eco.odb: $(TOP)/5_3_fill.odb flow/tva_top/eco.tcl flow/lib/hold_fix.tcl flow/lib/extract.tcl flow/tva_top/clock_arrivals.tcl \
                   flow/tva_top/port_registers.tcl
$(TOP)/6_final.odb: $(TOP)/5_4_eco.odb flow/lib/final.tcl

$(TOP_ROUTE_STAGES): flow/lib/setup.tcl flow/lib/technology.tcl flow/tva_top/setup.tcl constraints/tva_top/func.sdc constraints/tva_top/flow.sdc
	LEVEL=tva_top $(PNR) $(firstword $(filter flow/tva_top/route_global.tcl flow/tva_top/route_detail.tcl \
	  flow/lib/fill.tcl flow/tva_top/eco.tcl flow/lib/final.tcl,$^)) > $(TOP)/logs/$(basename $(@F)).log 2>&1 \
	  || { tail -20 $(TOP)/logs/$(basename $(@F)).log; exit 1; }

# The final stage and its report write the DEF and netlist, as for the tile, and
# the parasitics come from the DEF. The report keeps its status, as for the tile.
$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/reports/6_final.summary
$(TOP)/6_final.spef: $(TOP)/6_final.odb flow/lib/extract.tcl flow/lib/technology.tcl
	LEVEL=tva_top DEF=$(TOP)/6_final.def SPEF=$@ $(EXTRACT) > $(TOP)/logs/6_final.extract.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_final.extract.log; exit 1; }
$(TOP)/reports/6_final.summary: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/lib/report.tcl
	mkdir -p $(@D) $(TOP)/logs
	LEVEL=tva_top STAGE=6_final $(PNR) flow/lib/report.tcl > $(TOP)/logs/6_final.report.log 2>&1; \
	  echo $$? > $(TOP)/reports/6_final.status

# GDS with the routed tile's own layout. The memories have none in the kit and stay
# empty cells.
TOP_MEMORY_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram7_256x32.lef fakeram7_64x28.lef \
  fakeregfile_64x64.lef)
top-gds: $(TOP)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/reports/6_final.summary $(TILE)/6_final.gds scripts/def2gds.py
	$(call def_to_gds,$<,$@,$(TOP_MEMORY_LEFS) $(TILE_VIEWS)/tva_tile.lef,$(TILE)/6_final.gds) \
	  > $(TOP)/logs/6_final.gds.log 2>&1 || { tail -20 $(TOP)/logs/6_final.gds.log; exit 1; }
	tail -1 $(TOP)/logs/6_final.gds.log

# Views of the routed top, the hard macro as the chip sees it, with the tile's views
# as its blocks. One corner a session, as for the tile.
TOP_HANDOFF := $(addprefix $(TOP)/views/tva_top,.lef .v .gds _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
TOP_VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(TOP)/reports/views_$(corner).check.summary)
top-views: $(TOP_HANDOFF) $(TOP_VIEW_CHECKS)

$(TOP)/views/tva_top_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TILE_VIEWS)/tva_tile_%.lib $(TILE_VIEWS)/tva_tile.lef \
                            flow/lib/views.tcl flow/lib/setup.tcl flow/tva_top/setup.tcl constraints/tva_top/func.sdc \
                            tools/pnr/views.tcl
	mkdir -p $(TOP)/views $(TOP)/logs
	LEVEL=tva_top CORNER=$* $(PNR) flow/lib/views.tcl > $(TOP)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/views_$*.log; exit 1; }

$(TOP)/views/tva_top.lef: $(TOP)/views/tva_top_ss.lib

$(TOP)/views/tva_top_%.spef: $(TOP)/6_final.spef
	mkdir -p $(@D)
	cp $< $@
$(TOP)/views/tva_top.v: $(TOP)/6_final.v
	mkdir -p $(@D)
	cp $< $@
$(TOP)/views/tva_top.gds: $(TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(TOP)/views/tva_top_%.sdc: constraints/tva_top/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(TOP)/reports/views_%.check.summary: $(TOP)/views/tva_top_%.lib $(TOP)/6_final.v $(TOP)/6_final.spef \
                                      $(TILE_VIEWS)/tva_tile_%.lib scripts/check_views.tcl
	LEVEL=tva_top CORNER=$* sta -no_init -exit scripts/check_views.tcl > $(TOP)/logs/views_$*.check.log 2>&1 \
	  || { tail -n 1 $(TOP)/reports/views_$*.check.rpt; rm -f $@; exit 1; }
	cat $@

# Picture of the routed top, from the final DEF
top-routed-picture: doc/tva_top_routed.png

doc/tva_top_routed.png: $(TOP)/6_final.def flow/lib/picture.tcl
	LEVEL=tva_top STAGE=6_final PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture_routed.log; exit 1; }

clean-top:
	rm -rf $(TOP)
