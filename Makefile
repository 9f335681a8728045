# Abingdon-DEMOD build
include tools/tools.mk

DESIGN := demod_chip
BUILD := build/flow
# The layout scripts take their results folder from FLOW_RESULTS, so a trial with BUILD=... keeps to it.
export FLOW_RESULTS := $(BUILD)
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS := $(foreach words,512 1024 2048,$(BUILD)/views/RM_IHPSG13_1P_$(words)x64_c2_bm_bist_slow_1p08V_125C.lib)
FAST_SRAM_VIEWS := $(foreach words,512 1024 2048,$(BUILD)/views/RM_IHPSG13_1P_$(words)x64_c2_bm_bist_fast_1p32V_m55C.lib)
LAYOUT_SETTINGS := flow/settings.tcl constraints/demod_func.sdc $(SRAM_VIEWS) $(FAST_SRAM_VIEWS)

.PHONY: synth floorplan place export cts route eco finish gds padlist check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
export: $(BUILD)/export/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
finish: $(BUILD)/finish/$(DESIGN).odb
gds: $(BUILD)/gds/$(DESIGN).gds
padlist: doc/pad_list.rst

# Each stage hangs on a stamp of its inputs' sha256 sums, and on the stage before it only for
# order. The stamp is rewritten only when a sum or the command changes, so a stage reruns on new
# content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

# SRAM views for the flow
# The kit gives A_DOUT a capacitance limit of 6.4e-14 in a picofarad library, which no load meets.
# The flow reads copies with the 0.064 pF that the delay tables reach; sign-off reads the kit's.
$(BUILD)/views/%.lib: $(KIT_VIEWS)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

# synthesis
$(BUILD)/synth/inputs.sha256: FORCE | $(SRAM_VIEWS)
	$(call stamp,design.json $(RTL) tools/synth.tcl constraints/demod_func.sdc $(SRAM_VIEWS),$(SYNTH))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	printf '%s\n' $(RTL) > $(@D)/rtl.f
	$(SYNTH) $(DESIGN) $(@D)/rtl.f constraints/demod_func.sdc $(BUILD)/views $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth:' $(@D)/synth.log

# floorplan, pad ring, power grid and scan flops
$(BUILD)/floorplan/inputs.sha256: FORCE | $(BUILD)/synth/$(DESIGN).v $(FAST_SRAM_VIEWS)
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/pads.tcl flow/pdn.tcl flow/scan.tcl,$(PNR))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(PNR) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(@D)/floorplan.log

# global placement, scan chains, repair and legal placement
$(BUILD)/place/inputs.sha256: FORCE | $(BUILD)/floorplan/$(DESIGN).odb
	$(call stamp,$(BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_SETTINGS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/revision.tcl,$(PNR))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(PNR) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }
	@grep -E '^(place|scan):' $(@D)/place.log
	@$(CHECK_LOG) $(@D)/place.log

# database for sign-off, written by OpenROAD itself
$(BUILD)/export/inputs.sha256: FORCE | $(BUILD)/place/$(DESIGN).odb
	$(call stamp,$(BUILD)/place/$(DESIGN).def flow/settings.tcl flow/export.tcl,openroad)

$(BUILD)/export/$(DESIGN).odb: $(BUILD)/export/inputs.sha256
	openroad -no_splash -exit -threads 4 flow/export.tcl > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }
	@grep '^export:' $(@D)/export.log

# clock trees, early SRAM and forwarded clocks, timing repair
$(BUILD)/cts/inputs.sha256: FORCE | $(BUILD)/place/$(DESIGN).odb
	$(call stamp,$(BUILD)/place/$(DESIGN).odb $(LAYOUT_SETTINGS) flow/cts.tcl flow/clock_taps.tcl,$(PNR))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(PNR) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@grep '^cts:' $(@D)/cts.log
	@$(CHECK_LOG) $(@D)/cts.log

# global route, antennas, fill and detailed route
$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/cts/$(DESIGN).odb
	$(call stamp,$(BUILD)/cts/$(DESIGN).odb $(LAYOUT_SETTINGS) flow/route.tcl flow/clock_taps.tcl,$(PNR))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(PNR) -log $(@D)/route.log flow/route.tcl > /dev/null || { grep '^route:' $(@D)/route.log; tail -20 $(@D)/route.log; exit 1; }
	@grep '^route:' $(@D)/route.log
	@$(CHECK_LOG) $(@D)/route.log

# timing ECO
# The routed layout is extracted and timed like sign-off, one corner and mode a session, three
# sessions at a time. Only a corner and mode that miss get a repair round in the router, each on
# the last round's layout. Without one, the router's files go on unchanged, byte for byte.
CORNERS := slow_1p08V_125C fast_1p32V_m40C
MODES := func shift capture
ECO_CONFIGS = $(shell python3 -c 'import tomllib; include = tomllib.load(open("signoff/demod.toml", "rb")).get("include", []); print("signoff/demod.toml", *([include] if isinstance(include, str) else include))')
ECO_LISTED_PINS = $(shell python3 -c 'import sys, tomllib; print(*(name for path in sys.argv[1:] for pin in tomllib.load(open(path, "rb")).get("timing", {}).get("macro_pin", []) for name in pin["name"]))' $(ECO_CONFIGS))
ECO_OPENROAD = ECO_LISTED_PINS='$(ECO_LISTED_PINS)' openroad -no_splash -exit

