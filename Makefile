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
        lane-cts lane-grt lane-route lane-final \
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
LANE_SHIFT   := constraints/rx_lane_shift.sdc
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
lane-abstract:  $(LANE)/rx_lane.lef $(LANE)/rx_lane_ss.lib $(LANE)/rx_lane_tt.lib $(LANE)/rx_lane_ff.lib
lane-cts:       $(LANE)/cts.odb
lane-grt:       $(LANE)/global_route.odb
lane-route:     $(LANE)/routed.odb
lane-final:     $(LANE)/final.odb

# Synthesis
LANE_SYNTH   := PERIOD_PS=888.9 ABC_DRIVER=BUFx2_ASAP7_75t_R ABC_LOAD=3.9

$(LANE)/stamps/synth.sum: STAMP_VALUES = $(LANE_PARAMS) $(LANE_SYNTH)
$(LANE)/stamps/synth.sum: $(LANE_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl FORCE
	$(update_stamp)

$(LANE)/synth.v: $(LANE)/stamps/synth.sum | $(KIT_LIBS)
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(LANE_SYNTH) PARAMETERS='$(LANE_PARAMS)' FILES='$(strip $(LANE_FILES))' \
	  $(NICE) $(YOSYS) -q -l $(LANE)/logs/synth.log -c $(FLOW_DIR)/synth.tcl

# Floorplan
$(LANE)/stamps/floorplan.sum: $(LANE)/synth.v $(FLOW_DIR)/lane_floorplan.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan.sum
	$(LANE_ENV) STAGE=floorplan $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/floorplan.log \
	  $(FLOW_DIR)/lane_floorplan.tcl

# Power grid
$(LANE)/stamps/pdn.sum: $(LANE)/floorplan.odb $(FLOW_DIR)/lane_pdn.tcl $(SESSION) FORCE
	$(update_stamp)

$(LANE)/pdn.odb: $(LANE)/stamps/pdn.sum
	$(LANE_ENV) STAGE=pdn $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/pdn.log \
	  $(FLOW_DIR)/lane_pdn.tcl

# Global placement
$(LANE)/stamps/global_place.sum: $(LANE)/pdn.odb $(FLOW_DIR)/global_place.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/global_place.odb: $(LANE)/stamps/global_place.sum
	$(LANE_ENV) STAGE=global_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/global_place.log \
	  $(FLOW_DIR)/global_place.tcl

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

# Abstract and timing model for the top
$(LANE)/stamps/abstract.sum: $(LANE)/placed.odb $(FLOW_DIR)/lane_abstract.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/rx_lane.lef $(LANE)/rx_lane_ss.lib $(LANE)/rx_lane_tt.lib $(LANE)/rx_lane_ff.lib &: $(LANE)/stamps/abstract.sum
	for corner in FF TT SS; do \
	  $(LANE_ENV) STAGE=abstract VIEW_CORNER=$$corner $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(LANE)/logs/abstract_$$corner.log $(FLOW_DIR)/lane_abstract.tcl || exit 1; \
	done

# Clock tree, then setup and hold repair at SS and FF on the propagated clocks
REPORTS      := $(FLOW_DIR)/stage_reports.tcl

$(LANE)/stamps/cts.sum: $(LANE)/placed.odb $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_repair.tcl $(REPORTS) $(SESSION) \
                        $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE)/cts.odb: $(LANE)/stamps/cts.sum
	$(LANE_ENV) STAGE=clock_tree $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/clock_tree.log \
	  $(FLOW_DIR)/clock_tree.tcl
	$(LANE_ENV) STAGE=clock_repair $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE)/logs/clock_repair.log \
	  $(FLOW_DIR)/clock_repair.tcl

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

# ---------------------------------------------------------------------------
# Lane partition with scan chains
# ---------------------------------------------------------------------------

# A parallel run from the lane's floorplan: scan flops replace the plain ones, the grid and global
# placement are redone, the chains are stitched by location and the stage ends as lane-place does.
LANE_SCAN        := build/rx_lane_scan
LANE_SCAN_STAGE  := $(LANE_SCAN)/replaced
LANE_SCAN_SDC    := $(LANE_SCAN)/rx_lane_func.sdc
LANE_SCAN_SHIFT  := $(LANE_SCAN)/rx_lane_shift.sdc
LANE_SCAN_ENV    := DESIGN=rx_lane SDC_SHIFT=$(LANE_SCAN_SHIFT)
SCAN_NETLIST     ?= $(LANE_SCAN)/placed.v

.PHONY: lane-scan lane-scan-replace lane-scan-stitch lane-scan-check clean-lane-scan

