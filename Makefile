# Abingdon-DEMOD build
include tools/tools.mk

DESIGN := demod_chip
BUILD := build/flow
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS := $(foreach words,512 1024 2048,$(BUILD)/views/RM_IHPSG13_1P_$(words)x64_c2_bm_bist_slow_1p08V_125C.lib)
FAST_SRAM_VIEWS := $(foreach words,512 1024 2048,$(BUILD)/views/RM_IHPSG13_1P_$(words)x64_c2_bm_bist_fast_1p32V_m55C.lib)
LAYOUT_SETTINGS := flow/settings.tcl constraints/demod_func.sdc $(SRAM_VIEWS) $(FAST_SRAM_VIEWS)

.PHONY: synth floorplan place export cts route finish gds padlist check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
export: $(BUILD)/export/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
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
	$(call stamp,$(BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_SETTINGS) flow/place.tcl flow/scan.tcl,$(PNR))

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
	$(call stamp,$(BUILD)/place/$(DESIGN).odb $(LAYOUT_SETTINGS) flow/cts.tcl,$(PNR))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(PNR) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@grep '^cts:' $(@D)/cts.log
	@$(CHECK_LOG) $(@D)/cts.log

# global route, antennas, fill and detailed route
$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/cts/$(DESIGN).odb
	$(call stamp,$(BUILD)/cts/$(DESIGN).odb $(LAYOUT_SETTINGS) flow/route.tcl,$(PNR))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(PNR) -log $(@D)/route.log flow/route.tcl > /dev/null || { grep '^route:' $(@D)/route.log; tail -20 $(@D)/route.log; exit 1; }
	@grep '^route:' $(@D)/route.log
	@$(CHECK_LOG) $(@D)/route.log

# sign-off database, DEF, netlists and parasitics, written by OpenROAD itself, and the extracted
# timing, one corner a session
CORNERS := slow_1p08V_125C fast_1p32V_m40C
$(BUILD)/finish/inputs.sha256: FORCE | $(BUILD)/route/$(DESIGN).odb
	$(call stamp,$(BUILD)/route/$(DESIGN).def $(LAYOUT_SETTINGS) flow/finish.tcl flow/timing.tcl,openroad)

$(BUILD)/finish/$(DESIGN).odb: $(BUILD)/finish/inputs.sha256
	@mkdir -p $(@D)
	openroad -no_splash -exit -threads 4 flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^finish:' $(@D)/finish.log
	@for corner in $(CORNERS); do \
	  TIMING_CORNER=$$corner openroad -no_splash -exit -threads 4 flow/timing.tcl > $(@D)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	  grep '^timing: at' $(@D)/timing_$$corner.log; \
	done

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

# floorplan check of the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@$(PNR) -log $(BUILD)/place/check.log flow/check_floorplan.tcl > /dev/null; status=$$?; \
	  grep '^check:' $(BUILD)/place/check.log; exit $$status

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/export \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/finish $(BUILD)/gds

# unknown-state check of the RTL from reset
.PHONY: xcheck scan-shift
xcheck:
	SIM='$(SIM)' tests/xcheck/run.sh

# scan shift and capture on the placed netlist
scan-shift: $(BUILD)/place/$(DESIGN).odb
	SIM='$(SIM)' PNR='$(PNR)' tests/scan/run.sh

# equivalence of the synthesized and placed netlists with the RTL, and of a placed copy with one
# gate changed, which must not pass
.PHONY: equiv-synth equiv-place equiv-fault
equiv-synth: $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) synth

equiv-place: $(BUILD)/export/$(DESIGN).odb | $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) place

equiv-fault: $(BUILD)/export/$(DESIGN).odb | $(BUILD)/synth/$(DESIGN).v
	$(EQUIV_CHECK) fault

# layout picture of the placed design
.PHONY: picture
picture: $(BUILD)/place/$(DESIGN).odb
	PICTURE_KEEPOUT="$$(sed -n 's/^floorplan: keep-out \([0-9.]*\) to \([0-9.]*\) x \([0-9.]*\) to \([0-9.]*\) um/\1 \3 \2 \4/p' $(BUILD)/floorplan/floorplan.log)" \
	  klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/place/$(DESIGN).def -rd out=doc/images/demod_placed.png

# continuous integration: every check of tests/run_ci.sh, with a count at the end
.PHONY: ci tools-present
tools-present:
	@$(TOOL_VERSIONS)

ci:
	tests/run_ci.sh

# whole sign-off of the rebuilt chip and the project's own checks
.PHONY: signoff
signoff: gds padlist
	tests/run_signoff.sh

# slack of the deinterleaver banks' SRAM, read and bus paths, and their places, one corner a session
.PHONY: bank-paths
bank-paths: $(BUILD)/finish/$(DESIGN).odb
	@status=0; for corner in $(CORNERS); do \
	  TIMING_CORNER=$$corner openroad -no_splash -exit -threads 4 flow/bank_paths.tcl > $(BUILD)/finish/bank_paths_$$corner.log 2>&1 \
	    || { status=1; tail -5 $(BUILD)/finish/bank_paths_$$corner.log; }; \
	  grep '^bank_paths:' $(BUILD)/finish/bank_paths_$$corner.log; \
	done; exit $$status

# DC current density of the supply nets against the technology LEF's limits
SIGNOFF_RUN ?= build/signoff/demod
.PHONY: em
em:
	python3 tests/em/check_em.py $(SIGNOFF_RUN)
