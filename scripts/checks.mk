# =============================================================================
# checks.mk             Project checks of targets beside sign-off
# =============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
CHECKS_BUILD  ?= build/checks
CHECKS_FAULTS := $(CHECKS_BUILD)/faults
CHECK_RUN     ?= openroad -no_init -no_splash -exit
PYTHON        ?= python3
export FLOW_HOME

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------
# The clock-tree check takes the final database, else the latest one after
# clock tree synthesis; power takes the same, else the placed one.
CHECK_FLOORPLAN_ODB ?= $(FLOW_BUILD)/2_floorplan.odb
CHECK_SCAN_ODB      ?= $(FLOW_BUILD)/4_place.odb
CHECK_FINAL_ODB     ?= $(FLOW_BUILD)/6_final.odb
CHECK_FINAL_SPEF    ?= $(FLOW_BUILD)/6_final.spef
CHECK_TREE_ODB      ?= $(firstword $(wildcard $(CHECK_FINAL_ODB)) \
                         $(lastword $(sort $(wildcard $(FLOW_BUILD)/[5-9]_*.odb))))
CHECK_POWER_ODB     ?= $(firstword $(CHECK_TREE_ODB) $(CHECK_SCAN_ODB))

# Parasitics come from the SPEF only when it belongs to the database checked
check_spef  = $(if $(filter $(CHECK_FINAL_ODB),$(1)),$(CHECK_FINAL_SPEF))
# Every database after placement has its clock trees built; make signoff
# passes the final one as the scan database too, so the placed one is named
check_tree  = $(if $(filter $(FLOW_BUILD)/4_place.odb,$(1)),0,1)

# Corners of the two timing checks
CHECK_CORNERS ?= SS FF

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The floorplan and the placed database have rules in the flow; the others are
# taken as they stand, and a check fails when its database is missing.
.PHONY: checks faults
.PHONY: check-four_state check-scan_shift check-clock_tree check-lane_spread
.PHONY: check-idle_power check-slvt_share check-utilization check-timing_model

checks: check-four_state check-scan_shift check-clock_tree check-lane_spread \
        check-idle_power check-slvt_share check-utilization check-timing_model

check-four_state:
	$(PYTHON) scripts/check_four_state.py --out $(CHECKS_BUILD)/four_state

check-scan_shift: $(CHECK_SCAN_ODB)
	CHECK_ODB=$(CHECK_SCAN_ODB) CHECK_OUT=$(CHECKS_BUILD)/scan_shift \
	  $(CHECK_RUN) scripts/check_scan_shift.tcl

# One OpenROAD session for each corner, and both run when the first fails
check-clock_tree:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$(CHECK_TREE_ODB) CHECK_SPEF=$(call check_spef,$(CHECK_TREE_ODB)) CHECK_CORNER=$$corner \
	    $(CHECK_RUN) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

check-lane_spread:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$(CHECK_TREE_ODB) CHECK_SPEF=$(call check_spef,$(CHECK_TREE_ODB)) CHECK_CORNER=$$corner \
	    $(CHECK_RUN) scripts/check_lane_spread.tcl || status=1; \
	done; \
	exit $$status

check-idle_power:
	CHECK_ODB=$(CHECK_POWER_ODB) CHECK_SPEF=$(call check_spef,$(CHECK_POWER_ODB)) \
	  CHECK_CLOCK_TREE=$(call check_tree,$(CHECK_POWER_ODB)) CHECK_OUT=$(CHECKS_BUILD)/idle_power \
	  $(CHECK_RUN) scripts/check_idle_power.tcl

check-slvt_share:
	CHECK_ODB=$(CHECK_FINAL_ODB) $(CHECK_RUN) scripts/check_slvt_share.tcl

check-utilization: $(CHECK_FLOORPLAN_ODB)
	CHECK_ODB=$(CHECK_FLOORPLAN_ODB) $(CHECK_RUN) scripts/check_utilization.tcl

# The models of make views against the port timing of their own sessions
check-timing_model:
	$(PYTHON) scripts/check_timing_model.py --build $(FLOW_BUILD) --out $(CHECKS_BUILD)/timing_model

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# Each fault runs its check on a deliberately bad input from tests/cases and
# succeeds only when the check fails with the expected reason.
.PHONY: fault-four_state fault-scan_shift fault-clock_tree fault-lane_spread
.PHONY: fault-idle_power fault-slvt_share fault-utilization fault-lane_pin_order
.PHONY: fault-report_figure fault-timing_model

