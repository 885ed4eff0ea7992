# ---------------------------------------------------------------------------
# Makefile  Implementation flow of the receive codec
# ---------------------------------------------------------------------------

THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
YOSYS       ?= yosys
OPENROAD    ?= openroad
PYTHON      ?= python3
NICE        ?= nice -n 10

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := build/kit/lib
FLOW_DIR     := flow

export FLOW_HOME FLOW_DIR KIT_LIB_DIR THREADS

.DELETE_ON_ERROR:
.PHONY: all ci lane lane-synth lane-floorplan lane-pdn lane-gpl lane-place lane-abstract \
        lane-cts lane-grt lane-route lane-final lane-gds lane-views \
        top top-synth top-floorplan top-pdn top-gpl top-place \
        check-floorplan check-top-floorplan clean clean-lane clean-top FORCE

all: top

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and settings, and is rewritten
# only when they change, so a stage is redone on content and never on dates.
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_VALUES)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Kit libraries
# ---------------------------------------------------------------------------

# Yosys and ABC read no compressed Liberty, so the corners in use are unpacked once
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
              $(foreach group,AO_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122 \
                              OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120 \
                              SEQ_$(vt)_$(corner)_nldm_220123, \
                $(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib)))

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------

LANE         := build/rx_lane
LANE_JSON    := designs/rx_lane.json
LANE_FILES   := $(if $(wildcard $(LANE_JSON)), \
                  $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_JSON)), \
                  $(wildcard rtl/*.sv))
LANE_SDC     := constraints/rx_lane_func.sdc
LANE_SHIFT   := $(LANE)/rx_lane_shift_flow.sdc
# scan_clk tree paths in the lane at each corner, which the top's clock tree balances to
LANE_SCAN_CLK = $(foreach corner,ss tt ff,$(LANE)/rx_lane_$(corner)_scan_clk.txt)
CHIEN_WIDTH  ?=
LANE_PARAMS  := $(if $(CHIEN_WIDTH),CHIEN_WIDTH=$(CHIEN_WIDTH))
SESSION      := $(FLOW_DIR)/session.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/rx_lane.tcl
LANE_ENV     := DESIGN=rx_lane OUT_DIR=$(LANE) SDC=$(LANE_SDC) SDC_SHIFT=$(LANE_SHIFT)

lane:           lane-place
lane-synth:     $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn:       $(LANE)/pdn.odb
lane-gpl:       $(LANE)/global_place.odb
lane-place:     $(LANE)/placed.odb
lane-cts:       $(LANE)/cts.odb
lane-grt:       $(LANE)/global_route.odb
lane-route:     $(LANE)/routed.odb
lane-final:     $(LANE)/final.odb
lane-gds:       $(LANE)/final.gds
lane-abstract:  $(LANE)/rx_lane.lef $(LANE)/rx_lane_ss.lib $(LANE)/rx_lane_tt.lib $(LANE)/rx_lane_ff.lib $(LANE_SCAN_CLK)
lane-views:     lane-gds lane-abstract $(LANE)/final.v $(LANE)/final.spef

# The flow's shift constraints add a clock on the clock gates' outputs, since OpenSTA passes no edge
# through a gate whose test enable is held at 1
$(LANE_SHIFT): constraints/rx_lane_shift.sdc constraints/rx_lane_scan_shift.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# Synthesis
LANE_SYNTH   := PERIOD_PS=888.9 ABC_DRIVER=BUFx2_ASAP7_75t_R ABC_LOAD=3.9

$(LANE)/stamps/synth.sum: STAMP_VALUES = $(LANE_PARAMS) $(LANE_SYNTH)
$(LANE)/stamps/synth.sum: $(LANE_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl FORCE
	$(update_stamp)

$(LANE)/synth.v: $(LANE)/stamps/synth.sum | $(KIT_LIBS)
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(LANE_SYNTH) PARAMETERS='$(LANE_PARAMS)' FILES='$(strip $(LANE_FILES))' \
	  $(NICE) $(YOSYS) -q -l $(LANE)/logs/synth.log -c $(FLOW_DIR)/synth.tcl

# Floorplan, then scan flops in place of the plain ones
$(LANE)/stamps/floorplan.sum: $(LANE)/synth.v $(FLOW_DIR)/lane_floorplan.tcl $(FLOW_DIR)/scan_replace.tcl $(SESSION) \
                              $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan.sum
	$(LANE_ENV) STAGE=floorplan $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/floorplan.log \
	  $(FLOW_DIR)/lane_floorplan.tcl
	$(LANE_ENV) STAGE=floorplan SOURCE_DB=$@ $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LANE)/logs/scan_replace.log $(FLOW_DIR)/scan_replace.tcl

# Power grid
$(LANE)/stamps/pdn.sum: $(LANE)/floorplan.odb $(FLOW_DIR)/lane_pdn.tcl $(SESSION) FORCE
	$(update_stamp)

$(LANE)/pdn.odb: $(LANE)/stamps/pdn.sum
	$(LANE_ENV) STAGE=pdn $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/pdn.log \
	  $(FLOW_DIR)/lane_pdn.tcl

# Global placement, then the chains stitched by location
$(LANE)/stamps/global_place.sum: $(LANE)/pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(SESSION) \
                                 $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/global_place.odb: $(LANE)/stamps/global_place.sum
	$(LANE_ENV) STAGE=global_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/global_place.log \
	  $(FLOW_DIR)/global_place.tcl
	$(LANE_ENV) STAGE=global_place SOURCE_DB=$@ $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LANE)/logs/scan_stitch.log $(FLOW_DIR)/scan_stitch.tcl

# Repair and detailed placement
$(LANE)/stamps/placed.sum: $(LANE)/global_place.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/report_timing.tcl $(SESSION) \
                           $(LANE_SDC) $(LANE_SHIFT) FORCE
	$(update_stamp)

$(LANE)/placed.odb: $(LANE)/stamps/placed.sum
	$(LANE_ENV) STAGE=detail_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/detail_place.log \
	  $(FLOW_DIR)/detail_place.tcl
	$(LANE_ENV) STAGE=report MODE=func DATABASE=placed $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LANE)/logs/placed_timing_func.log $(FLOW_DIR)/report_timing.tcl
	$(LANE_ENV) STAGE=report MODE=shift DATABASE=placed SDC=$(LANE_SHIFT) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(LANE)/logs/placed_timing_shift.log $(FLOW_DIR)/report_timing.tcl



# Clock tree, then setup and hold repair at SS and FF on the propagated clocks
REPORTS      := $(FLOW_DIR)/stage_reports.tcl

$(LANE)/stamps/cts.sum: $(LANE)/placed.odb $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_repair.tcl \
                        $(FLOW_DIR)/shift_hold_repair.tcl $(REPORTS) $(SESSION) $(LANE_SDC) constraints/rx_lane_shift.sdc FORCE
	$(update_stamp)

$(LANE)/cts.odb: $(LANE)/stamps/cts.sum
	$(LANE_ENV) STAGE=clock_tree $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/clock_tree.log \
	  $(FLOW_DIR)/clock_tree.tcl
	$(LANE_ENV) STAGE=clock_repair $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/clock_repair.log \
	  $(FLOW_DIR)/clock_repair.tcl
	$(LANE_ENV) STAGE=clock_repair SHIFT_SDC=constraints/rx_lane_shift.sdc $(NICE) $(OPENROAD) -exit -no_init \
	  -threads $(THREADS) -log $(LANE)/logs/shift_hold_repair.log $(FLOW_DIR)/shift_hold_repair.tcl

# Global route
$(LANE)/stamps/global_route.sum: $(LANE)/cts.odb $(FLOW_DIR)/global_route.tcl $(REPORTS) $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/global_route.odb: $(LANE)/stamps/global_route.sum
	$(LANE_ENV) STAGE=global_route $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/global_route.log \
	  $(FLOW_DIR)/global_route.tcl

# Fill and detailed route
$(LANE)/stamps/routed.sum: $(LANE)/global_route.odb $(FLOW_DIR)/detail_route.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/routed.odb: $(LANE)/stamps/routed.sum
	$(LANE_ENV) STAGE=detail_route $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/detail_route.log \
	  $(FLOW_DIR)/detail_route.tcl

# Final database, netlist, parasitics and timing
$(LANE)/stamps/final.sum: $(LANE)/routed.odb $(FLOW_DIR)/final.tcl $(REPORTS) $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef &: $(LANE)/stamps/final.sum
	$(LANE_ENV) STAGE=final $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/final.log \
	  $(FLOW_DIR)/final.tcl

# GDS, streamed by KLayout from the DEF and the cells' layouts
KLAYOUT      ?= klayout
LAYOUT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/stamps/gds.sum: $(LANE)/final.def $(FLOW_DIR)/stream_gds.py FORCE
	$(update_stamp)

$(LANE)/final.gds: $(LANE)/stamps/gds.sum
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_path=$(LANE)/final.def \
	  -rd top=rx_lane -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" -rd out=$@ -rd allow_empty="" \
	  > $(LANE)/logs/stream_gds.log 2>&1 || { tail -20 $(LANE)/logs/stream_gds.log; exit 1; }

# Views for the top, one session a corner, from the routed lane and its parasitics
$(LANE)/stamps/abstract.sum: $(LANE)/final.odb $(LANE)/final.spef $(FLOW_DIR)/lane_abstract.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/rx_lane.lef $(LANE)/rx_lane_ss.lib $(LANE)/rx_lane_tt.lib $(LANE)/rx_lane_ff.lib $(LANE_SCAN_CLK) &: $(LANE)/stamps/abstract.sum
	for corner in FF TT SS; do \
	  $(LANE_ENV) STAGE=abstract VIEW_CORNER=$$corner $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(LANE)/logs/abstract_$$corner.log $(FLOW_DIR)/lane_abstract.tcl || exit 1; \
	done

# Hand-off set of the lane: layout, abstract, timing models, netlist, parasitics and both modes' SDC
LANE_HANDOFF := build/handoff/rx_lane

.PHONY: lane-handoff

lane-handoff: lane-views
	@mkdir -p $(LANE_HANDOFF)
	cp $(LANE)/final.gds $(LANE_HANDOFF)/rx_lane.gds
	cp $(LANE)/rx_lane.lef $(LANE)/rx_lane_ss.lib $(LANE)/rx_lane_tt.lib $(LANE)/rx_lane_ff.lib $(LANE_SCAN_CLK) $(LANE_HANDOFF)/
	cp $(LANE)/final.v $(LANE_HANDOFF)/rx_lane.v
	cp $(LANE)/final.spef $(LANE_HANDOFF)/rx_lane.spef
	cp constraints/rx_lane_func.sdc constraints/rx_lane_shift.sdc $(LANE_HANDOFF)/

# ---------------------------------------------------------------------------
# Lane scan shift
# ---------------------------------------------------------------------------

.PHONY: lane-scan-check

# Shift through every chain of the routed netlist
lane-scan-check: $(LANE)/final.v | $(KIT_LIBS)
	$(NICE) tclsh tests/scan_shift/run_shift.tcl rx_lane $(LANE)/shift $(LANE)/reports/scan_chains.rpt $(LANE)/final.v

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

include mk/rx_codec.mk

# ---------------------------------------------------------------------------
# Own measurements
# ---------------------------------------------------------------------------

include mk/measure.mk

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan: lane-place
	$(LANE_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) tests/check_floorplan.tcl

check-top-floorplan: top-place
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) tests/check_top_floorplan.tcl

# ---------------------------------------------------------------------------
# Layout pictures for runs/
# ---------------------------------------------------------------------------

.PHONY: pictures

pictures: lane-final top-final
	DATABASE=$(LANE)/final.odb BOXES=$(LANE)/reports/final.boxes $(OPENROAD) -exit -no_init $(FLOW_DIR)/layout_boxes.tcl
	DATABASE=$(TOP)/final.odb BOXES=$(TOP)/reports/final.boxes $(OPENROAD) -exit -no_init $(FLOW_DIR)/layout_boxes.tcl
	$(PYTHON) $(FLOW_DIR)/layout_image.py $(LANE)/reports/final.boxes runs/rx_lane_routed.png 500
	$(PYTHON) $(FLOW_DIR)/layout_image.py $(TOP)/reports/final.boxes runs/rx_codec_routed.png 700

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
CI_DIR  := build/ci

.PHONY: ci-model ci-lock ci-four-state ci-lane-function ci-top-function ci-lane-early ci-top-early

ci: ci-model ci-lock ci-four-state ci-lane-function ci-top-function check-floorplan ci-lane-early ci-top-early

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# No control output may be unknown after reset, in Icarus at both levels
ci-four-state:
	tests/four_state/run.sh

ci-lock:
	$(SIGNOFF) lock

ci-lane-function:
	$(SIGNOFF) run signoff/rx_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/rx_lane.function

ci-top-function:
	$(SIGNOFF) run signoff/rx_codec.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/rx_codec.function

ci-lane-early: lane-gpl
	$(SIGNOFF) run signoff/rx_lane.toml --early $(LANE)/global_place.odb -j $(THREADS) --out $(CI_DIR)/rx_lane.early

ci-top-early: top-synth
	$(SIGNOFF) run signoff/rx_codec.toml --early $(TOP)/synth.v -j $(THREADS) --out $(CI_DIR)/rx_codec.early

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

clean:
	rm -rf build/rx_lane build/rx_codec build/kit