lane-scan:         $(LANE_SCAN)/placed.odb
lane-scan-replace: $(LANE_SCAN_STAGE)/floorplan.odb
lane-scan-stitch:  $(LANE_SCAN)/global_place.odb

# Each mode's constraints with the additions for the chains
$(LANE_SCAN_SDC): $(LANE_SDC) constraints/rx_lane_scan_func.sdc
	@mkdir -p $(@D)
	cat $^ > $@

$(LANE_SCAN_SHIFT): $(LANE_SHIFT) constraints/rx_lane_scan_shift.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# Scan flops
$(LANE_SCAN_STAGE)/stamps/floorplan.sum: $(LANE)/floorplan.odb $(FLOW_DIR)/scan_replace.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE_SCAN_STAGE)/floorplan.odb: $(LANE_SCAN_STAGE)/stamps/floorplan.sum
	@mkdir -p $(LANE_SCAN_STAGE)/logs
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN_STAGE) SDC=$(LANE_SDC) STAGE=floorplan SOURCE_DB=$(LANE)/floorplan.odb \
	  $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN_STAGE)/logs/scan_replace.log \
	  $(FLOW_DIR)/scan_replace.tcl

# Power grid
$(LANE_SCAN_STAGE)/stamps/pdn.sum: $(LANE_SCAN_STAGE)/floorplan.odb $(FLOW_DIR)/lane_pdn.tcl $(SESSION) FORCE
	$(update_stamp)

$(LANE_SCAN_STAGE)/pdn.odb: $(LANE_SCAN_STAGE)/stamps/pdn.sum
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN_STAGE) SDC=$(LANE_SDC) STAGE=pdn \
	  $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN_STAGE)/logs/pdn.log \
	  $(FLOW_DIR)/lane_pdn.tcl

# Global placement
$(LANE_SCAN_STAGE)/stamps/global_place.sum: $(LANE_SCAN_STAGE)/pdn.odb $(FLOW_DIR)/global_place.tcl $(SESSION) $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE_SCAN_STAGE)/global_place.odb: $(LANE_SCAN_STAGE)/stamps/global_place.sum
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN_STAGE) SDC=$(LANE_SDC) STAGE=global_place \
	  $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN_STAGE)/logs/global_place.log \
	  $(FLOW_DIR)/global_place.tcl

# Chains
$(LANE_SCAN)/stamps/global_place.sum: $(LANE_SCAN_STAGE)/global_place.odb $(FLOW_DIR)/scan_stitch.tcl $(SESSION) \
                                      $(LANE_SDC) FORCE
	$(update_stamp)

$(LANE_SCAN)/global_place.odb: $(LANE_SCAN)/stamps/global_place.sum
	@mkdir -p $(LANE_SCAN)/logs
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN) SDC=$(LANE_SDC) STAGE=global_place SOURCE_DB=$(LANE_SCAN_STAGE)/global_place.odb \
	  $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN)/logs/scan_stitch.log \
	  $(FLOW_DIR)/scan_stitch.tcl

# Repair and detailed placement
$(LANE_SCAN)/stamps/placed.sum: $(LANE_SCAN)/global_place.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/report_timing.tcl \
                                $(SESSION) $(LANE_SCAN_SDC) $(LANE_SCAN_SHIFT) FORCE
	$(update_stamp)

$(LANE_SCAN)/placed.odb: $(LANE_SCAN)/stamps/placed.sum
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN) SDC=$(LANE_SCAN_SDC) STAGE=detail_place \
	  $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN)/logs/detail_place.log \
	  $(FLOW_DIR)/detail_place.tcl
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN) SDC=$(LANE_SCAN_SDC) STAGE=report MODE=func DATABASE=placed \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN)/logs/placed_timing_func.log $(FLOW_DIR)/report_timing.tcl
	$(LANE_SCAN_ENV) OUT_DIR=$(LANE_SCAN) SDC=$(LANE_SCAN_SHIFT) STAGE=report MODE=shift DATABASE=placed \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_SCAN)/logs/placed_timing_shift.log $(FLOW_DIR)/report_timing.tcl

# Shift through every chain of the placed netlist
lane-scan-check: $(LANE_SCAN)/placed.odb | $(KIT_LIBS)
	$(NICE) tclsh tests/scan_shift/run_shift.tcl $(SCAN_NETLIST) $(LANE_SCAN)/reports/scan_chains.rpt $(LANE_SCAN)/shift

clean-lane-scan:
	rm -rf $(LANE_SCAN)

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

