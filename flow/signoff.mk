# Whole sign-off: both levels to GDS and their views, the sign-off command on
# each, flat timing, the target checks and the simulation checks. Included by
# the Makefile after tools/tools.mk, flow/tva_top/top.mk and tb/checks.mk.

FLAT := build/flat
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_TARGETS := $(addprefix flat-,$(FLAT_SESSIONS))
SIGNOFF_STEPS_DIR := build/signoff/steps
# Flags for the sign-off command at both levels and its cores. The release run
# passes --release, which compares the figures with runs/signoff.csv; the
# command writes that record only in a run of its own (--record), never in a
# release run
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-summary flat-timing check-flat-plant check-targets check-targets-tile check-targets-top \
        $(FLAT_TARGETS)

# Flat timing of the final top with its 16 tiles, one session a mode and corner.
# The final files are no prerequisites, so that a check never reruns the flow.
flat-timing:
	status=0; for session in $(FLAT_TARGETS); do $(MAKE) --no-print-directory $$session || status=1; done; exit $$status

$(FLAT_TARGETS): flat-%:
	mkdir -p $(FLAT) && rm -f $(FLAT)/$*.summary
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PNR) scripts/flat_timing.tcl \
	  > $(FLAT)/$*.log 2>&1 || { tail -n 3 $(FLAT)/$*.log; exit 1; }
	cat $(FLAT)/$*.summary

# Flat timing must fail on one SPEF entry that names no net of the design. The
# middle net of the top's SPEF is renamed in a copy, and func at SS is timed on it.
FLAT_PLANT := build/flat_plant
PLANTED_NET := flat_plant_no_such_net
check-flat-plant:
	$(call need_files,$(TOP)/6_final.spef)
	mkdir -p $(FLAT_PLANT) && rm -f $(FLAT_PLANT)/func_ss.summary
	total=$$(grep -c '^\*D_NET ' $(TOP)/6_final.spef); \
	awk -v target=$$((total / 2)) -v name=$(PLANTED_NET) \
	  '/^\*D_NET / && ++count == target { print "planted: " $$0 " as " name; $$2 = name } { print > "$(FLAT_PLANT)/planted.spef" }' \
	  $(TOP)/6_final.spef
	if MODE=func CORNER=ss FLAT_TOP_SPEF=$(FLAT_PLANT)/planted.spef FLAT_OUT=$(FLAT_PLANT) $(PNR) scripts/flat_timing.tcl \
	  > $(FLAT_PLANT)/func_ss.log 2>&1; then echo "flat timing passed with a planted SPEF entry"; exit 1; fi
	grep ' FAIL .*1 unmatched SPEF entry, first .*$(PLANTED_NET)' $(FLAT_PLANT)/func_ss.summary \
	  || { tail -n 3 $(FLAT_PLANT)/func_ss.log; echo "flat timing did not count the planted entry"; exit 1; }

# Targets that the sign-off command does not measure, on the final layouts, with
# the hold buffers of each level by class. The target check runs last, so that
# its verdict stays the step's last line, and either failing fails the step.
HOLD_CLASSES := build/hold_classes
TOP_HOLD_LIBS := $(SS_LIBS) $(TOP_MEMORIES) $(TILE_VIEWS)/tva_tile_ss.lib

check-targets:
	status=0; for level in tile top; do $(MAKE) --no-print-directory check-targets-$$level || status=1; done; exit $$status

check-targets-tile:
	mkdir -p $(HOLD_CLASSES)
	status=0; \
	python3 scripts/hold_classes.py $(TILE)/6_final.v $(addprefix --liberty ,$(SS_LIBS)) \
	  --json $(HOLD_CLASSES)/tva_tile.json --buffers $(HOLD_CLASSES)/tva_tile.buffers || status=1; \
	$(call check_pins,tva_tile,$(TILE)/6_final.def,$(TILE)/views/tva_tile.lef views/tva_tile.lef) || status=1; \
	python3 scripts/check_targets.py tva_tile $(TILE)/6_final.def --netlist $(TILE)/1_synth.v || status=1; \
	exit $$status

