# Mbira-JCR build
DESIGN := jcr
STAGES := flow/stages

# An ECO builds in a folder of its own, from the routed database of the release before it and a patched copy of
# the RTL, testbench and models. ECO 1 (JCR_ECO=eco1) starts from release 1.1 and takes eco/eco1's patches;
# ECO 2 (JCR_ECO=eco2) starts from ECO 1's layout and takes eco/eco1's patches, then eco/eco2's. Without
# JCR_ECO, make builds release 1.1.
#
# The compact derivative (JCR_LAYOUT=compact, release 1.4) is a second layout of release 1.3's function: the
# RTL with eco/eco1's and then eco/eco2's patches, in a copy of its own, built from synthesis in a smaller
# outline at the 1.41 GHz grade. Release 1.3's layouts are built as before.
#
# The compact's low-power revision (JCR_LAYOUT=compact_lp, release 1.5) takes the compact's floorplan, place
# guide and settings, and its copy of the RTL takes eco/lowpower's patch after ECO 2's.
JCR_ECO ?=
export JCR_ECO
JCR_LAYOUT ?=
export JCR_LAYOUT
ifneq ($(and $(JCR_ECO),$(JCR_LAYOUT)),)
$(error JCR_ECO and JCR_LAYOUT name different layouts: give one)
endif
VARIANT := $(JCR_ECO)$(JCR_LAYOUT)
ECO_CHAIN_eco1 := eco1
ECO_CHAIN_eco2 := eco1 eco2
ECO_CHAIN_compact := eco1 eco2
ECO_CHAIN_compact_lp := eco1 eco2 lowpower
ECO_PARENT_eco1 := build/$(DESIGN)
ECO_PARENT_eco2 := build/$(DESIGN)_eco1
BASE_BUILD := $(if $(JCR_ECO),$(ECO_PARENT_$(JCR_ECO)),build/$(DESIGN))
BUILD := build/$(DESIGN)$(if $(VARIANT),_$(VARIANT))
LAYOUT_FILES := $(if $(JCR_LAYOUT),_compact)
LOGS := $(BUILD)/logs
SOURCE := $(BUILD)/src

include tools/tools.mk

