# Lacombe-TVA build: synthesis, layout stages, checks and sign-off
include tools/tools.mk

SHELL := /bin/bash
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Parasitics in a session of the open tools, from a level's DEF
EXTRACT = openroad -threads $(THREADS) -no_init -no_splash -exit flow/lib/extract.tcl

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

TILE := build/tva_tile
# Hooks of the layout stages; the views' own hook changes no layout
STAGE_HOOKS := $(filter-out tools/pnr/views.tcl,$(wildcard tools/pnr/*.tcl))
TILE_FILES := $(call design_files,tva_tile)
TILE_STAGES := $(TILE)/2_floorplan.odb $(TILE)/3_1_start.odb $(TILE)/3_2_global.odb $(TILE)/3_3_place.odb \
               $(TILE)/4_cts.odb

.PHONY: all test lint tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-gds tile-equiv tile-views tile-picture gds-pictures \
        clean-tile views check-views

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
$(TILE)/4_cts.odb: $(TILE)/3_3_place.odb flow/lib/cts.tcl flow/tva_tile/clock.tcl flow/lib/scan.tcl

$(TILE_STAGES): flow/lib/setup.tcl flow/lib/technology.tcl constraints/tva_tile/func.sdc $(STAGE_HOOKS)
	mkdir -p $(TILE)/logs
	LEVEL=tva_tile $(PNR) $(firstword $(filter flow/lib/floorplan.tcl flow/lib/place_%.tcl flow/lib/cts.tcl,$^)) \
	  > $(TILE)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(TILE)/logs/$(basename $(@F)).log; exit 1; }

# Tile routing and finishing, from the clock tree on
TILE_ROUTE_STAGES := $(TILE)/5_1_grt.odb $(TILE)/5_2_route.odb $(TILE)/5_3_fill.odb $(TILE)/6_final.odb

tile-route: $(TILE)/reports/5_1_grt.summary $(TILE)/reports/5_2_route.summary
tile-final: $(TILE)/reports/5_3_fill.summary $(TILE)/reports/6_final.summary
	$(call final_check,$(TILE))

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb flow/lib/route_global.tcl flow/lib/hold_fix.tcl flow/lib/hold_trim.tcl
$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb flow/lib/route_detail.tcl
$(TILE)/5_3_fill.odb: $(TILE)/5_2_route.odb flow/lib/fill.tcl
$(TILE)/6_final.odb: $(TILE)/5_3_fill.odb flow/lib/final.tcl

$(TILE_ROUTE_STAGES): flow/lib/setup.tcl flow/lib/technology.tcl flow/tva_tile/setup.tcl constraints/tva_tile/func.sdc $(STAGE_HOOKS)
	mkdir -p $(TILE)/logs
	LEVEL=tva_tile $(PNR) $(firstword $(filter flow/lib/route_%.tcl flow/lib/fill.tcl flow/lib/final.tcl,$^)) \
	  > $(TILE)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(TILE)/logs/$(basename $(@F)).log; exit 1; }

# The final stage writes its DEF and netlist beside the database, and its report
# writes them again. The parasitics come from the DEF in a session of the open
# tools, because the router's own extraction read the top's wires 47 ps more
# optimistic than sign-off (see the timing record of the top).
$(TILE)/6_final.def $(TILE)/6_final.v: $(TILE)/reports/6_final.summary
$(TILE)/6_final.spef: $(TILE)/6_final.odb flow/lib/extract.tcl flow/lib/technology.tcl
	LEVEL=tva_tile DEF=$(TILE)/6_final.def SPEF=$@ $(EXTRACT) > $(TILE)/logs/6_final.extract.log 2>&1 \
	  || { tail -20 $(TILE)/logs/6_final.extract.log; exit 1; }

# The final report keeps its exit status beside the summary instead of failing,
# so that a miss there (slew, capacitance, fanout) still leaves the GDS, views
# and sign-off to run from the final database. The level's final target fails
# on that status. It also fails where no status was written.
$(TILE)/reports/6_final.summary: $(TILE)/6_final.odb $(TILE)/6_final.spef flow/lib/report.tcl
	mkdir -p $(@D) $(TILE)/logs
	LEVEL=tva_tile STAGE=6_final $(PNR) flow/lib/report.tcl > $(TILE)/logs/6_final.report.log 2>&1; \
	  echo $$? > $(TILE)/reports/6_final.status

# Outcome of a level's final report: $(1) the level's build folder
final_check = cat $(1)/reports/6_final.summary && status=$$(cat $(1)/reports/6_final.status) && \
  { [ "$$status" = 0 ] || { tail -n 5 $(1)/logs/6_final.report.log; exit 1; }; }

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

# GDS: the cells' layouts merged into the final DEF. $(1) DEF, $(2) GDS,
# $(3) LEFs and $(4) GDS of macros; memories without a layout are allowed.
CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
def_to_gds = python3 scripts/def2gds.py --def $(1) --out $(2) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(CELL_LEFS) $(3)) $(addprefix --gds ,$(CELL_GDS) $(4)) --allow-empty 'fake*'

tile-gds: $(TILE)/6_final.gds

$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/reports/6_final.summary scripts/def2gds.py
	$(call def_to_gds,$<,$@) > $(TILE)/logs/6_final.gds.log 2>&1 || { tail -20 $(TILE)/logs/6_final.gds.log; exit 1; }
	tail -1 $(TILE)/logs/6_final.gds.log

# Picture of the routed tile, from its final DEF
tile-picture: doc/tva_tile_routed.png

doc/tva_tile_routed.png: $(TILE)/6_final.def flow/lib/picture.tcl
	LEVEL=tva_tile STAGE=6_final PICTURE=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TILE)/logs/picture.log 2>&1 \
	  || { tail -20 $(TILE)/logs/picture.log; exit 1; }

# Pictures of both levels' final GDS, the streams that are handed over
gds-pictures: doc/tva_tile_gds.png doc/tva_top_gds.png

doc/tva_%_gds.png: build/tva_%/6_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen python3 scripts/gds_picture.py $< tva_$* $@ --width $(if $(filter top,$*),3200,1200)

# Views of the routed tile, one corner a session, and the files handed off with them
VIEW_CORNERS := ss tt ff
TILE_HANDOFF := $(addprefix $(TILE)/views/tva_tile,.lef .v .gds _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
TILE_VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(TILE)/reports/views_$(corner).check.summary)
tile-views: $(TILE_HANDOFF) $(TILE_VIEW_CHECKS)

$(TILE)/views/tva_tile_%.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef flow/lib/views.tcl flow/lib/setup.tcl \
                              flow/tva_tile/setup.tcl constraints/tva_tile/func.sdc tools/pnr/views.tcl
	mkdir -p $(TILE)/views $(TILE)/logs
	LEVEL=tva_tile CORNER=$* $(PNR) flow/lib/views.tcl > $(TILE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TILE)/logs/views_$*.log; exit 1; }

$(TILE)/views/tva_tile.lef: $(TILE)/views/tva_tile_ss.lib

# The kit's extraction rules hold one corner, so every corner's parasitics are
# those of the final stage
$(TILE)/views/tva_tile_%.spef: $(TILE)/6_final.spef
	mkdir -p $(@D)
	cp $< $@
$(TILE)/views/tva_tile.v: $(TILE)/6_final.v
	mkdir -p $(@D)
	cp $< $@
$(TILE)/views/tva_tile.gds: $(TILE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(TILE)/views/tva_tile_%.sdc: constraints/tva_tile/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Each Liberty view against the routed tile at its corner
$(TILE)/reports/views_%.check.summary: $(TILE)/views/tva_tile_%.lib $(TILE)/6_final.v $(TILE)/6_final.spef \
                                       scripts/check_views.tcl
	LEVEL=tva_tile CORNER=$* sta -no_init -exit scripts/check_views.tcl > $(TILE)/logs/views_$*.check.log 2>&1 \
	  || { tail -n 1 $(TILE)/reports/views_$*.check.rpt; rm -f $@; exit 1; }
	cat $@

# Checks of CI
test:
	bash scripts/ci_checks.sh

include flow/tva_top/top.mk
include tb/checks.mk
include flow/signoff.mk

# Views of both levels for chip integration, placed after the includes that define
# the top's. The LEF and Liberty views are committed under views/ once they agree
# with the routed layouts.
COMMITTED_VIEWS := $(addprefix views/,tva_tile.lef tva_top.lef \
  $(foreach level,tva_tile tva_top,$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib)))
views: tile-views top-views $(COMMITTED_VIEWS)
	@cat $(TILE_VIEW_CHECKS) $(TOP_VIEW_CHECKS) | awk '{ count++; if ($$4 == "PASS") passed++; \
	  difference = $$8 < 0 ? -$$8 : $$8; if (difference > worst) worst = difference } \
	  END { printf "views: %d of %d checks passed, worst difference %.1f ps\n", passed, count, worst }'

check-views: $(TILE_VIEW_CHECKS) $(TOP_VIEW_CHECKS)

views/tva_tile%: $(TILE)/views/tva_tile% $(TILE_VIEW_CHECKS)
	mkdir -p $(@D)
	cp $< $@
views/tva_top%: $(TOP)/views/tva_top% $(TOP_VIEW_CHECKS)
	mkdir -p $(@D)
	cp $< $@