# extraction and judgement of a layout: a label, then its DEF
eco_judge = ECO_STEP=extract ECO_LABEL=$(1) ECO_LAYOUT=$(2) $(ECO_OPENROAD) -threads 4 flow/eco.tcl \
	  > $(@D)/$(1).extract.log 2>&1 || { tail -20 $(@D)/$(1).extract.log; exit 1; }; \
	grep '^eco:' $(@D)/$(1).extract.log; \
	status=0; for corner in $(CORNERS); do \
	  pids=; for mode in $(MODES); do \
	    ECO_STEP=judge ECO_LABEL=$(1) ECO_MODE=$$mode TIMING_CORNER=$$corner $(ECO_OPENROAD) -threads 1 flow/eco.tcl \
	      > $(@D)/$(1).judge_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for mode in $(MODES); do \
	    grep '^eco:' $(@D)/$(1).judge_$${mode}_$$corner.log || tail -20 $(@D)/$(1).judge_$${mode}_$$corner.log; \
	  done; \
	  [ $$status -eq 0 ] || break; \
	done; [ $$status -eq 0 ]

$(BUILD)/eco/inputs.sha256: FORCE | $(BUILD)/route/$(DESIGN).odb
	$(call stamp,$(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).odb $(LAYOUT_SETTINGS) constraints/demod_shift.sdc constraints/demod_capture.sdc $(ECO_CONFIGS) flow/eco.tcl,openroad $(PNR))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	@rm -rf $(@D)/before $(@D)/after $(@D)/round_* $(@D)/*.log
	@$(call eco_judge,before,$(BUILD)/route/$(DESIGN).def)
	@layout=$(BUILD)/route/$(DESIGN); parasitics=$(@D)/before; round=0; \
	for corner in $(CORNERS); do for mode in $(MODES); do \
	  grep -q '^violated' $(@D)/before/$${mode}_$$corner.verdict || continue; \
	  if [ $$round -gt 0 ]; then \
	    ECO_STEP=extract ECO_LABEL=round_$$round ECO_LAYOUT=$$layout.def $(ECO_OPENROAD) -threads 4 flow/eco.tcl \
	      > $(@D)/round_$$round.extract.log 2>&1 || { tail -20 $(@D)/round_$$round.extract.log; exit 1; }; \
	    parasitics=$(@D)/round_$$round; \
	  fi; \
	  round=$$((round + 1)); \
	  ECO_STEP=repair ECO_LABEL=round_$$round ECO_MODE=$$mode TIMING_CORNER=$$corner ECO_INPUT=$$layout.odb \
	    ECO_SPEF=$$parasitics/$$corner.spef ECO_VERDICT=$(@D)/before/$${mode}_$$corner.verdict \
	    ECO_LISTED_PINS='$(ECO_LISTED_PINS)' $(PNR) -log $(@D)/round_$$round.repair.log flow/eco.tcl > /dev/null \
	    || { grep '^eco:' $(@D)/round_$$round.repair.log; tail -20 $(@D)/round_$$round.repair.log; exit 1; }; \
	  grep '^eco:' $(@D)/round_$$round.repair.log; \
	  layout=$(@D)/round_$$round/$(DESIGN); \
	done; done; \
	cp $$layout.def $(@D)/$(DESIGN).def.new; cp $$layout.odb $(@D)/$(DESIGN).odb.new; \
	if [ $$round -eq 0 ]; then \
	  echo "eco: no violation at any corner or mode, 0 cells added, the routed layout goes on unchanged"; \
	else \
	  echo "eco: $$round repair rounds, the layout of round $$round goes on"; \
	fi
	@if [ -d $(@D)/round_1 ]; then \
	  $(call eco_judge,after,$(@D)/$(DESIGN).def.new); \
	  ! grep -l '^violated' $(@D)/after/*.verdict || { echo "eco: violations remain after repair"; exit 1; }; \
	fi
	@cat $(@D)/*.log > $(@D)/eco.log
	@$(CHECK_LOG) $(@D)/eco.log
	@mv $(@D)/$(DESIGN).def.new $(@D)/$(DESIGN).def; mv $(@D)/$(DESIGN).odb.new $@

# sign-off database, DEF, netlists and parasitics, written by OpenROAD itself, and the extracted
# timing, one corner a session
$(BUILD)/finish/inputs.sha256: FORCE | $(BUILD)/eco/$(DESIGN).odb
	$(call stamp,$(BUILD)/eco/$(DESIGN).def $(LAYOUT_SETTINGS) flow/finish.tcl flow/timing.tcl,openroad)

$(BUILD)/finish/$(DESIGN).odb: $(BUILD)/finish/inputs.sha256
	@mkdir -p $(@D)
	openroad -no_splash -exit -threads 4 flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^finish:' $(@D)/finish.log
	@for corner in $(CORNERS); do \
	  TIMING_CORNER=$$corner openroad -no_splash -exit -threads 4 flow/timing.tcl > $(@D)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	  grep '^timing: at' $(@D)/timing_$$corner.log; \
	  $(CHECK_LOG) $(@D)/timing_$$corner.log > /dev/null || { $(CHECK_LOG) $(@D)/timing_$$corner.log; exit 1; }; \
	done

# functional ECO
# The series in eco/series lists source patches, applied in order to a copy of the frozen sources,
# and layout scripts, applied in order to the routed layout of the current build. Synthesis of the
# copy gives the netlist that sign-off proves the ECO's layout against.
ECO_BUILD := build/eco
ECO_SERIES = $(shell sed 's/#.*//' eco/series)
ECO_PATCHES = $(addprefix eco/,$(filter %.patch,$(ECO_SERIES)))
ECO_SCRIPTS = $(addprefix eco/,$(filter %.tcl,$(ECO_SERIES)))
ECO_RELEASED = $(BUILD)/eco/$(DESIGN).def
ECO_SIGNOFF ?= build/signoff/demod-eco-frozen
.PHONY: eco-series eco-functional eco-gds eco-frozen