ifeq ($(VARIANT),)
RTL := $(sort $(wildcard rtl/*.sv))
else
RTL := $(SOURCE)/design.json
endif
SETUP := flow/jcr/setup.tcl flow/lib/flow.tcl
SDC := $(wildcard constraints/*.sdc)

.PHONY: all flow synth floorplan place cts global_route route eco eco-source eco-model final gds views own-checks signoff-pair pictures doc-pictures pin-table clock-report route-check equiv early power-estimate power-estimate-bad ci signoff signoff-previous clean-flow
.DELETE_ON_ERROR:

all: flow

flow: gds pictures

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(LOGS):
	mkdir -p $@

$(BUILD)/synth.v: $(RTL) tools/synth.tcl flow/jcr/setup.tcl $(SDC) | $(LOGS)
	$(SYNTH_RUN) $(BUILD) > $(LOGS)/synth.log 2>&1

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAGES)/floorplan.tcl flow/jcr/floorplan$(LAYOUT_FILES).tcl \
    flow/lib/floorplan_outline.tcl flow/lib/floorplan_grid.tcl \
    $(SETUP) $(SDC)
	$(PNR_RUN) $(STAGES)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

# Hook stage: scan flops in place of the plain ones, before any placement
$(BUILD)/scan_swap.odb: $(BUILD)/floorplan.odb $(STAGES)/scan_swap.tcl flow/lib/scan_swap.tcl
	$(PNR_RUN) $(STAGES)/scan_swap.tcl > $(LOGS)/scan_swap.log 2>&1

$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb $(STAGES)/global_place.tcl \
    flow/jcr/place_guide$(LAYOUT_FILES).tcl
	$(PNR_RUN) $(STAGES)/global_place.tcl > $(LOGS)/global_place.log 2>&1

# Hook stage: chains stitched by the flops' places from the first global placement
$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb $(STAGES)/scan_stitch.tcl flow/lib/scan_stitch.tcl
	$(PNR_RUN) $(STAGES)/scan_stitch.tcl > $(LOGS)/scan_stitch.log 2>&1

$(BUILD)/place.odb: $(BUILD)/scan_stitch.odb $(STAGES)/place.tcl $(if $(JCR_LAYOUT),flow/jcr/spare_cells.tcl flow/lib/eco_place.tcl)
	$(PNR_RUN) $(STAGES)/place.tcl > $(LOGS)/place.log 2>&1

$(BUILD)/cts.odb: $(BUILD)/place.odb $(STAGES)/cts.tcl flow/jcr/clock.tcl
	$(PNR_RUN) $(STAGES)/cts.tcl > $(LOGS)/cts.log 2>&1

.PHONY: FORCE
FORCE:

$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(STAGES)/global_route.tcl
	$(PNR_RUN) $(STAGES)/global_route.tcl > $(LOGS)/global_route.log 2>&1

$(BUILD)/route.odb: $(BUILD)/global_route.odb $(STAGES)/detail_route.tcl
	$(PNR_RUN) $(STAGES)/detail_route.tcl > $(LOGS)/detail_route.log 2>&1

# ECO stage: timing repair on the routed database, routed again
$(BUILD)/eco.odb: $(BUILD)/route.odb $(STAGES)/eco.tcl flow/jcr/eco.tcl
	$(PNR_RUN) $(STAGES)/eco.tcl > $(LOGS)/eco.log 2>&1

ifeq ($(JCR_LAYOUT),compact_lp)
# The revision is the compact's routed layout with a clock gate in place of each macro's leaf buffer and only
# the changed nets routed again. Its own synthesis serves the sign-off and the equivalence check.
COMPACT := build/$(DESIGN)_compact

$(COMPACT)/final.odb: FORCE
	$(MAKE) JCR_LAYOUT=compact final

$(BUILD)/final.odb: $(COMPACT)/final.odb $(BUILD)/synth.v $(STAGES)/macro_gates.tcl flow/jcr/macro_gates.tcl \
    flow/lib/eco_place.tcl $(SETUP) $(SDC) | $(LOGS)
	$(PNR_RUN) $(STAGES)/macro_gates.tcl > $(LOGS)/macro_gates.log 2>&1
else ifeq ($(JCR_ECO),)
$(BUILD)/final.odb: $(BUILD)/eco.odb $(STAGES)/finish.tcl
	$(PNR_RUN) $(STAGES)/finish.tcl > $(LOGS)/finish.log 2>&1
else ifeq ($(JCR_ECO),eco2)
# ECO 2 on ECO 1's routed database, in metal alone: spare cells rewired, and only the changed nets routed, in
# a scratch session that holds every other wire
$(BUILD)/final.odb: $(BASE_BUILD)/final.odb $(BASE_BUILD)/scan_chains.txt $(BUILD)/synth.v $(STAGES)/eco_metal.tcl \
    $(STAGES)/eco_metal_route.tcl flow/jcr/eco2.tcl flow/lib/eco_place.tcl flow/lib/def_splice.py $(SETUP) $(SDC) | $(LOGS)
	$(PNR_RUN) $(STAGES)/eco_metal.tcl > $(LOGS)/eco_change.log 2>&1
	STAGE=route $(PNR_RUN) $(STAGES)/eco_metal_route.tcl > $(LOGS)/eco_route.log 2>&1
	python3 flow/lib/def_splice.py $(BUILD)/eco_edit.def $(BUILD)/eco_routed.def \
	    $(BUILD)/reports/eco_change.nets.txt > $(BUILD)/eco_spliced.def
	STAGE=final $(PNR_RUN) $(STAGES)/eco_metal_route.tcl > $(LOGS)/eco_final.log 2>&1
else
# ECO 1 on release 1.1's routed database: the patch's cells and the spare cells in filler gaps, and the
# changed nets routed again
$(BUILD)/final.odb: $(BASE_BUILD)/final.odb $(BUILD)/synth.v $(STAGES)/eco_change.tcl flow/jcr/eco1.tcl \
    flow/jcr/spare_cells.tcl flow/lib/eco_place.tcl $(SETUP) $(SDC) | $(LOGS)
	$(PNR_RUN) $(STAGES)/eco_change.tcl > $(LOGS)/eco_change.log 2>&1
endif

# Patched copy of the RTL, testbench and models, with the design description that points to it: each ECO's
# patches in the order of its chain
ECO_PATCHES := $(foreach eco,$(ECO_CHAIN_$(VARIANT)),$(sort $(wildcard eco/$(eco)/*.patch)))
ECO_TESTS := $(foreach eco,$(ECO_CHAIN_$(VARIANT)),eco/$(eco)/bench_tests.txt)

$(SOURCE)/design.json: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py) tests/test_model.py design.json eco/design_json.py \
    $(ECO_TESTS)
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)/tests
	cp -r rtl tb model $(SOURCE)/
	cp -r tests/test_model.py tests/cases $(SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(SOURCE) < $$patch || exit 1; done
	python3 eco/design_json.py $(SOURCE) $(ECO_TESTS) > $@.tmp
	mv $@.tmp $@

eco-source: $(SOURCE)/design.json

# The patched Python model's tests, in the copy
eco-model: $(SOURCE)/design.json
	cd $(SOURCE) && python3 -m pytest -q tests/test_model.py

# Hand-off views: abstract LEF and netlist and SPEF for each corner, and for each speed grade a timing model for
# each corner and an SDC for each mode and corner. Each corner's model is written in a session of its own, because
# with both corners loaded the fast model gets the slow delays.
VIEWS := $(BUILD)/views
# The compact derivative is built and signed off at 1.41 GHz alone.
VIEW_GRADES := $(if $(JCR_LAYOUT),1410,1410 1600)
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_MODELS := $(foreach grade,$(VIEW_GRADES),$(VIEW_CORNERS:%=$(VIEWS)/jcr_$(grade)_%.lib))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/jcr_$(grade)_$(mode)_%.sdc)))
ARRIVAL := $(BUILD)/port_arrival
MODEL_CHECK := $(BUILD)/model_check
MODEL_CASES := $(foreach grade,$(VIEW_GRADES),$(VIEW_CORNERS:%=$(grade)_%))
field = $(word $(1),$(subst _, ,$(2)))

.PHONY: handoff views-check views-check-bad
.SECONDARY: $(VIEW_SDCS:$(VIEWS)/jcr_%.sdc=$(ARRIVAL)/%.txt) $(MODEL_CASES:%=$(MODEL_CHECK)/netlist_%.txt)

views: $(VIEWS)/jcr.lef $(VIEWS)/jcr.v $(VIEW_CORNERS:%=$(VIEWS)/jcr_%.spef) $(VIEW_MODELS) $(VIEW_SDCS) \
    $(VIEWS)/pins.csv $(BUILD)/final.gds

$(VIEWS)/jcr_SS.spef $(VIEWS)/jcr_FF.spef: $(VIEWS)/jcr_%.spef: $(BUILD)/final.odb $(STAGES)/views.tcl flow/lib/views.tcl $(SETUP)
	mkdir -p $(VIEWS)
	CORNER=$* $(PNR_RUN) $(STAGES)/views.tcl > $(LOGS)/views_$*.log 2>&1

# The slow corner's session writes the abstract and the netlist too.
$(VIEWS)/jcr.lef $(VIEWS)/jcr.v: $(VIEWS)/jcr_SS.spef ;

$(VIEW_MODELS): $(VIEWS)/jcr_%.lib: $(BUILD)/final.odb $(STAGES)/timing_model.tcl flow/lib/views.tcl $(SETUP) constraints/jcr.sdc \
    $(VIEWS)/jcr_SS.spef $(VIEWS)/jcr_FF.spef
	JCR_GRADE=$(call field,1,$*) CORNER=$(call field,2,$*) $(PNR_RUN) $(STAGES)/timing_model.tcl \
	    > $(LOGS)/timing_model_$*.log 2>&1

# Clock arrival at the registers that the budgets count from, with the mode's own slack, per grade, mode and corner
$(ARRIVAL)/%.txt: $(VIEWS)/jcr.v $(VIEW_CORNERS:%=$(VIEWS)/jcr_%.spef) $(STAGES)/port_arrival.tcl flow/lib/timer.tcl \
    $(SETUP) $(SDC)
	JCR_GRADE=$(call field,1,$*) MODE=$(call field,2,$*) CORNER=$(call field,3,$*) $(TIMER_RUN) \
	    $(STAGES)/port_arrival.tcl > $(LOGS)/port_arrival_$*.log 2>&1

$(VIEWS)/jcr_%.sdc: $(ARRIVAL)/%.txt $(STAGES)/handoff_sdc.tcl
	JCR_GRADE=$(call field,1,$*) MODE=$(call field,2,$*) CORNER=$(call field,3,$*) $(TIMER_RUN) \
	    $(STAGES)/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1

# Copies of the abstract, the timing models and the pin table for handoff/ (the compact's in handoff/compact/),
# where they are committed
HANDOFF := handoff$(if $(JCR_LAYOUT),/$(JCR_LAYOUT))
handoff: $(VIEWS)/jcr.lef $(VIEW_MODELS) $(VIEWS)/pins.csv
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/jcr_*.lib
	cp $^ $(HANDOFF)/

# Port arcs of the routed netlist, and of the timing model read as a cell in the netlist's clocks and loads
$(MODEL_CHECK)/netlist_%.txt: $(VIEWS)/jcr.v $(VIEW_CORNERS:%=$(VIEWS)/jcr_%.spef) tests/check_timing_model.tcl \
    flow/lib/timer.tcl $(SETUP) constraints/jcr.sdc
	mkdir -p $(MODEL_CHECK)
	SIDE=netlist JCR_GRADE=$(call field,1,$*) CORNER=$(call field,2,$*) OUT=$@ $(TIMER_RUN) \
	    tests/check_timing_model.tcl > $(LOGS)/model_check_netlist_$*.log 2>&1

$(MODEL_CHECK)/model_%.txt: $(VIEWS)/jcr_%.lib $(MODEL_CHECK)/netlist_%.txt tests/check_timing_model.tcl
	SIDE=model JCR_GRADE=$(call field,1,$*) CORNER=$(call field,2,$*) MODEL=$< \
	    ENVIRONMENT=$(MODEL_CHECK)/netlist_$*.txt.sdc OUT=$@ \
	    $(TIMER_RUN) tests/check_timing_model.tcl > $(LOGS)/model_check_model_$*.log 2>&1

# Each hand-off SDC against its mode's own SDC, and each timing model against the routed netlist
views-check: $(VIEW_SDCS) $(VIEW_SDCS:$(VIEWS)/jcr_%.sdc=$(ARRIVAL)/%.txt) $(MODEL_CASES:%=$(MODEL_CHECK)/model_%.txt) \
    tests/check_handoff_sdc.tcl tests/check_timing_model.py
	@status=0; \
	for sdc in $(VIEW_SDCS:$(VIEWS)/jcr_%.sdc=%); do \
	    log=$(LOGS)/check_handoff_sdc_$$sdc.log; \
	    set -- $$(echo $$sdc | tr _ ' '); \
	    JCR_GRADE=$$1 MODE=$$2 CORNER=$$3 $(TIMER_RUN) tests/check_handoff_sdc.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|  )' $$log; \
	done; \
	for case in $(MODEL_CASES); do \
	    echo "timing model $$case:"; \
	    python3 tests/check_timing_model.py $(MODEL_CHECK)/netlist_$$case.txt $(MODEL_CHECK)/model_$$case.txt \
	        || status=1; \
	done; \
	exit $$status

# Both checks on bad inputs, in each grade, where each must find differences: the ADC budget counted from the
# clock port alone, and the fast corner's model against the slow corner's netlist
views-check-bad: $(foreach grade,$(VIEW_GRADES),$(VIEWS)/jcr_$(grade)_func_SS.sdc $(MODEL_CHECK)/netlist_$(grade)_SS.txt \
    $(VIEWS)/jcr_$(grade)_FF.lib) tests/cases/handoff_sdc_adc_from_port.sdc
	@for grade in $(VIEW_GRADES); do \
	    log=$(LOGS)/check_handoff_sdc_bad_$$grade.log; \
	    JCR_GRADE=$$grade MODE=func CORNER=SS EXTRA_SDC=tests/cases/handoff_sdc_adc_from_port.sdc $(TIMER_RUN) \
	        tests/check_handoff_sdc.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL|  )' $$log; \
	    grep -q "^hand-off SDC $$grade func SS: FAIL" $$log || exit 1; \
	    SIDE=model JCR_GRADE=$$grade CORNER=SS MODEL=$(VIEWS)/jcr_$${grade}_FF.lib \
	        ENVIRONMENT=$(MODEL_CHECK)/netlist_$${grade}_SS.txt.sdc OUT=$(MODEL_CHECK)/model_$${grade}_FF_as_SS.txt \
	        $(TIMER_RUN) tests/check_timing_model.tcl > $(LOGS)/model_check_bad_$$grade.log 2>&1 || exit 1; \
	    python3 tests/check_timing_model.py $(MODEL_CHECK)/netlist_$${grade}_SS.txt \
	        $(MODEL_CHECK)/model_$${grade}_FF_as_SS.txt; test $$? -eq 1 || exit 1; \
	done

# The low-power revision must drop into a chip closed on the compact's committed views: the same pin table and
# abstract, and timing models within 5 ps with clock pin loads within 10%
DROPIN_REFERENCE := handoff/compact
.PHONY: dropin-check dropin-check-bad
dropin-check: $(VIEWS)/jcr.lef $(VIEWS)/pins.csv $(VIEWS)/jcr_1410_SS.lib $(VIEWS)/jcr_1410_FF.lib tests/check_dropin.py
	@test "$(JCR_LAYOUT)" = compact_lp || { echo "dropin-check: give JCR_LAYOUT=compact_lp"; exit 1; }
	python3 tests/check_dropin.py $(DROPIN_REFERENCE) $(VIEWS)

# The check on the committed views against themselves, and on copies with one pin and one arc moved
dropin-check-bad: tests/check_dropin.py tests/run_dropin_bad.sh
	bash tests/run_dropin_bad.sh $(DROPIN_REFERENCE)

# The release's sign-off, rebuilt from a clean checkout: release 1.1's layout, ECO 1 on it and ECO 2 on ECO 1's,
# the compact derivative and its low-power revision, the views of the handed-off layouts, the command for both
# grades of ECO 2's layout, for the compact and for the revision, and the own checks on those layouts, with
# the revision's drop-in check, gate assertions' bad case and four-state reset check
signoff: flow
	$(MAKE) JCR_ECO=eco1 final
	$(MAKE) JCR_ECO=eco2 flow views
	$(MAKE) JCR_LAYOUT=compact flow views
	$(MAKE) JCR_LAYOUT=compact_lp flow views
	$(MAKE) signoff-pair PAIR="$(DESIGN)_eco2 $(DESIGN)_1600_eco2 $(DESIGN)_compact $(DESIGN)_compact_lp"
	$(MAKE) JCR_ECO=eco2 own-checks
	$(MAKE) JCR_ECO=eco2 views-check-bad
	$(MAKE) JCR_LAYOUT=compact own-checks
	$(MAKE) JCR_LAYOUT=compact views-check-bad
	$(MAKE) JCR_LAYOUT=compact_lp own-checks
	$(MAKE) JCR_LAYOUT=compact_lp views-check-bad
	$(MAKE) JCR_LAYOUT=compact_lp dropin-check
	$(MAKE) dropin-check-bad
	bash tests/run_gate_checks_bad.sh
	bash tests/run_reset_xcheck.sh build/jcr_compact_lp/src/design.json

# The second target: release 1.1's and ECO 1's configurations, whose inputs are unchanged since release 1.2,
# with the own checks on both layouts and the bad cases of the RTL checks
signoff-previous: flow views
	$(MAKE) signoff-pair PAIR="$(DESIGN) $(DESIGN)_1600"
	$(MAKE) own-checks
	bash tests/run_divider_phase.sh
	bash tests/run_copy_checks_bad.sh
	bash tests/run_reset_xcheck.sh
	$(MAKE) views-check-bad
	$(MAKE) JCR_ECO=eco1 flow views
	$(MAKE) signoff-pair PAIR="$(DESIGN)_eco1 $(DESIGN)_1600_eco1"
	$(MAKE) JCR_ECO=eco1 own-checks

# Configurations one after the other, each in its own output folder, with SIGNOFF_ARGS such as --record. Two
# side by side peaked at 41 GB of the machine's 47, and two release runs were ended for memory in their mutant
# stage.
PAIR ?=
signoff-pair:
	mkdir -p build/signoff
	status=0; \
	for name in $(PAIR); do \
	    $(SIGNOFF) run signoff/$$name.toml $(SIGNOFF_ARGS) --out build/signoff/$$name > build/signoff/$$name.log 2>&1 \
	        || status=1; \
	    tail -n 3 build/signoff/$$name.log; \
	done; \
	exit $$status

# The project's own checks of a routed layout: clock figures, SLVT share, floorplan, pins and scan chains with
# the scan shift simulation, the router's result, and the hand-off views. An ECO's layout keeps release 1.1's
# floorplan, so it is held to release 1.1's floorplan DEF.
own-checks: $(BUILD)/final.gds
	$(MAKE) clock-report CLOCK_STAGE=final
	python3 tests/check_vt_share.py $(BUILD)/final.def
ifeq ($(JCR_LAYOUT),compact_lp)
	SCAN_UNCHAINED='spare_*' bash tests/run_checks.sh $(COMPACT)/scan_swap.def $(BUILD)/final.def \
	    $(BUILD)/final_cells.v $(COMPACT)/scan_chains.txt
else ifeq ($(JCR_ECO),)
	$(if $(JCR_LAYOUT),SCAN_UNCHAINED='spare_*') bash tests/run_checks.sh $(BUILD)/scan_swap.def $(BUILD)/place.def \
	    $(BUILD)/place.v $(BUILD)/scan_chains.txt
else
	SCAN_UNCHAINED='spare_*' bash tests/run_checks.sh build/$(DESIGN)/scan_swap.def $(BUILD)/final.def \
	    $(BUILD)/final_cells.v $(BUILD)/scan_chains.txt
endif
	$(MAKE) route-check
	$(MAKE) views-check

# GDS merge of the final DEF with the cells' layouts, in KLayout
KLAYOUT ?= klayout
setting = $(shell echo 'source flow/jcr/setup.tcl; puts [join $(1)]' | tclsh)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stages/gds.py
	$(KLAYOUT) -zz -rd source=$(BUILD)/final.def -rd out=$@ \
	    -rd tech=$(call setting,$$platform_dir/KLayout/asap7.lyt) \
	    -rd lefs="$(call setting,[concat $$tech_lef $$cell_lefs $$macro_lefs])" \
	    -rd gds="$(call setting,$$cell_gds)" \
	    -r flow/stages/gds.py > $(LOGS)/gds.log 2>&1

# Clock tree figures at both corners and in both modes, of the tree (or CLOCK_STAGE=route, final)
CLOCK_STAGE ?= cts
clock-report: $(BUILD)/$(CLOCK_STAGE).odb
	@status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        log=$(LOGS)/clock_report_$(CLOCK_STAGE)_$${mode}_$$corner.log; \
	        STAGE=$(CLOCK_STAGE) MODE=$$mode CORNER=$$corner $(PNR_RUN) tests/clock_report.tcl > $$log 2>&1 || status=1; \
	        grep -E '^(Clock trees|FAIL|clock report)|(PASS|FAIL)$$' $$log; \
	    done; \
	done; \
	exit $$status

# Pictures of the floorplan, the placement and the routed block, and the routed cells coloured by unit
ifeq ($(JCR_LAYOUT),compact_lp)
pictures: $(BUILD)/pictures/final.png $(BUILD)/pictures/units.png
else ifeq ($(JCR_ECO),)
pictures: $(BUILD)/pictures/floorplan.png $(BUILD)/pictures/place.png $(BUILD)/pictures/final.png \
    $(BUILD)/pictures/units.png
else
pictures: $(BUILD)/pictures/final.png $(BUILD)/pictures/eco.png
endif

# An ECO's added cells (ECO 1) or used spare cells (ECO 2) over the base's placement
ECO_CELLS := $(BUILD)/reports/$(if $(filter eco2,$(JCR_ECO)),eco_change.spares.txt --used-spares,eco_change.cells.txt)

$(BUILD)/pictures/eco.png: $(BUILD)/final.odb $(STAGES)/eco_picture.py $(STAGES)/unit_picture.py
	python3 $(STAGES)/eco_picture.py $(BUILD)/final.def $(ECO_CELLS) -o $@ > $(LOGS)/eco_picture.log 2>&1

$(BUILD)/pictures/%.png: $(BUILD)/%.odb $(STAGES)/picture.tcl
	STAGE=$* $(VIEWER_RUN) $(STAGES)/picture.tcl > $(LOGS)/picture_$*.log 2>&1

$(BUILD)/pictures/units.png: $(BUILD)/final.odb $(STAGES)/unit_picture.py flow/jcr/setup.tcl | $(LOGS)
	python3 $(STAGES)/unit_picture.py $(BUILD)/final.def -o $@ > $(LOGS)/unit_picture.log 2>&1

# The small pictures of the README and the specification, committed in doc/
doc-pictures: $(BUILD)/final.odb $(STAGES)/picture.tcl $(STAGES)/unit_picture.py
	STAGE=final WIRES=1 RESOLUTION=0.5 PICTURE=doc/layout.png $(VIEWER_RUN) $(STAGES)/picture.tcl \
	    > $(LOGS)/picture_doc.log 2>&1
	python3 $(STAGES)/unit_picture.py $(BUILD)/final.def -o doc/placement.png > $(LOGS)/unit_picture_doc.log 2>&1

# Hand-off pin table of the routed block, committed in handoff/ with the other views
pin-table: $(VIEWS)/pins.csv

$(VIEWS)/pins.csv: $(BUILD)/final.odb flow/pin_table.py
	mkdir -p $(VIEWS)
	python3 flow/pin_table.py $(BUILD)/final.def -o $@

# Router DRC, unrouted nets and slack at both corners of the final design
route-check: $(BUILD)/final.gds tests/route_nets.tcl tests/check_route.py
	$(PNR_RUN) tests/route_nets.tcl > $(LOGS)/route_nets.log 2>&1
	python3 tests/check_route.py $(BUILD) $(if $(JCR_ECO),--route-log logs/$(if $(filter eco2,$(JCR_ECO)),eco_route.log,eco_change.log) \
	    --corners reports/final.corners.txt) $(if $(filter compact_lp,$(JCR_LAYOUT)),--route-log logs/macro_gates.log \
	    --corners reports/final.corners.txt)

# Equivalence of the final netlist with the RTL
equiv: $(BUILD)/final.odb
	$(EQUIV_RUN) $(BUILD)

# Constraints and taps of the placed design, before routing
EARLY_CONFIG := $(DESIGN)$(if $(JCR_LAYOUT),_$(JCR_LAYOUT))
# The revision's placed design is its final one, the compact's layout with the macros' gates.
EARLY_STAGE := $(if $(filter compact_lp,$(JCR_LAYOUT)),final,place)
early: $(BUILD)/$(EARLY_STAGE).odb
	$(SIGNOFF) run signoff/$(EARLY_CONFIG).toml --early $(BUILD)/$(EARLY_STAGE).def --out build/signoff/$(EARLY_CONFIG).early

# Power of a stage (STAGE: place, cts, global_route, route or final) at the typical corner, with the activity of
# the testbench's workload simulated on the layout's own copy of the RTL and the macro figures of its limits
STAGE ?= final
POWER := $(BUILD)/power
POWER_GRADE ?= 1410
POWER_DESIGN := $(if $(VARIANT),$(SOURCE)/design.json,design.json)
POWER_LIMITS := signoff/$(EARLY_CONFIG).limits.toml
POWER_MODELS := $(sort $(wildcard sim/*.v)) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_RUN = JCR_GRADE=$(POWER_GRADE) STAGE=$(STAGE) MACRO_LIMITS=$(POWER_LIMITS) $(PNR_RUN) $(STAGES)/power_estimate.tcl

$(POWER)/workload/activity.tsv: $(POWER_DESIGN) $(if $(VARIANT),,$(wildcard rtl/*.sv tb/*.sv)) $(POWER_MODELS) \
    flow/workload_activity.py tools/activity_sim.sh | $(LOGS)
	python3 flow/workload_activity.py $(POWER_DESIGN) $(POWER)/workload --sim "$(ACTIVITY_SIM)" \
	    --models $(POWER_MODELS) > $(LOGS)/workload_activity.log 2>&1 || { cat $(LOGS)/workload_activity.log; exit 1; }

power-estimate: $(BUILD)/$(STAGE).odb $(POWER)/workload/activity.tsv $(STAGES)/power_estimate.tcl flow/lib/activity.tcl \
    $(SETUP) $(SDC) $(POWER_LIMITS)
	rm -f $(POWER)/$(STAGE).txt
	status=0; $(POWER_RUN) > $(LOGS)/power_estimate_$(STAGE).log 2>&1 || status=1; \
	if [ -f $(POWER)/$(STAGE).txt ]; then cat $(POWER)/$(STAGE).txt; else tail -n 5 $(LOGS)/power_estimate_$(STAGE).log; fi; \
	exit $$status

# The estimate from an activity table without the MAC lanes' registers must refuse a figure.
power-estimate-bad: $(BUILD)/$(STAGE).odb $(POWER)/workload/activity.tsv $(STAGES)/power_estimate.tcl
	grep -v '^u_mac' $(POWER)/workload/activity.tsv > $(POWER)/workload/activity_bad.tsv
	rm -f $(POWER)/bad.txt
	ACTIVITY=$(POWER)/workload/activity_bad.tsv REPORT=$(POWER)/bad.txt $(POWER_RUN) \
	    > $(LOGS)/power_estimate_bad.log 2>&1; test $$? -ne 0
	grep '^FAIL' $(POWER)/bad.txt


ci:
	bash tests/ci.sh

clean-flow:
	rm -rf $(BUILD)
