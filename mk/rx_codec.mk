# ---------------------------------------------------------------------------
# rx_codec.mk  Top-level implementation stages
# ---------------------------------------------------------------------------

TOP          := build/rx_codec
TOP_JSON     := designs/rx_codec.json
TOP_FILES    := $(if $(wildcard $(TOP_JSON)), \
                  $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)), \
                  $(wildcard rtl/*.sv))
TOP_SDC      := constraints/rx_codec_func.sdc
TOP_SHIFT    := constraints/rx_codec_shift.sdc
# The lane's views, from the lane's own build unless given
LANE_VIEWS   ?= $(LANE)
TOP_VIEWS    := $(LANE_VIEWS)/rx_lane.lef $(LANE_VIEWS)/rx_lane_ss.lib $(LANE_VIEWS)/rx_lane_tt.lib $(LANE_VIEWS)/rx_lane_ff.lib
TOP_SCAN_CLK := $(LANE_VIEWS)/rx_lane_ss_scan_clk.txt $(LANE_VIEWS)/rx_lane_ff_scan_clk.txt
TOP_SESSION  := $(FLOW_DIR)/session.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/rx_codec.tcl $(TOP_VIEWS)
TOP_ENV      := DESIGN=rx_codec OUT_DIR=$(TOP) SDC=$(TOP_SDC) SDC_SHIFT=$(TOP_SHIFT) LANE_DIR=$(LANE_VIEWS)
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

# Floorplan, then scan flops in place of the plain ones
$(TOP)/stamps/floorplan.sum: $(TOP)/synth.v $(TOP_VIEWS) $(FLOW_DIR)/top_floorplan.tcl $(FLOW_DIR)/scan_replace.tcl \
                             $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.sum
	$(TOP_ENV) STAGE=floorplan $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/floorplan.log \
	  $(FLOW_DIR)/top_floorplan.tcl
	$(TOP_ENV) STAGE=floorplan SOURCE_DB=$@ $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/logs/scan_replace.log $(FLOW_DIR)/scan_replace.tcl

# Power grid
$(TOP)/stamps/pdn.sum: $(TOP)/floorplan.odb $(FLOW_DIR)/top_pdn.tcl $(TOP_SESSION) FORCE
	$(update_stamp)

$(TOP)/pdn.odb: $(TOP)/stamps/pdn.sum
	$(TOP_ENV) STAGE=pdn $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/pdn.log \
	  $(FLOW_DIR)/top_pdn.tcl

# Global placement, then the top's two chains stitched by location
$(TOP)/stamps/global_place.sum: $(TOP)/pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(TOP_SESSION) \
                                $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/global_place.odb: $(TOP)/stamps/global_place.sum
	$(TOP_ENV) STAGE=global_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/global_place.log \
	  $(FLOW_DIR)/global_place.tcl
	$(TOP_ENV) STAGE=global_place SOURCE_DB=$@ $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/logs/scan_stitch.log $(FLOW_DIR)/scan_stitch.tcl

# Repair and detailed placement
$(TOP)/stamps/placed.sum: $(TOP)/global_place.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/report_timing.tcl $(TOP_SESSION) \
                          $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/placed.odb: $(TOP)/stamps/placed.sum
	$(TOP_ENV) STAGE=detail_place $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/detail_place.log \
	  $(FLOW_DIR)/detail_place.tcl
	$(TOP_ENV) STAGE=report MODE=func DATABASE=placed $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/logs/placed_timing_func.log $(FLOW_DIR)/report_timing.tcl

.PHONY: top-cts top-grt top-route top-eco top-route-repair top-final top-gds top-abstract top-views

top-cts:       $(TOP)/cts.odb
top-grt:       $(TOP)/global_route.odb
top-route:     $(TOP)/routed.odb
top-eco:       $(TOP)/eco.odb
top-route-repair: $(TOP)/route_repair.odb
top-final:     $(TOP)/final.odb
top-gds:       $(TOP)/final.gds
top-abstract:  $(TOP)/rx_codec.lef $(TOP)/rx_codec_ss.lib $(TOP)/rx_codec_tt.lib $(TOP)/rx_codec_ff.lib
top-views:     top-gds top-abstract $(TOP)/final.v $(TOP)/final.spef

# Designed clock trees, then setup and hold repair at SS and FF on the propagated clocks, and hold
# repair in shift mode
$(TOP)/stamps/cts.sum: $(TOP)/placed.odb $(FLOW_DIR)/top_clock_tree.tcl $(FLOW_DIR)/clock_repair.tcl \
                       $(FLOW_DIR)/shift_hold_repair.tcl $(FLOW_DIR)/stage_reports.tcl $(TOP_SESSION) $(TOP_SDC) \
                       $(TOP_SHIFT) $(TOP_SCAN_CLK) FORCE
	$(update_stamp)

$(TOP)/cts.odb: $(TOP)/stamps/cts.sum
	$(TOP_ENV) STAGE=clock_tree $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/clock_tree.log \
	  $(FLOW_DIR)/top_clock_tree.tcl
	$(TOP_ENV) STAGE=clock_repair $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/clock_repair.log \
	  $(FLOW_DIR)/clock_repair.tcl
	$(TOP_ENV) STAGE=clock_repair SHIFT_SDC=$(TOP_SHIFT) $(NICE) $(OPENROAD) -exit -no_init \
	  -threads $(THREADS) -log $(TOP)/logs/shift_hold_repair.log $(FLOW_DIR)/shift_hold_repair.tcl

# Global route, with hold left to the routed database. The setting is private, so that the stamps
# of the stages before it, the lane's among them, do not take it up.
TOP_GRT      := GRT_HOLD_REPAIR=0

$(TOP)/stamps/global_route.sum: private STAMP_VALUES = $(TOP_GRT)
$(TOP)/stamps/global_route.sum: $(TOP)/cts.odb $(FLOW_DIR)/top_global_route.tcl $(FLOW_DIR)/global_route.tcl \
                                $(FLOW_DIR)/stage_reports.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/global_route.odb: $(TOP)/stamps/global_route.sum
	$(TOP_ENV) $(TOP_GRT) STAGE=global_route $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/logs/global_route.log $(FLOW_DIR)/top_global_route.tcl

# Fill and detailed route
$(TOP)/stamps/routed.sum: $(TOP)/global_route.odb $(FLOW_DIR)/detail_route.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/routed.odb: $(TOP)/stamps/routed.sum
	$(TOP_ENV) STAGE=detail_route $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/detail_route.log \
	  $(FLOW_DIR)/detail_route.tcl

# Setup and hold repair on the extracted routed wires, in rounds. It runs with the detailed route's
# corners and constraints, which leave scan_en free.
$(TOP)/stamps/eco.sum: $(TOP)/routed.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/stage_reports.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/eco.odb: $(TOP)/stamps/eco.sum
	$(TOP_ENV) STAGE=detail_route $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/eco.log \
	  $(FLOW_DIR)/eco.tcl

# The last slew misses and router violations: drivers sized up on the extracted wires, and only their
# nets and the nets of the router's violations routed again. It takes the repair stage's procedures.
$(TOP)/stamps/route_repair.sum: $(TOP)/eco.odb $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl \
                                $(FLOW_DIR)/stage_reports.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/route_repair.odb: $(TOP)/stamps/route_repair.sum
	$(TOP_ENV) STAGE=detail_route $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/route_repair.log \
	  $(FLOW_DIR)/route_repair.tcl

# Final database, netlist, parasitics and timing, from the repaired routed database
$(TOP)/stamps/final.sum: $(TOP)/route_repair.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stage_reports.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/stamps/final.sum
	$(TOP_ENV) STAGE=final SOURCE_DB=$(TOP)/route_repair.odb $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/logs/final.log $(FLOW_DIR)/final.tcl

# GDS with the lane's layout; the kit ships no layout for the SRAMs, which stay empty cells
LANE_GDS     ?= $(LANE_VIEWS)/final.gds
TOP_LEFS     := $(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                $(LANE_VIEWS)/rx_lane.lef

$(TOP)/stamps/gds.sum: $(TOP)/final.def $(LANE_GDS) $(FLOW_DIR)/stream_gds.py FORCE
	$(update_stamp)

$(TOP)/final.gds: $(TOP)/stamps/gds.sum
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_path=$(TOP)/final.def \
	  -rd top=rx_codec -rd lefs="$(TOP_LEFS)" -rd gds="$(LAYOUT_GDS) $(LANE_GDS)" -rd out=$@ -rd allow_empty="fake.*" \
	  > $(TOP)/logs/stream_gds.log 2>&1 || { tail -20 $(TOP)/logs/stream_gds.log; exit 1; }

# Views, one session a corner, from the routed top and its parasitics
$(TOP)/stamps/abstract.sum: $(TOP)/final.odb $(TOP)/final.spef $(FLOW_DIR)/top_abstract.tcl $(TOP_SESSION) $(TOP_SDC) FORCE
	$(update_stamp)

$(TOP)/rx_codec.lef $(TOP)/rx_codec_ss.lib $(TOP)/rx_codec_tt.lib $(TOP)/rx_codec_ff.lib &: $(TOP)/stamps/abstract.sum
	for corner in FF TT SS; do \
	  $(TOP_ENV) STAGE=abstract VIEW_CORNER=$$corner $(NICE) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(TOP)/logs/abstract_$$corner.log $(FLOW_DIR)/top_abstract.tcl || exit 1; \
	done
