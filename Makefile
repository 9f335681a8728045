# Abingdon-DEMOD build
include tools/tools.mk

DESIGN := demod_chip
BUILD := build/flow
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS := $(foreach words,512 1024 2048,$(BUILD)/views/RM_IHPSG13_1P_$(words)x64_c2_bm_bist_slow_1p08V_125C.lib)
LAYOUT_SETTINGS := flow/settings.tcl constraints/demod_func.sdc $(SRAM_VIEWS)

.PHONY: synth floorplan place export check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
export: $(BUILD)/export/$(DESIGN).odb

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
$(BUILD)/floorplan/inputs.sha256: FORCE | $(BUILD)/synth/$(DESIGN).v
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

# floorplan check of the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@$(PNR) -log $(BUILD)/place/check.log flow/check_floorplan.tcl > /dev/null; status=$$?; \
	  grep '^check:' $(BUILD)/place/check.log; exit $$status

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/export