check-targets-top:
	mkdir -p $(HOLD_CLASSES)
	status=0; \
	python3 scripts/hold_classes.py $(TOP)/6_final.v $(addprefix --liberty ,$(TOP_HOLD_LIBS)) \
	  --json $(HOLD_CLASSES)/tva_top.json --buffers $(HOLD_CLASSES)/tva_top.buffers || status=1; \
	$(call check_pins,tva_top,$(TOP)/6_final.def,$(TOP)/views/tva_top.lef views/tva_top.lef) || status=1; \
	python3 scripts/check_targets.py tva_top $(TOP)/6_final.def || status=1; \
	exit $$status

# Pins. Each level's signal pins stand where release 1.0's abstract has them, as
# the committed pin table flow/LEVEL/pins.csv gives them: the top places its pins
# from it, and the tile's pin placer is checked against it. check_pins LEVEL, DEF,
# LEFS compares a final DEF, the LEF of make views and the committed LEF with the
# table, exactly to the database unit.
PIN_RELEASE := 5214812
PIN_CHECKS := build/pins
check_pins = python3 scripts/pins.py check flow/$(1)/pins.csv $(if $(2),--def $(2)) $(addprefix --lef ,$(3))

.PHONY: pin-tables check-pins-placed check-pins-moved

# The tables, generated once from release 1.0's LEF views; run again only to
# renew them from a later release that changes the abstract
pin-tables:
	mkdir -p $(PIN_CHECKS)
	for level in tva_tile tva_top; do \
	  git show $(PIN_RELEASE):views/$$level.lef > $(PIN_CHECKS)/$${level}_$(PIN_RELEASE).lef && \
	  python3 scripts/pins.py table $(PIN_CHECKS)/$${level}_$(PIN_RELEASE).lef --out flow/$$level/pins.csv \
	    --source "views/$$level.lef at commit $(PIN_RELEASE) (release 1.0)" || exit 1; \
	done

# Without a final layout: the committed LEF views, and the tile's placed DEF
check-pins-placed:
	$(call check_pins,tva_tile,$(TILE)/3_3_place.def,views/tva_tile.lef)
	$(call check_pins,tva_top,,views/tva_top.lef)

# The check must fail on one pin moved by one database unit, in a DEF and in a LEF,
# and name that pin, and must refuse a LEF line that it does not read
PIN_MOVED_DEF := part_data[20]
PIN_MOVED_LEF := ing_tready
PIN_MOVED_FROM ?= $(TILE)/3_3_place.def
check-pins-moved:
	mkdir -p $(PIN_CHECKS)
	awk -v pin='$(PIN_MOVED_DEF)' '$$1 == "-" && $$2 == pin { inside = 1 } \
	  inside && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = $$4 + 1; inside = 0; moved = 1 } { print } \
	  END { if (!moved) exit 1 }' $(PIN_MOVED_FROM) > $(PIN_CHECKS)/moved.def
	if $(call check_pins,tva_tile,$(PIN_CHECKS)/moved.def,) > $(PIN_CHECKS)/moved_def.log 2>&1; then \
	  echo "pins: the check passed a DEF with $(PIN_MOVED_DEF) moved"; exit 1; fi
	grep -F 'pins: DEF $(PIN_CHECKS)/moved.def: $(PIN_MOVED_DEF) ' $(PIN_CHECKS)/moved_def.log
	grep -F 'pins: DEF $(PIN_CHECKS)/moved.def: 1 of ' $(PIN_CHECKS)/moved_def.log
	awk -v pin='$(PIN_MOVED_LEF)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.001); $$4 = sprintf("%.3f", $$4 + 0.001); inside = 0; moved = 1 } \
	  { print } END { if (!moved) exit 1 }' views/tva_top.lef > $(PIN_CHECKS)/moved.lef
	if $(call check_pins,tva_top,,$(PIN_CHECKS)/moved.lef) > $(PIN_CHECKS)/moved_lef.log 2>&1; then \
	  echo "pins: the check passed a LEF with $(PIN_MOVED_LEF) moved"; exit 1; fi
	grep -F 'pins: LEF $(PIN_CHECKS)/moved.lef: $(PIN_MOVED_LEF) ' $(PIN_CHECKS)/moved_lef.log
	grep -F 'pins: LEF $(PIN_CHECKS)/moved.lef: 1 of ' $(PIN_CHECKS)/moved_lef.log
	awk -v pin='$(PIN_MOVED_LEF)' '{ print } $$1 == "PIN" && $$2 == pin { print "    TAPER ;"; added = 1 } \
	  END { if (!added) exit 1 }' views/tva_top.lef > $(PIN_CHECKS)/unread.lef
	if $(call check_pins,tva_top,,$(PIN_CHECKS)/unread.lef) > $(PIN_CHECKS)/unread_lef.log 2>&1; then \
	  echo "pins: the check passed a LEF with a line that it does not read"; exit 1; fi
	grep -F "pins: FAIL: $(PIN_CHECKS)/unread.lef:" $(PIN_CHECKS)/unread_lef.log | grep -F "unexpected 'TAPER ;' in pin $(PIN_MOVED_LEF)"

