# Mbira-JCR build
DESIGN := jcr
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAGES := flow/stages

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
SETUP := flow/jcr/setup.tcl flow/lib/flow.tcl
SDC := $(wildcard constraints/*.sdc)

.PHONY: all flow synth floorplan place pictures early ci clean-flow
.DELETE_ON_ERROR:

all: flow

# The flow runs as far as its stages reach today: synthesis to detailed placement.
flow: place pictures

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

$(LOGS):
	mkdir -p $@

$(BUILD)/synth.v: $(RTL) tools/synth.tcl flow/jcr/setup.tcl $(SDC) | $(LOGS)
	$(SYNTH_RUN) $(BUILD) > $(LOGS)/synth.log 2>&1

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAGES)/floorplan.tcl flow/jcr/floorplan.tcl $(SETUP) $(SDC)
	$(PNR_RUN) $(STAGES)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

# Hook stage: scan flops in place of the plain ones, before any placement
$(BUILD)/scan_swap.odb: $(BUILD)/floorplan.odb $(STAGES)/scan_swap.tcl flow/lib/scan_swap.tcl
	$(PNR_RUN) $(STAGES)/scan_swap.tcl > $(LOGS)/scan_swap.log 2>&1

$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb $(STAGES)/global_place.tcl
	$(PNR_RUN) $(STAGES)/global_place.tcl > $(LOGS)/global_place.log 2>&1

# Hook stage: chains stitched by the flops' places from the first global placement
$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb $(STAGES)/scan_stitch.tcl flow/lib/scan_stitch.tcl
	$(PNR_RUN) $(STAGES)/scan_stitch.tcl > $(LOGS)/scan_stitch.log 2>&1

$(BUILD)/place.odb: $(BUILD)/scan_stitch.odb $(STAGES)/place.tcl
	$(PNR_RUN) $(STAGES)/place.tcl > $(LOGS)/place.log 2>&1

# Pictures of the floorplan and the placement
pictures: $(BUILD)/pictures/floorplan.png $(BUILD)/pictures/place.png

$(BUILD)/pictures/%.png: $(BUILD)/%.odb $(STAGES)/picture.tcl
	STAGE=$* $(VIEWER_RUN) $(STAGES)/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# Constraints and taps of the placed design, before routing
early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out build/signoff/$(DESIGN).early

ci:
	bash tests/ci.sh

clean-flow:
	rm -rf $(BUILD)