faults: fault-four_state fault-scan_shift fault-clock_tree fault-lane_spread \
        fault-idle_power fault-slvt_share fault-utilization fault-lane_pin_order \
        fault-report_figure fault-timing_model

# Arguments: check name, command, expected reason
define expect_failure
	@mkdir -p $(CHECKS_FAULTS)
	@if $(2) > $(CHECKS_FAULTS)/$(1).log 2>&1; then \
	  echo "fault-$(1): the check passed a deliberately bad input"; exit 1; \
	fi
	@if ! grep -q -- "$(strip $(3))" $(CHECKS_FAULTS)/$(1).log; then \
	  tail -20 $(CHECKS_FAULTS)/$(1).log; \
	  echo "fault-$(1): the check failed for another reason"; exit 1; \
	fi
	@grep -h "^FAIL" $(CHECKS_FAULTS)/$(1).log
	@echo "fault-$(1): rejected as expected"
endef

# Arguments: case script, database in, database out
define spoil_database
	@mkdir -p $(CHECKS_FAULTS)
	CASE_INPUT=$(strip $(2)) CASE_OUTPUT=$(strip $(3)) $(CHECK_RUN) $(strip $(1)) \
	  > $(patsubst %.odb,%_case.log,$(strip $(3))) 2>&1 \
	  || { tail -20 $(patsubst %.odb,%_case.log,$(strip $(3))); exit 1; }
endef

fault-four_state:
	$(call expect_failure,four_state,\
	  $(PYTHON) scripts/check_four_state.py --case tests/cases/four_state_x_capture.sv \
	    --out $(CHECKS_FAULTS)/four_state,\
	  FAIL four_state: [0-9]* control outputs unknown after reset)

fault-scan_shift: $(CHECK_SCAN_ODB)
	$(call spoil_database,tests/cases/scan_shift_enable_low.tcl,\
	  $(CHECK_SCAN_ODB),$(CHECKS_FAULTS)/scan_shift.odb)
	$(call expect_failure,scan_shift,\
	  CHECK_ODB=$(CHECKS_FAULTS)/scan_shift.odb CHECK_OUT=$(CHECKS_FAULTS)/scan_shift \
	    $(CHECK_RUN) scripts/check_scan_shift.tcl,\
	  FAIL scan_shift: 1 of [0-9]* chains do not shift)

fault-clock_tree:
	$(call spoil_database,tests/cases/clock_tree_slow_root.tcl,\
	  $(CHECK_TREE_ODB),$(CHECKS_FAULTS)/clock_tree.odb)
	$(call expect_failure,clock_tree,\
	  CHECK_ODB=$(CHECKS_FAULTS)/clock_tree.odb CHECK_CORNER=FF \
	    $(CHECK_RUN) scripts/check_clock_tree.tcl,\
	  FAIL clock_tree: at FF: .*clk_tx insertion)

fault-lane_spread:
	$(call spoil_database,tests/cases/lane_spread_far_flop.tcl,\
	  $(CHECK_TREE_ODB),$(CHECKS_FAULTS)/lane_spread.odb)
	$(call expect_failure,lane_spread,\
	  CHECK_ODB=$(CHECKS_FAULTS)/lane_spread.odb CHECK_CORNER=FF \
	    $(CHECK_RUN) scripts/check_lane_spread.tcl,\
	  FAIL lane_spread: at FF: .*lane 2 spread)

fault-idle_power:
	$(call spoil_database,tests/cases/idle_power_clock_load.tcl,\
	  $(CHECK_POWER_ODB),$(CHECKS_FAULTS)/idle_power.odb)
	$(call expect_failure,idle_power,\
	  CHECK_ODB=$(CHECKS_FAULTS)/idle_power.odb CHECK_CLOCK_TREE=$(call check_tree,$(CHECK_POWER_ODB)) \
	    CHECK_OUT=$(CHECKS_FAULTS)/idle_power $(CHECK_RUN) scripts/check_idle_power.tcl,\
	  FAIL idle_power: idle power is)

fault-slvt_share:
	$(call spoil_database,tests/cases/slvt_share_swaps.tcl,\
	  $(CHECK_FINAL_ODB),$(CHECKS_FAULTS)/slvt_share.odb)
	$(call expect_failure,slvt_share,\
	  CHECK_ODB=$(CHECKS_FAULTS)/slvt_share.odb $(CHECK_RUN) scripts/check_slvt_share.tcl,\
	  FAIL slvt_share: .* of the cells are SLVT)