# The hold-buffer classes of a small netlist against its hand count, and the
# script refusing a changed hand count and netlists that it cannot read
HOLD_TESTDATA := scripts/testdata
HOLD_TEST_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
  SEQ_LVT_SS_nldm_220123.lib)
hold_classes_small = python3 scripts/hold_classes.py $(1) $(addprefix --liberty ,$(HOLD_TEST_LIBS)) --expect $(2)
# hold_classes_refuses NETLIST, HAND COUNT, MESSAGE: fails unless the script fails with MESSAGE
hold_classes_refuses = if $(call hold_classes_small,$(1),$(2)) > $(HOLD_CLASSES)/refused.log 2>&1; then \
  echo "hold classes passed on $(1) with $(2)"; exit 1; fi; \
  grep -F 'hold_classes: FAIL' $(HOLD_CLASSES)/refused.log | grep -F '$(3)' \
  || { tail -n 3 $(HOLD_CLASSES)/refused.log; echo "hold classes failed on $(1) for another reason"; exit 1; }

.PHONY: check-hold-classes check-hold-classes-refused

check-hold-classes:
	$(call hold_classes_small,$(HOLD_TESTDATA)/hold_small.v,$(HOLD_TESTDATA)/hold_small.expected)

check-hold-classes-refused:
	mkdir -p $(HOLD_CLASSES)
	sed 's/^classes | register -> scan in | 3$$/classes | register -> scan in | 4/' $(HOLD_TESTDATA)/hold_small.expected \
	  > $(HOLD_CLASSES)/changed.expected
	$(call hold_classes_refuses,$(HOLD_TESTDATA)/hold_small.v,$(HOLD_CLASSES)/changed.expected,1 of 29 figures differ)
	$(call hold_classes_refuses,$(HOLD_TESTDATA)/hold_bad.v,$(HOLD_TESTDATA)/hold_small.expected,hold_bad.v:61:)
	$(call hold_classes_refuses,$(HOLD_TESTDATA)/hold_empty.v,$(HOLD_TESTDATA)/hold_small.expected,no module)
	$(call hold_classes_refuses,$(HOLD_TESTDATA)/no_such.v,$(HOLD_TESTDATA)/hold_small.expected,cannot read the netlist)

# signoff_step NAME, COMMAND: runs COMMAND with its output in NAME.log and keeps
# its exit status, so that a failure never stops the steps after it
signoff_step = echo "signoff: $(1)"; mkdir -p $(SIGNOFF_STEPS_DIR); \
  { $(2); } > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STEPS_DIR)/$(1).status

SIGNOFF_STEPS := build-tile final-tile build-top final-top views signoff-tile signoff-top $(FLAT_TARGETS) \
                 check-targets-tile check-targets-top reset-x-rtl reset-x-netlist reset-random reset-cross scan-tile scan-top latency-netlist