# stop every ECO target while the series is empty
# An empty series would rebuild the released layout unchanged, and its checks would pass on it.
eco-series:
	@[ -n "$(strip $(ECO_SERIES))" ] || { echo "eco: eco/series lists no entry, so there is no functional ECO to build or check" >&2; exit 1; }

eco-functional: $(ECO_BUILD)/finish/$(DESIGN).odb | eco-series
eco-gds: $(ECO_BUILD)/gds/$(DESIGN).gds | eco-series

# patched copy of the sources
$(ECO_BUILD)/source.sha256: FORCE | eco-series
	$(call stamp,eco/series eco/describe.py $(ECO_PATCHES) design.json $(RTL) $(shell find tb tests constraints -type f),patch -p1)

$(ECO_BUILD)/source/design.json: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_BUILD)/source
	mkdir -p $(ECO_BUILD)/source
	cp -r design.json rtl tb tests constraints $(ECO_BUILD)/source
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -d $(ECO_BUILD)/source -p1 --batch --quiet < $$patch || exit 1; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_BUILD)/source"
	python3 eco/describe.py $(ECO_BUILD)/source $(ECO_BUILD)/design.json

# SRAM views of the released flow
$(ECO_BUILD)/views/%.lib: $(BUILD)/views/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis of the patched sources
ECO_VIEWS = $(patsubst $(BUILD)/%,$(ECO_BUILD)/%,$(SRAM_VIEWS) $(FAST_SRAM_VIEWS))
$(ECO_BUILD)/synth/inputs.sha256: FORCE | $(ECO_BUILD)/source/design.json $(ECO_VIEWS)
	$(call stamp,$(ECO_BUILD)/source.sha256 tools/synth.tcl $(ECO_VIEWS),$(SYNTH))

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/source/design.json \
	  | sed 's|^|$(ECO_BUILD)/source/|' > $(@D)/rtl.f
	$(SYNTH) $(DESIGN) $(@D)/rtl.f $(ECO_BUILD)/source/constraints/demod_func.sdc $(ECO_BUILD)/views $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth:' $(@D)/synth.log