fault-utilization: $(CHECK_FLOORPLAN_ODB)
	$(call spoil_database,tests/cases/utilization_wide_core.tcl,\
	  $(CHECK_FLOORPLAN_ODB),$(CHECKS_FAULTS)/utilization.odb)
	$(call expect_failure,utilization,\
	  CHECK_ODB=$(CHECKS_FAULTS)/utilization.odb $(CHECK_RUN) scripts/check_utilization.tcl,\
	  FAIL utilization: .* is outside 52%)

# The plan of the case has link1_clk and link1_frame swapped
fault-lane_pin_order:
	$(call expect_failure,lane_pin_order,\
	  CHECK_ODB=$(CHECK_LANE_ODB) LANE_PIN_PLAN=tests/cases/lane_pin_order_swapped.txt \
	    LANE_PIN_OUT=$(CHECKS_FAULTS)/lane_pin_order.rst $(CHECK_RUN) scripts/lane_pin_order.tcl,\
	  FAIL lane_pin_order: lane 1: link1_frame stands where)

fault-report_figure:
	$(call expect_failure,report_figure,\
	  $(CHECK_RUN) tests/cases/report_unreadable_figure.tcl,\
	  FAIL report_figure: report: unreadable figure)

fault-timing_model:
	@mkdir -p $(CHECKS_FAULTS)
	sed -f tests/cases/timing_model_lost_setup.sed $(FLOW_BUILD)/views/nikau_cle_SS.lib \
	  > $(CHECKS_FAULTS)/timing_model_SS.lib
	$(call expect_failure,timing_model,\
	  $(PYTHON) scripts/check_timing_model.py --build $(FLOW_BUILD) --corners SS \
	    --model $(CHECKS_FAULTS)/timing_model_SS.lib --out $(CHECKS_FAULTS)/timing_model,\
	  FAIL timing_model: at SS: .* no setup_rising arc)

# -----------------------------------------------------------------------------
# Plants for sign-off's faults
# -----------------------------------------------------------------------------
# Each spoils, in place, the database that its check reads by default, with
# the case of its fault target above; signoff/nikau_cle.toml then runs the
# check itself ([[fault]]). The lane case moves a register, which the SPEF
# of the unspoiled database would hide, so that plant drops the SPEF and the
# check estimates parasitics from placement. The other cases add cells and
# nets, which time without parasitics beside the SPEF.
.PHONY: plant-scan_shift plant-clock_tree plant-lane_spread plant-idle_power
.PHONY: plant-slvt_share plant-utilization plant-timing_model

plant-scan_shift:
	$(call spoil_database,tests/cases/scan_shift_enable_low.tcl,$(CHECK_SCAN_ODB),$(CHECK_SCAN_ODB))

plant-clock_tree:
	$(call spoil_database,tests/cases/clock_tree_slow_root.tcl,$(CHECK_TREE_ODB),$(CHECK_TREE_ODB))

plant-lane_spread:
	$(call spoil_database,tests/cases/lane_spread_far_flop.tcl,$(CHECK_TREE_ODB),$(CHECK_TREE_ODB))
	rm -f $(CHECK_FINAL_SPEF)

plant-idle_power:
	$(call spoil_database,tests/cases/idle_power_clock_load.tcl,$(CHECK_POWER_ODB),$(CHECK_POWER_ODB))

plant-slvt_share:
	$(call spoil_database,tests/cases/slvt_share_swaps.tcl,$(CHECK_FINAL_ODB),$(CHECK_FINAL_ODB))

plant-utilization:
	$(call spoil_database,tests/cases/utilization_wide_core.tcl,$(CHECK_FLOORPLAN_ODB),$(CHECK_FLOORPLAN_ODB))

plant-timing_model:
	sed -i -f tests/cases/timing_model_lost_setup.sed $(FLOW_BUILD)/views/nikau_cle_SS.lib

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# Lane pin order for the integration notes, from the final database unless
# CHECK_LANE_ODB names another; LANE_PIN_RUN names the run in the table
CHECK_LANE_ODB ?= $(CHECK_FINAL_ODB)
LANE_PIN_TABLE ?= doc/generated/lane_pin_order.rst
LANE_PIN_RUN   ?= $(CHECK_LANE_ODB) with the checkout at $(shell git describe --always --dirty)