TOP          := build/rx_codec
TOP_JSON     := designs/rx_codec.json
TOP_FILES    := $(if $(wildcard $(TOP_JSON)), \
                  $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)), \
                  $(wildcard rtl/*.sv))
TOP_SDC      := constraints/rx_codec_func.sdc
TOP_SHIFT    := constraints/rx_codec_shift.sdc
TOP_VIEWS    := $(LANE)/rx_lane.lef $(LANE)/rx_lane_ss.lib $(LANE)/rx_lane_tt.lib $(LANE)/rx_lane_ff.lib
TOP_SESSION  := $(FLOW_DIR)/session.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/rx_codec.tcl $(TOP_VIEWS)
TOP_ENV      := DESIGN=rx_codec OUT_DIR=$(TOP) SDC=$(TOP_SDC) SDC_SHIFT=$(TOP_SHIFT) LANE_DIR=$(LANE)
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

top:           top-place
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn:       $(TOP)/pdn.odb
top-gpl:       $(TOP)/global_place.odb
top-place:     $(TOP)/placed.odb

# Synthesis, with the lane as a black box
TOP_SYNTH    := PERIOD_PS=888.9 ABC_DRIVER=BUFx2_ASAP7_75t_R ABC_LOAD=3.9 HARDENED=rx_lane

$(TOP)/stamps/synth.sum: STAMP_VALUES = $(TOP_SYNTH)
$(TOP)/stamps/synth.sum: $(TOP_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl FORCE
	$(update_stamp)

$(TOP)/synth.v: $(TOP)/stamps/synth.sum | $(KIT_LIBS)
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(TOP_SYNTH) PARAMETERS='' MACRO_LIBS='$(MACRO_LIBS)' FILES='$(strip $(TOP_FILES))' \
	  $(NICE) $(YOSYS) -q -l $(TOP)/logs/synth.log -c $(FLOW_DIR)/synth.tcl

# Floorplan
$(TOP)/stamps/floorplan.sum: $(TOP)/synth.v $(TOP_VIEWS) $(FLOW_DIR)/top_floorplan.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.sum
	$(TOP_ENV) STAGE=floorplan $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/floorplan.log \
	  $(FLOW_DIR)/top_floorplan.tcl

# Power grid
$(TOP)/stamps/pdn.sum: $(TOP)/floorplan.odb $(FLOW_DIR)/top_pdn.tcl $(TOP_SESSION) FORCE
	$(update_stamp)

$(TOP)/pdn.odb: $(TOP)/stamps/pdn.sum
	$(TOP_ENV) STAGE=pdn $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/pdn.log \
	  $(FLOW_DIR)/top_pdn.tcl

# Global placement
$(TOP)/stamps/global_place.sum: $(TOP)/pdn.odb $(FLOW_DIR)/global_place.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/global_place.odb: $(TOP)/stamps/global_place.sum
	$(TOP_ENV) STAGE=global_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/global_place.log \
	  $(FLOW_DIR)/global_place.tcl

# Repair and detailed placement
$(TOP)/stamps/placed.sum: $(TOP)/global_place.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/report_timing.tcl $(TOP_SESSION) \
                          $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/placed.odb: $(TOP)/stamps/placed.sum
	$(TOP_ENV) STAGE=detail_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/detail_place.log \
	  $(FLOW_DIR)/detail_place.tcl
	$(TOP_ENV) STAGE=report MODE=func DATABASE=placed $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/logs/placed_timing_func.log $(FLOW_DIR)/report_timing.tcl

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

pictures: lane-place top-place
	DATABASE=$(LANE)/placed.odb BOXES=$(LANE)/reports/placed.boxes $(OPENROAD) -exit -no_init $(FLOW_DIR)/layout_boxes.tcl
	DATABASE=$(TOP)/placed.odb BOXES=$(TOP)/reports/placed.boxes $(OPENROAD) -exit -no_init $(FLOW_DIR)/layout_boxes.tcl
	$(PYTHON) $(FLOW_DIR)/layout_image.py $(LANE)/reports/placed.boxes runs/rx_lane_placed.png 500
	$(PYTHON) $(FLOW_DIR)/layout_image.py $(TOP)/reports/placed.boxes runs/rx_codec_placed.png 700

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
CI_DIR  := build/ci

.PHONY: ci-model ci-lock ci-lane-function ci-top-function ci-lane-early ci-top-early

ci: ci-model ci-lock ci-lane-function ci-top-function check-floorplan ci-lane-early ci-top-early

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

ci-lock:
	$(SIGNOFF) lock

ci-lane-function:
	$(SIGNOFF) run signoff/rx_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/rx_lane.function

ci-top-function:
	$(SIGNOFF) run signoff/rx_codec.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/rx_codec.function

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