# The sign-off command runs one level at a time, because a whole run takes most
# of the machine's memory. Each level's final report is a step of its own, after
# the build of its GDS, so that a miss there shows in the table and the GDS, views
# and sign-off still run. make views copies the rebuilt LEF and Liberty views over
# the committed ones, so the views step fails where git then finds them changed.
signoff:
	rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(call signoff_step,build-tile,$(MAKE) tile-gds)
	@$(call signoff_step,final-tile,$(MAKE) tile-final)
	@$(call signoff_step,build-top,$(MAKE) top-gds)
	@$(call signoff_step,final-top,$(MAKE) top-final)
	@$(call signoff_step,views,$(MAKE) views && git diff --exit-code --stat -- views)
	@$(call signoff_step,signoff-tile,$(SIGNOFF) signoff/tva_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/tva_tile)
	@$(call signoff_step,signoff-top,$(SIGNOFF) signoff/tva_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/tva_top)
	@$(call signoff_step,flat-func_ss,$(MAKE) flat-func_ss)
	@$(call signoff_step,flat-func_ff,$(MAKE) flat-func_ff)
	@$(call signoff_step,flat-shift_ss,$(MAKE) flat-shift_ss)
	@$(call signoff_step,flat-shift_ff,$(MAKE) flat-shift_ff)
	@$(call signoff_step,check-targets-tile,$(MAKE) check-targets-tile)
	@$(call signoff_step,check-targets-top,$(MAKE) check-targets-top)
	@$(call signoff_step,reset-x-rtl,$(MAKE) check-reset-x NETLIST=rtl)
	@$(call signoff_step,reset-x-netlist,$(MAKE) check-reset-x NETLIST=$(TOP)/6_final.v \
	  TILE_NETLIST=$(TILE)/6_final.v)
	@$(call signoff_step,reset-random,$(MAKE) check-reset-random)
	@$(call signoff_step,reset-cross,$(MAKE) check-reset-cross)
	@$(call signoff_step,scan-tile,$(MAKE) check-scan LEVEL=tva_tile NETLIST=$(TILE)/6_final.v)
	@$(call signoff_step,scan-top,$(MAKE) check-scan LEVEL=tva_top NETLIST=$(TOP)/6_final.v \
	  TILE_NETLIST=$(TILE)/6_final.v)
	@$(call signoff_step,latency-netlist,$(MAKE) check-latency-netlist NETLIST=$(TOP)/6_final.v \
	  TILE_NETLIST=$(TILE)/6_final.v)
	@$(MAKE) --no-print-directory signoff-summary

# One line a step. A sign-off run passes only with SIGNOFF PASS, and OPEN (every
# miss on the pending list) is shown apart from FAIL, though neither passes.
signoff-summary:
	@passed=0; failed=0; \
	printf '\n%-20s %-7s %s\n' step result detail | tee $(SIGNOFF_STEPS_DIR)/summary.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_STEPS_DIR)/$$step.log; \
	  status=$$(cat $(SIGNOFF_STEPS_DIR)/$$step.status 2>/dev/null || echo none); \
	  case $$step in \
	    signoff-*) detail=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log 2>/dev/null | tail -n 1); \
	      case "$$detail" in \
	        "SIGNOFF PASS"*) result=PASS ;; "SIGNOFF OPEN"*) result=OPEN ;; *) result=FAIL ;; esac ;; \
	    flat-*) detail=$$(cat $(FLAT)/$${step#flat-}.summary 2>/dev/null); \
	      result=$$( [ "$$status" = 0 ] && echo "$$detail" | grep -q ' PASS ' && echo PASS || echo FAIL ) ;; \
	    *) detail=$$(grep -v '^make' $$log 2>/dev/null | tail -n 1); \
	      result=$$( [ "$$status" = 0 ] && echo PASS || echo FAIL ) ;; \
	  esac; \
	  [ -n "$$detail" ] || detail="no result line, see $$log"; \
	  if [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-20s %-7s %s\n' $$step $$result "$$detail" | cut -c 1-220 | tee -a $(SIGNOFF_STEPS_DIR)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(SIGNOFF_STEPS_DIR)/summary.txt; \
	[ $$failed -eq 0 ]