.PHONY: lane-pin-order

lane-pin-order:
	CHECK_ODB=$(CHECK_LANE_ODB) LANE_PIN_OUT=$(LANE_PIN_TABLE) LANE_PIN_SOURCE="$(LANE_PIN_RUN)" \
	  $(CHECK_RUN) scripts/lane_pin_order.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
.PHONY: reports report-power_groups

# Cell power by unit in both windows, from the activity of check-idle_power
report-power_groups:
	CHECK_ODB=$(CHECK_POWER_ODB) CHECK_OUT=$(CHECKS_BUILD)/idle_power \
	  $(CHECK_RUN) scripts/power_groups.tcl

# Lane skew and idle power of the final database, written by their checks
# into doc/generated under the run name REPORT_RUN. The files are written
# whatever the verdicts, which make checks gives; a check that writes no file
# stops the target, and doc/generated is changed only when both are complete.
REPORT_RUN    ?=
REPORT_ODB    ?= $(CHECK_FINAL_ODB)
REPORT_SPEF   ?= $(CHECK_FINAL_SPEF)
REPORTS_BUILD := $(CHECKS_BUILD)/reports
REPORTS_DOC   ?= doc/generated
report_inputs  = CHECK_ODB=$(REPORT_ODB) CHECK_SPEF=$(REPORT_SPEF) CHECK_RUN_NAME='$(REPORT_RUN)'

# Arguments: log name, command
define write_report
	@echo "reports: $(1)"
	@$(2) > $(REPORTS_BUILD)/$(1).log 2>&1; \
	grep -h "^\(PASS\|FAIL\)" $(REPORTS_BUILD)/$(1).log; \
	grep -q "^REPORT written" $(REPORTS_BUILD)/$(1).log || \
	  { tail -20 $(REPORTS_BUILD)/$(1).log; echo "reports: $(1) wrote no report"; exit 1; }
endef

reports:
	@if [ -z "$(strip $(REPORT_RUN))" ]; then \
	  echo "reports: REPORT_RUN must name the run (make reports REPORT_RUN=name)"; exit 1; \
	fi
	@for file in $(REPORT_ODB) $(REPORT_SPEF); do \
	  [ -f $$file ] || { echo "reports: no $$file"; exit 1; }; \
	done
	@rm -rf $(REPORTS_BUILD) && mkdir -p $(REPORTS_BUILD)
	$(call write_report,lane_skew_SS,\
	  $(report_inputs) CHECK_CORNER=SS CHECK_REPORT=$(REPORTS_BUILD)/lane_skew.rst \
	    $(CHECK_RUN) scripts/check_lane_spread.tcl)
	$(call write_report,lane_skew_FF,\
	  $(report_inputs) CHECK_CORNER=FF CHECK_REPORT=$(REPORTS_BUILD)/lane_skew.rst \
	    $(CHECK_RUN) scripts/check_lane_spread.tcl)
	$(call write_report,idle_power,\
	  $(report_inputs) CHECK_CLOCK_TREE=$(call check_tree,$(REPORT_ODB)) \
	    CHECK_OUT=$(REPORTS_BUILD)/idle_power CHECK_REPORT=$(REPORTS_BUILD)/idle_power.rst \
	    $(CHECK_RUN) scripts/check_idle_power.tcl)
	@mkdir -p $(REPORTS_DOC)
	cp $(REPORTS_BUILD)/lane_skew.rst $(REPORTS_BUILD)/idle_power.rst $(REPORTS_DOC)/

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------
# The stages of the latest and earliest clk_core clock paths on the final
# database, at each corner of the clock-tree check
.PHONY: clock-stages
clock-stages:
	@for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_SPEF=$(CHECK_FINAL_SPEF) CHECK_CORNER=$$corner \
	    $(CHECK_RUN) scripts/clock_stages.tcl || exit 1; \
	done

# The idle power of the clock buffers and registers that no gate stops, by
# what lies below each buffer, under the idle activity that check-idle_power
# wrote
.PHONY: idle-clock-loads
idle-clock-loads:
	CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_SPEF=$(CHECK_FINAL_SPEF) \
	  CHECK_SAIF=$(CHECKS_BUILD)/idle_power/idle.saif \
	  $(CHECK_RUN) scripts/idle_clock_loads.tcl
