# ---------------------------------------------------------------------------
# measure.mk  Measurements of the targets that signoff does not judge
# ---------------------------------------------------------------------------

# Inputs default to the final views of both levels. Give the variables on the
# command line to measure other data, for example a trial copy.
MEASURE_DIR      ?= build/measure
MEASURE_LANE     ?= $(LANE)
MEASURE_TOP      ?= $(TOP)
LANE_NETLIST     ?= $(MEASURE_LANE)/final.v
LANE_SPEF        ?= $(MEASURE_LANE)/final.spef
LANE_DB          ?= $(MEASURE_LANE)/final.odb
TOP_NETLIST      ?= $(MEASURE_TOP)/final.v
TOP_SPEF         ?= $(MEASURE_TOP)/final.spef
TOP_DB           ?= $(MEASURE_TOP)/final.odb
LANE_REPORT      ?= build/signoff/rx_lane/report.json
TOP_REPORT       ?= build/signoff/rx_codec/report.json
MEASURE_THREADS  ?= 2
MEASURE_CORNERS  ?= ss ff
STA              ?= sta

MEASURE_SCRIPTS  := scripts
MEASURE_ENV      = THREADS=$(MEASURE_THREADS) FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) KIT_LIB_DIR=$(KIT_LIB_DIR) \
                    LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF)
FLAT_FUNC        = $(MEASURE_ENV) DESIGN=rx_codec MODE=func SDC=$(TOP_SDC) LANE_SDC=$(LANE_SDC)
FLAT_SHIFT       = $(MEASURE_ENV) DESIGN=rx_codec MODE=shift SDC=$(TOP_SHIFT)
LANE_FUNC        = $(MEASURE_ENV) DESIGN=rx_lane MODE=func SDC=$(LANE_SDC) LANE_SDC=$(LANE_SDC)
DATABASES        = LANE_DB=$(LANE_DB) TOP_DB=$(TOP_DB)

.PHONY: measure measure-flat-timing measure-clock-insertion measure-gray measure-slvt measure-utilization measure-ir \
        measure-bad-inputs

measure: measure-flat-timing measure-clock-insertion measure-gray measure-slvt measure-utilization measure-ir

# ---------------------------------------------------------------------------
# Flat sessions in sta, one a mode and corner
# ---------------------------------------------------------------------------

# Each target runs every corner before it fails, so that its reports are whole

measure-flat-timing: | $(KIT_LIBS)
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(FLAT_FUNC) CORNER=$$corner REPORT_DIR=$(MEASURE_DIR) $(NICE) $(STA) -no_init -exit \
	    $(MEASURE_SCRIPTS)/flat_timing.tcl > $(MEASURE_DIR)/flat_timing_func_$$corner.log 2>&1 || status=1; \
	  $(FLAT_SHIFT) CORNER=$$corner REPORT_DIR=$(MEASURE_DIR) $(NICE) $(STA) -no_init -exit \
	    $(MEASURE_SCRIPTS)/flat_timing.tcl > $(MEASURE_DIR)/flat_timing_shift_$$corner.log 2>&1 || status=1; \
	done; \
	tail -qn 1 $(MEASURE_DIR)/flat_timing_*.log; \
	exit $$status

measure-clock-insertion: | $(KIT_LIBS)
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(FLAT_FUNC) CORNER=$$corner REPORT_DIR=$(MEASURE_DIR) $(NICE) $(STA) -no_init -exit \
	    $(MEASURE_SCRIPTS)/clock_insertion.tcl > $(MEASURE_DIR)/clock_insertion_$$corner.log 2>&1 || status=1; \
	done; \
	tail -qn 1 $(MEASURE_DIR)/clock_insertion_*.log; \
	exit $$status

# Per-bus report of every Gray pointer bus, flat at the top and in the lane alone
measure-gray: | $(KIT_LIBS)
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(FLAT_FUNC) CORNER=$$corner REPORT_DIR=$(MEASURE_DIR) $(NICE) $(STA) -no_init -exit \
	    $(MEASURE_SCRIPTS)/gray_report.tcl > $(MEASURE_DIR)/gray_report_rx_codec_$$corner.log 2>&1 || status=1; \
	  $(LANE_FUNC) CORNER=$$corner REPORT_DIR=$(MEASURE_DIR) $(NICE) $(STA) -no_init -exit \
	    $(MEASURE_SCRIPTS)/gray_report.tcl > $(MEASURE_DIR)/gray_report_rx_lane_$$corner.log 2>&1 || status=1; \
	done; \
	cat $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/gray_report_rx_codec_$(corner).rpt \
	      $(MEASURE_DIR)/gray_report_rx_lane_$(corner).rpt) > $(MEASURE_DIR)/gray_report.rpt || status=1; \
	tail -qn 1 $(MEASURE_DIR)/gray_report_*.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Databases in OpenROAD, and the signoff reports
# ---------------------------------------------------------------------------

measure-slvt:
	@mkdir -p $(MEASURE_DIR)
	$(DATABASES) REPORT_DIR=$(MEASURE_DIR) $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) \
	  -log $(MEASURE_DIR)/slvt_share.log $(MEASURE_SCRIPTS)/slvt_share.tcl

measure-utilization:
	@mkdir -p $(MEASURE_DIR)
	$(DATABASES) REPORT_DIR=$(MEASURE_DIR) $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) \
	  -log $(MEASURE_DIR)/utilization.log $(MEASURE_SCRIPTS)/utilization.tcl

measure-ir:
	$(PYTHON) $(MEASURE_SCRIPTS)/ir_sum.py --lane $(LANE_REPORT) --top $(TOP_REPORT) --out $(MEASURE_DIR)