# layout scripts on the released layout
# The scripts rewire spare cells, the changed nets are routed again on Metal1 to Metal4 with
# every other wire held, and their wiring is spliced into the patched layout. The result is
# extracted and timed like the timing ECO stage, and a miss at any corner or mode stops the build.
$(ECO_BUILD)/eco/inputs.sha256: FORCE | $(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/eco/$(DESIGN).odb
	$(call stamp,$(ECO_RELEASED) eco/series $(ECO_SCRIPTS) eco/layout.tcl eco/route_held.tcl eco/splice.py flow/settings.tcl flow/eco.tcl $(ECO_CONFIGS),$(PNR))

$(ECO_BUILD)/eco/$(DESIGN).def: $(ECO_BUILD)/eco/inputs.sha256
	@rm -rf $(@D)/judge $(@D)/*.log
	FLOW_RESULTS=$(ECO_BUILD) ECO_RELEASED=$(ECO_RELEASED) ECO_SCRIPTS='$(ECO_SCRIPTS)' \
	  $(PNR) -log $(@D)/layout.log eco/layout.tcl > /dev/null || { grep '^eco:' $(@D)/layout.log; tail -20 $(@D)/layout.log; exit 1; }
	@grep '^eco:' $(@D)/layout.log
	@$(CHECK_LOG) $(@D)/layout.log
	FLOW_RESULTS=$(ECO_BUILD) $(PNR) -log $(@D)/route_held.log eco/route_held.tcl > /dev/null \
	  || { grep '^eco:' $(@D)/route_held.log; tail -20 $(@D)/route_held.log; exit 1; }
	@grep '^eco:' $(@D)/route_held.log
	@$(CHECK_LOG) $(@D)/route_held.log
	python3 eco/splice.py $(@D)/patched.def $(@D)/routed.def $(@D)/changed_nets.txt $@.new
	@export FLOW_RESULTS=$(ECO_BUILD); $(call eco_judge,judge,$@.new); \
	  ! grep -l '^violated' $(@D)/judge/*.verdict || { echo "eco: the ECO layout misses timing"; exit 1; }
	@mv $@.new $@

# sign-off database of the ECO
$(ECO_BUILD)/finish/inputs.sha256: FORCE | $(ECO_BUILD)/eco/$(DESIGN).def
	$(call stamp,$(ECO_BUILD)/eco/$(DESIGN).def flow/settings.tcl flow/finish.tcl,openroad)

$(ECO_BUILD)/finish/$(DESIGN).odb: $(ECO_BUILD)/finish/inputs.sha256
	FLOW_RESULTS=$(ECO_BUILD) openroad -no_splash -exit -threads 4 flow/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^finish:' $(@D)/finish.log

# GDS of the ECO
$(ECO_BUILD)/gds/$(DESIGN).gds: $(ECO_BUILD)/finish/$(DESIGN).odb flow/gds.py
	@mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py -rd routed=$(ECO_BUILD)/finish/$(DESIGN).def -rd output=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep '^gds:' $(@D)/gds.log

# worst paths through the ECO's new logic and the LLR port's slack, beside the released layout's
# Each corner and mode is read in a session of its own from the layouts that the timing stages
# extracted.
.PHONY: eco-timing
eco-timing: $(ECO_BUILD)/eco/$(DESIGN).def $(BUILD)/eco/$(DESIGN).odb | eco-series
	@status=0; for source in release:$(BUILD)/eco/before eco:$(ECO_BUILD)/eco/judge; do \
	  label=$${source%%:*}; folder=$${source#*:}; pids=; \
	  for corner in $(CORNERS); do for mode in func shift; do \
	    ECO_LABEL=$$label ECO_TIMING_SOURCE=$$folder ECO_MODE=$$mode TIMING_CORNER=$$corner \
	      openroad -no_splash -exit -threads 1 eco/timing_report.tcl > $$folder/timing_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(CORNERS); do for mode in func shift; do \
	    grep '^eco-timing:' $$folder/timing_$${mode}_$$corner.log || { tail -5 $$folder/timing_$${mode}_$$corner.log; status=1; }; \
	  done; done; \
	done; exit $$status

# picture of the wires that the ECO adds and removes around its changed nets
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/gds/$(DESIGN).gds | eco-series
	klayout -zz -r eco/picture.py -rd base=$(BUILD)/gds/$(DESIGN).gds -rd eco=$(ECO_BUILD)/gds/$(DESIGN).gds \
	  -rd base_def=$(BUILD)/finish/$(DESIGN).def -rd eco_def=$(ECO_BUILD)/finish/$(DESIGN).def \
	  -rd nets=$(ECO_BUILD)/eco/changed_nets.txt -rd out=$(ECO_BUILD)/gds/eco_wiring.png

# spare cells that the ECO uses, as tables for the integration notes
.PHONY: eco-spares-list
eco-spares-list: $(ECO_BUILD)/finish/spare_use.rst | eco-series

$(ECO_BUILD)/finish/spare_use.rst: eco/spare_use.tcl flow/settings.tcl $(ECO_BUILD)/finish/$(DESIGN).odb
	FLOW_RESULTS=$(ECO_BUILD) ECO_SPARE_LIST=$@ openroad -no_splash -exit -threads 4 eco/spare_use.tcl \
	  > $(ECO_BUILD)/finish/spare_use.log 2>&1 || { tail -20 $(ECO_BUILD)/finish/spare_use.log; exit 1; }
	@grep '^eco-spares-list:' $(ECO_BUILD)/finish/spare_use.log

# lock and frozen checks of the ECO
# Sign-off passes the lock for a configuration that includes a copy of the locked limits, with a
# note, so the note fails the target.
eco-frozen: $(ECO_BUILD)/finish/$(DESIGN).odb | eco-series
	signoff run signoff/demod_eco.toml --only lock,frozen --out $(ECO_SIGNOFF)
	@! grep -q 'includes no locked' $(ECO_SIGNOFF)/report.json || { echo "eco: signoff/demod_eco.toml does not include the locked limits"; exit 1; }

# checks of the ECO, each on the patched sources or the ECO's finished layout
.PHONY: equiv-eco-synth equiv-eco eco-scan-description eco-scan-shift eco-xcheck eco-bank-paths eco-em
ECO_SCAN_DESCRIPTION := $(ECO_BUILD)/views/$(DESIGN)_scan.txt
ECO_SIGNOFF_RUN ?= build/signoff/demod-eco

# equivalence of the ECO's synthesized and finished netlists with the patched sources
equiv-eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v | eco-series
	$(EQUIV_CHECK) eco-synth

equiv-eco: $(ECO_BUILD)/finish/$(DESIGN).odb | eco-series $(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) eco

# scan chains of the finished ECO netlist, and shift and capture on it
eco-scan-description: $(ECO_SCAN_DESCRIPTION) | eco-series

$(ECO_SCAN_DESCRIPTION): $(ECO_BUILD)/finish/$(DESIGN).odb flow/scan_description.py $(wildcard signoff/demod*.toml) \
    | $(ECO_BUILD)/source/design.json
	python3 flow/scan_description.py $(ECO_BUILD)/finish/$(DESIGN).v signoff/demod_eco.toml $@ $(ECO_BUILD)/source/constraints

eco-scan-shift: $(ECO_SCAN_DESCRIPTION) | eco-series
	SIM='$(SIM)' SCAN_DESCRIPTION=$(ECO_SCAN_DESCRIPTION) SCAN_BUILD=$(ECO_BUILD)/scan tests/scan/run.sh

# unknown-state check of the patched sources from reset
eco-xcheck: $(ECO_BUILD)/source/design.json | eco-series
	SIM='$(SIM)' XCHECK_DESIGN=$(ECO_BUILD)/design.json XCHECK_BUILD=$(ECO_BUILD)/xcheck tests/xcheck/run.sh

# bank paths of the ECO's finished database
eco-bank-paths: $(ECO_BUILD)/finish/$(DESIGN).odb | eco-series
	@$(call bank_paths,$(ECO_BUILD))

# current density of the ECO's sign-off run
eco-em: | eco-series
	python3 tests/em/check_em.py $(ECO_SIGNOFF_RUN) --def $(ECO_BUILD)/finish/$(DESIGN).def

# mask comparison of the ECO's GDS with the released one
# Neither GDS is a prerequisite, so the check never rebuilds the released stream it compares with.
.PHONY: eco-masks fault-masks
MASKS_RELEASED ?= $(BUILD)/gds/$(DESIGN).gds

eco-masks: | eco-series
	@rm -f $(ECO_BUILD)/gds/masks.txt
	klayout -zz -r flow/compare_masks.py -rd base=$(MASKS_RELEASED) -rd eco=$(ECO_BUILD)/gds/$(DESIGN).gds \
	  -rd report=$(ECO_BUILD)/gds/masks.txt

# released GDS with one TopMetal1 shape moved by 0.5 um, which the comparison must fail on
fault-masks:
	@mkdir -p $(BUILD)/masks; rm -f $(BUILD)/masks/held_moved.txt
	klayout -zz -r tests/faults/mask_change.py -rd input=$(MASKS_RELEASED) -rd change=held_moved \
	  -rd output=$(BUILD)/masks/held_moved.gds
	@klayout -zz -r flow/compare_masks.py -rd base=$(MASKS_RELEASED) -rd eco=$(BUILD)/masks/held_moved.gds \
	  -rd report=$(BUILD)/masks/held_moved.txt; status=$$?; \
	  tail -1 $(BUILD)/masks/held_moved.txt | grep -qx 'changed masks: TopMetal1 (held)' && [ $$status -eq 1 ] \
	    || { echo "masks: FAIL: the moved TopMetal1 shape was not caught (exit $$status)"; exit 1; }; \
	  echo "masks: the moved TopMetal1 shape was caught"

# GDS with the kit's cells, SRAMs and pads, the seal ring and metal fill
$(BUILD)/gds/inputs.sha256: FORCE | $(BUILD)/finish/$(DESIGN).odb
	$(call stamp,$(BUILD)/finish/$(DESIGN).def flow/gds.py,klayout)

$(BUILD)/gds/$(DESIGN).gds: $(BUILD)/gds/inputs.sha256
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py -rd routed=$(BUILD)/finish/$(DESIGN).def -rd output=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep '^gds:' $(@D)/gds.log

# pad list from the placed pad ring
doc/pad_list.rst: flow/padlist.tcl flow/pads.tcl $(BUILD)/floorplan/$(DESIGN).odb
	$(PNR) -log $(BUILD)/floorplan/padlist.log flow/padlist.tcl > /dev/null || { tail -20 $(BUILD)/floorplan/padlist.log; exit 1; }
	@grep '^padlist:' $(BUILD)/floorplan/padlist.log

# layers of the REVISION straps in the routed DEF
.PHONY: revision-straps
revision-straps: $(BUILD)/route/$(DESIGN).odb
	python3 flow/strap_layers.py $(BUILD)/route/$(DESIGN).def

# density windows over the keep-out with its fill deleted, without a monitor
.PHONY: keepout-density
keepout-density: $(BUILD)/gds/$(DESIGN).gds
	@PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/monitor.py -rd input=$< -rd output=$(BUILD)/gds/$(DESIGN)_nofill.gds \
	  -rd def=$(BUILD)/finish/$(DESIGN).def -rd require_bounds=1 > $(BUILD)/gds/keepout_density.log 2>&1; status=$$?; \
	  grep -E '^monitor: (density|FAIL)' $(BUILD)/gds/keepout_density.log; exit $$status

# spare-cell list from the finished layout
.PHONY: spares-list
spares-list: doc/spare_cells.rst

doc/spare_cells.rst: flow/spare_list.tcl flow/settings.tcl $(BUILD)/finish/$(DESIGN).odb
	FLOW_RESULTS=$(BUILD) openroad -no_splash -exit -threads 4 flow/spare_list.tcl > $(BUILD)/finish/spare_list.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/spare_list.log; exit 1; }
	@grep '^spares-list:' $(BUILD)/finish/spare_list.log

# floorplan check of the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@$(PNR) -log $(BUILD)/place/check.log flow/check_floorplan.tcl > /dev/null; status=$$?; \
	  grep '^check:' $(BUILD)/place/check.log; exit $$status

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/export \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/finish $(BUILD)/gds

# unknown-state check of the RTL from reset
.PHONY: xcheck scan-shift
xcheck:
	SIM='$(SIM)' tests/xcheck/run.sh

# scan shift and capture on the finished netlist, with the chains of the scan description
scan-shift: scan-description
	SIM='$(SIM)' SCAN_DESCRIPTION=$(VIEWS)/$(DESIGN)_scan.txt tests/scan/run.sh

# broken copies of the netlist or the description, each of which the shift check must fail
# The fold copy is a layout of its own, so it brings its own description.
.PHONY: fault-scan scan-fold
fault-scan: scan-description scan-fold
	@build=$${SCAN_BUILD:-build/scan}; mkdir -p $$build; \
	for mode in misorder swap cut open fold; do \
	  description=$(VIEWS)/$(DESIGN)_scan.txt; \
	  [ $$mode = fold ] && description=$$build/fold/$(DESIGN)_scan.txt; \
	  SIM='$(SIM)' SCAN_DESCRIPTION=$$description tests/scan/run.sh $$mode > $$build/fault_$$mode.log 2>&1; \
	  status=$$?; tail -1 $$build/fault_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# placed netlist and scan description of the sources with one bank's fold swapped
# Synthesis reads a patched copy of rtl/ through RTL, and the stages up to the export of the
# stitched netlist run in the scan build's own flow folder.
scan-fold:
	@build=$${SCAN_BUILD:-build/scan}; \
	rm -rf $$build/fold/source; mkdir -p $$build/fold/source; \
	cp -r rtl $$build/fold/source; \
	patch -d $$build/fold/source -p1 --batch --quiet < tests/faults/scan_fold_swap.patch || exit 1; \
	echo "scan: applied tests/faults/scan_fold_swap.patch to $$build/fold/source"; \
	$(MAKE) --no-print-directory BUILD=$$build/flow RTL="$(addprefix $${build}/fold/source/,$(RTL))" export || exit 1; \
	python3 flow/scan_description.py $$build/flow/export/$(DESIGN).v $(VIEW_SCAN_CONFIG) $$build/fold/$(DESIGN)_scan.txt

# equivalence of the synthesized and placed netlists with the RTL, and of a placed copy with one
# gate changed, which must not pass
.PHONY: equiv-synth equiv-place equiv-fault
equiv-synth: $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) synth

equiv-place: $(BUILD)/export/$(DESIGN).odb | $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) place

equiv-fault: $(BUILD)/export/$(DESIGN).odb | $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) fault

# layout pictures of the placed and the routed design
.PHONY: picture picture-routed
PICTURE_KEEPOUT = $$(sed -n 's/^floorplan: keep-out \([0-9.]*\) to \([0-9.]*\) x \([0-9.]*\) to \([0-9.]*\) um/\1 \3 \2 \4/p' $(BUILD)/floorplan/floorplan.log)
picture: $(BUILD)/place/$(DESIGN).odb
	PICTURE_KEEPOUT="$(PICTURE_KEEPOUT)" \
	  klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/place/$(DESIGN).def -rd out=doc/images/demod_placed.png

picture-routed: $(BUILD)/finish/$(DESIGN).odb
	PICTURE_KEEPOUT="$(PICTURE_KEEPOUT)" \
	  klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/finish/$(DESIGN).def -rd straps=1 -rd out=doc/images/demod_routed.png

# continuous integration: every check of tests/run_ci.sh, with a count at the end
.PHONY: ci tools-present
tools-present:
	@$(TOOL_VERSIONS)

ci:
	tests/run_ci.sh

# whole sign-off of the rebuilt chip, of its ECO while the series lists an entry, and the
# project's own checks
.PHONY: signoff
signoff: gds padlist $(if $(strip $(ECO_SERIES)),eco-gds)
	tests/run_signoff.sh

# slack of the deinterleaver banks' SRAM, read and bus paths, and their places, one corner a session
# in the results folder that follows
bank_paths = status=0; for corner in $(CORNERS); do \
	  FLOW_RESULTS=$(1) TIMING_CORNER=$$corner openroad -no_splash -exit -threads 4 flow/bank_paths.tcl > $(1)/finish/bank_paths_$$corner.log 2>&1 \
	    || { status=1; tail -5 $(1)/finish/bank_paths_$$corner.log; }; \
	  grep '^bank_paths:' $(1)/finish/bank_paths_$$corner.log; \
	  $(CHECK_LOG) $(1)/finish/bank_paths_$$corner.log > /dev/null || { $(CHECK_LOG) $(1)/finish/bank_paths_$$corner.log; status=1; }; \
	done; exit $$status

.PHONY: bank-paths
bank-paths: $(BUILD)/finish/$(DESIGN).odb
	@$(call bank_paths,$(BUILD))

# slack of every path from scan_en in capture mode, the mode that times it, one corner a session
.PHONY: scan-enable-paths
scan-enable-paths: $(BUILD)/finish/$(DESIGN).odb
	@status=0; for corner in $(CORNERS); do \
	  TIMING_CORNER=$$corner openroad -no_splash -exit -threads 4 flow/scan_enable_paths.tcl > $(BUILD)/finish/scan_enable_paths_$$corner.log 2>&1 \
	    || { status=1; tail -5 $(BUILD)/finish/scan_enable_paths_$$corner.log; }; \
	  grep '^scan_enable_paths:' $(BUILD)/finish/scan_enable_paths_$$corner.log; \
	  $(CHECK_LOG) $(BUILD)/finish/scan_enable_paths_$$corner.log > /dev/null || { $(CHECK_LOG) $(BUILD)/finish/scan_enable_paths_$$corner.log; status=1; }; \
	done; exit $$status

# DC current density of the supply nets against the technology LEF's limits
SIGNOFF_RUN ?= build/signoff/demod
.PHONY: em
em:
	python3 tests/em/check_em.py $(SIGNOFF_RUN)

# unit tests, each on its own testbench
.PHONY: unit-frontend unit-backend unit-deinterleaver unit-spi unit-bist
unit-frontend:
	SIM='$(SIM)' SIM_COMPILE='$(SIM_COMPILE)' tests/unit/run_frontend.sh

unit-backend:
	SIM='$(SIM)' SIM_COMPILE='$(SIM_COMPILE)' tests/unit/run_backend.sh

unit-deinterleaver:
	SIM='$(SIM)' SIM_COMPILE='$(SIM_COMPILE)' tests/unit/run_deinterleaver.sh

unit-spi:
	SIM='$(SIM)' SIM_COMPILE='$(SIM_COMPILE)' tests/unit/run_spi.sh

unit-bist:
	SIM='$(SIM)' SIM_COMPILE='$(SIM_COMPILE)' tests/unit/run_bist.sh

# bank latency assertions over every testbench run, with the count of checked reads per bank
.PHONY: bank-latency
bank-latency:
	python3 tests/banklat/run.py

# floorplan check of the placed database as it stands, with nothing rebuilt
.PHONY: check-floorplan-only fault-keepout-cell
check-floorplan-only:
	@$(PNR) -log $(BUILD)/place/check.log flow/check_floorplan.tcl > /dev/null; status=$$?; \
	  grep '^check:' $(BUILD)/place/check.log; exit $$status

# placed database with one cell moved into the keep-out, for the fault check
fault-keepout-cell:
	@$(PNR) -log $(BUILD)/place/keepout_cell.log tests/faults/keepout_cell.tcl > /dev/null \
	  || { tail -5 $(BUILD)/place/keepout_cell.log; exit 1; }
	@grep '^fault:' $(BUILD)/place/keepout_cell.log

# hand-off views and scan description of the signed-off layout
VIEWS := build/views
export VIEWS_FOLDER = $(VIEWS)
VIEW_SCAN_CONFIG := signoff/demod.toml
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEWS_SIGNOFF ?= build/signoff/demod

# The finish database, netlist and GDS are named by their absolute paths, for which make has no
# rule. So a view never reruns a flow stage, and a missing input stops the build.
VIEW_BUILD := $(BUILD)
VIEW_DATABASE := $(abspath $(VIEW_BUILD)/finish/$(DESIGN).odb)
VIEW_NETLIST := $(abspath $(VIEW_BUILD)/finish/$(DESIGN).v)
VIEW_GDS := $(abspath $(VIEW_BUILD)/gds/$(DESIGN).gds)
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supplies.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/demod_$(mode).sdc) $(VIEWS)/$(DESIGN)_scan.txt

.PHONY: views scan-description

# check every view against the pad list and the signed-off run
views: $(VIEW_FILES)
	@$(PNR) flow/check_views.tcl > $(VIEWS)/check.log 2>&1; status=$$?; \
	  grep '^views:' $(VIEWS)/check.log; [ $$status -eq 0 ] && grep -q '^views: read-back PASS' $(VIEWS)/check.log
	@VIEWS_BUILD=$(VIEW_BUILD) python3 flow/check_views.py $(VIEWS) $(VIEWS_SIGNOFF)

# hand-off views of the ECO, checked against its sign-off run
.PHONY: eco-views
eco-views: | eco-series
	$(MAKE) views VIEW_BUILD=$(ECO_BUILD) FLOW_RESULTS=$(ECO_BUILD) VIEWS=$(ECO_BUILD)/handoff \
	  VIEWS_SIGNOFF=$(ECO_SIGNOFF_RUN) VIEW_SCAN_CONFIG=signoff/demod_eco.toml

# abstract, netlists and parasitics, in one session
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supplies.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) &: \
    $(VIEW_DATABASE) flow/settings.tcl flow/views.tcl
	@mkdir -p $(VIEWS)
	openroad -no_splash -exit -threads 4 flow/views.tcl > $(VIEWS)/views.log 2>&1 || { tail -20 $(VIEWS)/views.log; exit 1; }
	@grep '^views:' $(VIEWS)/views.log

# timing model of the functional mode, one corner a session
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_DATABASE) flow/settings.tcl flow/views_timing.tcl constraints/demod_func.sdc
	TIMING_CORNER=$* openroad -no_splash -exit -threads 4 flow/views_timing.tcl > $(VIEWS)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	@grep '^views:' $(VIEWS)/timing_$*.log
	@$(CHECK_LOG) $(VIEWS)/timing_$*.log > /dev/null || { $(CHECK_LOG) $(VIEWS)/timing_$*.log; exit 1; }

# GDS with seal ring and fill, and each mode's constraints, as sign-off read them
$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/demod_%.sdc: constraints/demod_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# scan chains and test settings, which the scan shift check reads
scan-description: $(VIEWS)/$(DESIGN)_scan.txt

$(VIEWS)/$(DESIGN)_scan.txt: $(VIEW_NETLIST) flow/scan_description.py constraints/demod_shift.sdc \
    constraints/demod_capture.sdc $(wildcard signoff/demod*.toml)
	python3 flow/scan_description.py $(VIEW_BUILD)/finish/$(DESIGN).v $(VIEW_SCAN_CONFIG) $@

# latency figures of the interface: status events, BLOCK_DONE and each block's first pair, from
# a probe bound into the testbench at the link peak
.PHONY: latency
latency:
	tests/latency/run.sh

# long testbench regression: every sign-off bench run, every modulation from reset over a whole
# slot with every LLR compared, and the 16QAM slot at seven more link pauses
.PHONY: regress
regress:
	tests/regress/run.sh

# workload power of the finished layout, by unit and clock gate
# The testbench's workload run, as sign-off runs it, drives the finished netlist with cell models
# taken from the typical Liberty, and its activity goes into report_power with the extracted
# parasitics. POWER_LAYOUT and POWER_RUN name the layout and the run in the figures file.
POWER := $(BUILD)/power
POWER_LAYOUT ?= route-7
POWER_RUN ?= power-1
POWER_FIGURES ?= runs/power_route7.rst
POWER_LIBERTY := $(KIT_VIEWS)/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MODELS := tests/models/sram_macros.sv tests/models/cells.sv flow/power_cells.sv
POWER_BENCH = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["files"][0])')
POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
.PHONY: power-record

power-record: $(POWER)/reports/instances.tsv flow/power_summary.py
	python3 flow/power_summary.py --reports $(POWER)/reports --activity $(POWER)/workload.saif \
	  --layout $(POWER_LAYOUT) --run $(POWER_RUN) --output $(POWER_FIGURES)

# activity of the workload run on the finished netlist
# Cells that the testbench's own models define are taken from there, the rest from Liberty.
$(POWER)/activity.sha256: FORCE | $(BUILD)/finish/$(DESIGN).odb
	$(call stamp,$(BUILD)/finish/$(DESIGN).v $(POWER_BENCH) $(POWER_MODELS) $(POWER_LIBERTY) flow/power_bench.cpp \
	  $(shell find tests/cases -type f | sort),$(SIM_COMPILE) $(POWER_PERIOD))

$(POWER)/workload.saif: $(POWER)/activity.sha256
	@rm -rf $(POWER)/bench $@
	yosys -q -p 'read_liberty -ignore_miss_func $(POWER_LIBERTY); delete $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/models/cells.sv); write_verilog -noattr $(POWER)/cells.v' \
	  > $(POWER)/cells.log 2>&1 || { tail -20 $(POWER)/cells.log; exit 1; }
	$(SIM_COMPILE) --cc --exe --build --timing --timescale 1ns/1ps --trace-saif --trace-underscore -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module demod_tb --prefix Vdemod_tb -o demod_tb --Mdir $(POWER)/bench \
	  $(POWER_BENCH) $(BUILD)/finish/$(DESIGN).v $(POWER_MODELS) $(POWER)/cells.v $(abspath flow/power_bench.cpp) \
	  > $(POWER)/bench.log 2>&1 || { tail -20 $(POWER)/bench.log; exit 1; }
	@echo "power: workload run on $(BUILD)/finish/$(DESIGN).v, log in $(POWER)/workload.log"
	$(POWER)/bench/demod_tb +verilator+seed+1 +test=workload +period_ns=$(POWER_PERIOD) +saif_file=$@.new \
	  > $(POWER)/workload.log 2>&1 || { tail -20 $(POWER)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(POWER)/workload.log && ! grep -qE 'BENCH FAIL|%Error' $(POWER)/workload.log \
	  || { tail -20 $(POWER)/workload.log; echo "power: FAIL the workload run did not pass"; exit 1; }
	@grep -E 'FIGURE|workload:' $(POWER)/workload.log
	@mv $@.new $@

# power by instance with the extracted parasitics
$(POWER)/power.sha256: FORCE | $(POWER)/workload.saif
	$(call stamp,$(POWER)/workload.saif $(BUILD)/finish/$(DESIGN).odb $(BUILD)/finish/$(DESIGN).spef \
	  constraints/demod_func.sdc flow/power_units.tcl,openroad)

$(POWER)/reports/instances.tsv: $(POWER)/power.sha256
	POWER_ACTIVITY=$(POWER)/workload.saif POWER_REPORTS=$(POWER)/reports \
	  openroad -no_splash -exit -threads 4 flow/power_units.tcl > $(POWER)/power.log 2>&1 || { tail -20 $(POWER)/power.log; exit 1; }
	@grep '^power:' $(POWER)/power.log
	@grep -q '^power: wrote .* instances' $(POWER)/power.log || { echo "power: FAIL no instance table"; exit 1; }
