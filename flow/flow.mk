# =============================================================================
# flow.mk               Make targets of the nikau_cle flow
# =============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
export FLOW_HOME FLOW_BUILD

# save_image draws without a display
export QT_QPA_PLATFORM ?= offscreen

FLOW_LOGS  := $(FLOW_BUILD)/logs
PLACED_ODB := $(FLOW_BUILD)/4_place.odb
YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -no_splash -exit

FLOW_RTL_SOURCES := $(wildcard rtl/*.sv)
FLOW_COMMON      := flow/settings.tcl flow/common.tcl constraints/func.sdc

# Runs one stage, keeping its log, and shows the log's end when it fails
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }
	@grep -hE "^\[INFO FLW-0(090|051|053|096|111|114)\]" $(FLOW_LOGS)/$(1).log || true
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: synth floorplan pdn place check-floorplan check-floorplan-fault ci-place flow-clean
.PHONY: cts global-route route eco final views

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(PLACED_ODB)

$(FLOW_BUILD)/1_synth.v: flow/synth.tcl flow/settings.tcl $(FLOW_RTL_SOURCES)
	$(call flow_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call flow_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call flow_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(PLACED_ODB): $(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/report.tcl $(FLOW_COMMON)
	$(call flow_stage,4_place,$(OPENROAD) flow/place.tcl)

# -----------------------------------------------------------------------------
# Clock trees, routing and hand-off
# -----------------------------------------------------------------------------
TREE_ODB   := $(FLOW_BUILD)/5_1_tree.odb
CTS_ODB    := $(FLOW_BUILD)/5_cts.odb
GRT_ODB    := $(FLOW_BUILD)/6_1_grt.odb
ECO_ODB    := $(FLOW_BUILD)/6_3_eco.odb
FINAL_ODB  := $(FLOW_BUILD)/6_final.odb
FINAL_SPEF := $(FLOW_BUILD)/6_final.spef
FINAL_GDS  := $(FLOW_BUILD)/6_final.gds
FLOW_LATE  := $(FLOW_COMMON) flow/corners.tcl

cts: $(CTS_ODB)
global-route: $(GRT_ODB)
route: $(FINAL_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS) $(FINAL_SPEF)

$(TREE_ODB): $(PLACED_ODB) flow/cts.tcl flow/restitch.tcl $(FLOW_LATE)
	$(call flow_stage,5_1_tree,$(OPENROAD) flow/cts.tcl)

$(CTS_ODB): $(TREE_ODB) flow/cts_repair.tcl $(FLOW_LATE)
	$(call flow_stage,5_cts,$(OPENROAD) flow/cts_repair.tcl)

$(GRT_ODB): $(CTS_ODB) flow/global_route.tcl $(FLOW_LATE)
	$(call flow_stage,6_1_grt,$(OPENROAD) flow/global_route.tcl)

# Detailed route, the timing ECO on extracted wires, then fill and
# supplies; the DEF is written with the final database
ROUTE_ODB  := $(FLOW_BUILD)/6_2_route.odb

$(ROUTE_ODB): $(GRT_ODB) flow/route.tcl $(FLOW_LATE)
	$(call flow_stage,6_2_route,$(OPENROAD) flow/route.tcl)

$(ECO_ODB): $(ROUTE_ODB) flow/eco.tcl $(FLOW_LATE)
	$(call flow_stage,6_3_eco,$(OPENROAD) flow/eco.tcl)

$(FINAL_ODB): $(ECO_ODB) flow/fill.tcl $(FLOW_COMMON)
	$(call flow_stage,6_2_fill,$(OPENROAD) flow/fill.tcl)

# Netlist, parasitics and the final report
$(FINAL_SPEF): $(FINAL_ODB) flow/finish.tcl $(FLOW_LATE)
	$(call flow_stage,6_final,$(OPENROAD) flow/finish.tcl)

$(FINAL_GDS): $(FINAL_ODB) flow/stream.tcl flow/settings.tcl
	$(call flow_stage,6_final_gds,$(OPENROAD) flow/stream.tcl)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One session for each mode and one for each corner. The functional session
# also writes the abstract, the database, the DEF, both netlists and the
# constraints that the corners' timing models take.
VIEW_DIR      := $(FLOW_BUILD)/views
VIEW_CORNERS  := SS TT FF
MODEL_SDC     := $(FLOW_BUILD)/6_final_model.sdc
FUNC_VIEWS    := $(addprefix $(VIEW_DIR)/nikau_cle,.lef _func.sdc .odb .def .v _physical.v)
CORNER_VIEWS  := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEW_DIR)/nikau_cle_$(corner),.lib .spef))
VIEWS         := $(VIEW_DIR)/nikau_cle.gds $(FUNC_VIEWS) $(VIEW_DIR)/nikau_cle_shift.sdc $(CORNER_VIEWS)
VIEW_INPUTS   := $(FINAL_ODB) $(FINAL_SPEF) flow/views.tcl $(FLOW_COMMON)

views: $(VIEWS)

$(VIEW_DIR)/nikau_cle.gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	ln -f $< $@

$(FUNC_VIEWS) $(MODEL_SDC) &: $(VIEW_INPUTS)
	$(call flow_stage,views_func,FLOW_VIEW=func $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/nikau_cle_shift.sdc: $(VIEW_INPUTS) constraints/shift.sdc
	$(call flow_stage,views_shift,FLOW_VIEW=shift $(OPENROAD) flow/views.tcl)

# Each corner's session also times the ports for check-timing_model
$(VIEW_DIR)/nikau_cle_%.lib $(VIEW_DIR)/nikau_cle_%.spef: $(VIEW_INPUTS) $(MODEL_SDC)
	$(call flow_stage,views_$*,FLOW_VIEW=$* $(OPENROAD) flow/views.tcl)

# The small views are committed under views/, and sign-off compares them with
# the built ones ([[rebuilt]]). This copies them once make views has run; it
# depends on nothing, so that it never starts the flow.
.PHONY: views-update
views-update:
	@mkdir -p views
	cp $(VIEW_DIR)/nikau_cle.lef $(VIEW_DIR)/nikau_cle_func.sdc $(VIEW_DIR)/nikau_cle_shift.sdc \
	   $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/nikau_cle_$(corner).lib) views/

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-floorplan: $(PLACED_ODB)
	$(call flow_stage,check_floorplan,$(OPENROAD) flow/check_floorplan.tcl)

# Each case spoils the placed database in memory, and the check must reject
# it for a broken rule, not for a crash
FLOW_CASES := $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-fault: $(PLACED_ODB)
	@mkdir -p $(FLOW_LOGS)
	@test -n "$(FLOW_CASES)" || { echo "flow: no floorplan cases"; exit 1; }
	@for case in $(FLOW_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if FLOW_CHECK_CASE=$$case $(OPENROAD) flow/check_floorplan.tcl \
	       > $(FLOW_LOGS)/$$name.log 2>&1; then \
	    echo "flow: $$name was not rejected"; exit 1; \
	  fi; \
	  grep -q "FLW-0052" $(FLOW_LOGS)/$$name.log || \
	    { echo "flow: $$name did not run"; tail -20 $(FLOW_LOGS)/$$name.log; exit 1; }; \
	  grep -h "FLW-0050" $(FLOW_LOGS)/$$name.log | head -3; \
	  echo "flow: $$name rejected as expected"; \
	done

# CI: the real design through placement, scan included; each stage stops on
# its own checks (SDC read cleanly, supplies connected, placement legal,
# every endpoint constrained). Repair is cut to the worst endpoints, and the
# clock tree stage refuses the database that this leaves.
ci-place: $(FLOW_BUILD)/3_pdn.odb
	$(call flow_stage,4_place,FLOW_PLACE_SCOPE=ci $(OPENROAD) flow/place.tcl)

flow-clean:
	rm -rf $(FLOW_BUILD)