# ---------------------------------------------------------------------------
# Each script against bad inputs
# ---------------------------------------------------------------------------

# Every case must fail, and with the fault it was written for
BAD_DIR    := $(MEASURE_DIR)/bad_inputs
BAD_CASES  := tests/cases/measure

define expect_failure
	@echo "case $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then echo "  passed a bad input"; exit 1; fi
	@grep -q -e '$(3)' $(BAD_DIR)/$(1).log || { echo "  failed without the expected fault: $(3)"; tail -5 $(BAD_DIR)/$(1).log; exit 1; }
	@grep -m 1 -e '$(3)' $(BAD_DIR)/$(1).log | sed 's/^/  /'
endef

measure-bad-inputs: | $(KIT_LIBS)
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	sed 's/^ *[SD][DF]FH[A-Za-z0-9]*_ASAP7_75t_L \(.u_decoder.mask\[3\]_reg \)/ DFFHQNx9_ASAP7_75t_L \1/' $(LANE_NETLIST) > $(BAD_DIR)/unknown_cell.v
	grep -q DFFHQNx9_ASAP7_75t_L $(BAD_DIR)/unknown_cell.v || { echo "the unknown-cell case found no u_decoder.mask[3]_reg flop"; exit 1; }
	sed 's/u_write_pointer_sync\.meta\[2\]_reg/u_write_pointer_sync.spare_reg/' $(LANE_NETLIST) > $(BAD_DIR)/missing_bit.v
	grep -q spare_reg $(BAD_DIR)/missing_bit.v || { echo "the missing-bit case found no write pointer synchronizer bit 2"; exit 1; }
	SOURCE_DB=$(LANE_DB) BAD_DB=$(BAD_DIR)/slvt_heavy.odb $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) \
	  -log $(BAD_DIR)/slvt_heavy_db.log $(BAD_CASES)/slvt_heavy.tcl
	SOURCE_DB=$(LANE_DB) BAD_DB=$(BAD_DIR)/dense_lane.odb $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) \
	  -log $(BAD_DIR)/dense_lane_db.log $(BAD_CASES)/dense_lane.tcl
	SOURCE_DB=$(TOP_DB) BAD_DB=$(BAD_DIR)/wide_channel.odb $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) \
	  -log $(BAD_DIR)/wide_channel_db.log $(BAD_CASES)/wide_channel.tcl
	$(call expect_failure,flat_timing_unknown_cell,\
	  $(LANE_FUNC) LANE_NETLIST=$(BAD_DIR)/unknown_cell.v CORNER=ss REPORT_DIR=$(BAD_DIR) \
	  $(STA) -no_init -exit $(MEASURE_SCRIPTS)/flat_timing.tcl,FAULT link: Warning 198: .*DFFHQNx9_ASAP7_75t_L not found)
	$(call expect_failure,flat_timing_setup,\
	  $(LANE_FUNC) SDC=$(BAD_CASES)/lane_func_tight.sdc CORNER=ss REPORT_DIR=$(BAD_DIR) \
	  $(STA) -no_init -exit $(MEASURE_SCRIPTS)/flat_timing.tcl,FAULT setup WNS -)
	$(call expect_failure,clock_insertion_rclk,\
	  $(FLAT_FUNC) SDC=$(BAD_CASES)/codec_func_slow_clocks.sdc CORNER=ss REPORT_DIR=$(BAD_DIR) \
	  $(STA) -no_init -exit $(MEASURE_SCRIPTS)/clock_insertion.tcl,FAULT rclk0 insertion)
	$(call expect_failure,gray_report_delay,\
	  $(LANE_FUNC) SDC=$(BAD_CASES)/lane_func_slow_data.sdc CORNER=ss REPORT_DIR=$(BAD_DIR) \
	  $(STA) -no_init -exit $(MEASURE_SCRIPTS)/gray_report.tcl,FAULT lane write pointer delay)
	$(call expect_failure,gray_report_missing_bit,\
	  $(LANE_FUNC) LANE_NETLIST=$(BAD_DIR)/missing_bit.v CORNER=ss REPORT_DIR=$(BAD_DIR) \
	  $(STA) -no_init -exit $(MEASURE_SCRIPTS)/gray_report.tcl,FAULT lane write pointer has the bits {0 1 3 4})
	$(call expect_failure,slvt_share_limit,\
	  LANE_DB=$(BAD_DIR)/slvt_heavy.odb TOP_DB=$(TOP_DB) REPORT_DIR=$(BAD_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/slvt_share.tcl,FAULT rx_lane SLVT share)
	$(call expect_failure,utilization_channel,\
	  LANE_DB=$(LANE_DB) TOP_DB=$(BAD_DIR)/wide_channel.odb REPORT_DIR=$(BAD_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/utilization.tcl,FAULT channel .* above 12.0 um)
	$(call expect_failure,utilization_lane,\
	  LANE_DB=$(BAD_DIR)/dense_lane.odb TOP_DB=$(TOP_DB) REPORT_DIR=$(BAD_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/utilization.tcl,FAULT rx_lane utilization)
	$(call expect_failure,ir_sum_missing_rail,\
	  $(PYTHON) $(MEASURE_SCRIPTS)/ir_sum.py --lane $(BAD_CASES)/ir_lane_no_vss.json \
	  --top $(BAD_CASES)/ir_top.json --out $(BAD_DIR),FAULT .* has no drop for VSS)
	$(call expect_failure,ir_sum_limit,\
	  $(PYTHON) $(MEASURE_SCRIPTS)/ir_sum.py --lane $(BAD_CASES)/ir_lane.json \
	  --top $(BAD_CASES)/ir_top.json --out $(BAD_DIR),FAULT VDD drop)
	@echo "every measurement failed on its bad input"
