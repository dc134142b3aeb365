CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
SCAN_DB := $(CTS_DIR)/4_1_scan.odb
CLONE_DB := $(CTS_DIR)/4_2_clone.odb
CTS_DB := $(CTS_DIR)/4_3_cts.odb
GRT_DB := $(ROUTE_DIR)/5_1_grt.odb
FIRST_ROUTE_DB := $(ROUTE_DIR)/5_2_route.odb
ECO_DIR := $(BUILD)/eco
ECO_EDIT_DB := $(ROUTE_DIR)/5_4_eco_edit.odb
ECO_DB := $(ROUTE_DIR)/5_5_eco.odb
MEND_DB := $(ROUTE_DIR)/5_6_mend.odb
FINAL_DB := $(FINAL_DIR)/cdlr.odb
FINAL_GDS := $(FINAL_DIR)/cdlr.gds

.PHONY: cts route route-clean eco final check-cloning check-clock check-clock-routed backend-checks routed-reports

# SCAN CHAINS
$(HASH_DIR)/scan_stitch.sha: $(PLACED_DB) FORCE
	$(call stamp,scan_stitch,$(PLACED_DB) flow/scan_stitch.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(SCAN_DB): $(HASH_DIR)/scan_stitch.sha
	@mkdir -p $(CTS_DIR) $(REPORT_DIR)
	$(call openroad_stage,flow/scan_stitch.tcl,$(PLACED_DB),$@)
	@cat $(REPORT_DIR)/scan_chains.rpt

# REGISTER CLONING
$(HASH_DIR)/clone.sha: $(SCAN_DB) FORCE
	$(call stamp,clone,$(SCAN_DB) flow/clone.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(CLONE_DB): $(HASH_DIR)/clone.sha
	$(call openroad_stage,flow/clone.tcl,$(SCAN_DB),$@)

check-cloning: $(CLONE_DB)
	$(PYTHON_EXE) scripts/check_cloning.py $(REPORT_DIR)/cloning.rpt

# CLOCK TREE
$(HASH_DIR)/cts.sha: $(CLONE_DB) FORCE
	$(call stamp,cts,$(CLONE_DB) flow/cts.tcl flow/clock_gates.tcl flow/clock_trunk.tcl flow/scan_order.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(CTS_DB): $(HASH_DIR)/cts.sha
	$(call openroad_stage,flow/cts.tcl,$(CLONE_DB),$@)

cts: $(CTS_DB)

check-clock: $(CTS_DB)
	$(call openroad_stage,scripts/clock_report.tcl,$(CTS_DB),none)

# The same measure on the final database with its extracted parasitics.
check-clock-routed: $(FINAL_DB)
	@mkdir -p $(ROUTED_REPORT_DIR)
	SPEF=$(FINAL_DIR)/cdlr.spef $(STAGE_ENV) REPORT_DIR=$(ROUTED_REPORT_DIR) IN_DB=$(FINAL_DB) OUT_DB=none \
		$(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_report_routed.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/clock_report_routed.log; exit 1)

# ROUTING
$(HASH_DIR)/global_route.sha: $(CTS_DB) FORCE
	$(call stamp,global_route,$(CTS_DB) flow/global_route.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(GRT_DB): $(HASH_DIR)/global_route.sha
	@mkdir -p $(ROUTE_DIR)
	$(call openroad_stage,flow/global_route.tcl,$(CTS_DB),$@)

$(HASH_DIR)/detail_route.sha: $(GRT_DB) FORCE
	$(call stamp,detail_route,$(GRT_DB) flow/detail_route.tcl flow/route_passes.tcl flow/parasitics.tcl $(FLOW_COMMON))

$(FIRST_ROUTE_DB): $(HASH_DIR)/detail_route.sha
	$(call openroad_stage,flow/detail_route.tcl,$(GRT_DB),$@)
	@cat $(REPORT_DIR)/route.rpt

route: $(FIRST_ROUTE_DB)

# ECO
# The edits are chosen on extracted timing of the first routed database and
# made in a session of their own. The ECO's routing session then keeps the
# first routed wires and repairs the violations left in them, so it is also
# the cleaning stage of detailed routing.
export ECO_DIR

$(HASH_DIR)/eco_plan.sha: $(FIRST_ROUTE_DB) FORCE
	$(call stamp,eco_plan,$(FIRST_ROUTE_DB) flow/eco_plan.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(ECO_DIR)/plan.tcl: $(HASH_DIR)/eco_plan.sha
	@mkdir -p $(ECO_DIR)
	$(call openroad_stage,flow/eco_plan.tcl,$(FIRST_ROUTE_DB),none)

$(HASH_DIR)/eco.sha: $(ECO_DIR)/plan.tcl FORCE
	$(call stamp,eco,$(FIRST_ROUTE_DB) $(ECO_DIR)/plan.tcl flow/eco.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(ECO_EDIT_DB): $(HASH_DIR)/eco.sha
	$(call openroad_stage,flow/eco.tcl,$(FIRST_ROUTE_DB),$@)
	@cat $(REPORT_DIR)/eco_edit.rpt

$(HASH_DIR)/eco_route.sha: $(ECO_EDIT_DB) FORCE
	$(call stamp,eco_route,$(ECO_EDIT_DB) flow/eco_route.tcl flow/route_passes.tcl $(FLOW_COMMON))

$(ECO_DB): $(HASH_DIR)/eco_route.sha
	$(call openroad_stage,flow/eco_route.tcl,$(ECO_EDIT_DB),$@)
	@cat $(REPORT_DIR)/eco_route.rpt

# MEND
# The last ECO round reads the routed database's own extraction: the plan
# names the nets whose wires miss a pin, and the mend session swaps
# threshold voltages where SS setup lies within the margin and routes those
# nets again, with every net that the swaps leave without wires.
$(HASH_DIR)/mend_plan.sha: $(ECO_DB) FORCE
	$(call stamp,mend_plan,$(ECO_DB) flow/mend_plan.tcl flow/open_nets.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(ECO_DIR)/mend_nets.tcl: $(HASH_DIR)/mend_plan.sha
	$(call openroad_stage,flow/mend_plan.tcl,$(ECO_DB),none)
	@cat $(REPORT_DIR)/mend_plan.rpt

$(HASH_DIR)/eco_mend.sha: $(ECO_DIR)/mend_nets.tcl FORCE
	$(call stamp,eco_mend,$(ECO_DB) $(ECO_DIR)/mend_nets.tcl flow/eco_mend.tcl flow/open_nets.tcl flow/route_passes.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(MEND_DB): $(HASH_DIR)/eco_mend.sha
	$(call openroad_stage,flow/eco_mend.tcl,$(ECO_DB),$@)
	@cat $(REPORT_DIR)/mend.rpt

eco: $(MEND_DB)

route-clean: eco

# FINAL DATABASE
# The final stage writes the database, DEF, netlist and SPEF next to each
# other, and fails when a loaded net of that SPEF misses a pin
# (reports/final_open_nets.rpt). The GDS is streamed from that DEF.
$(HASH_DIR)/finish.sha: $(MEND_DB) FORCE
	$(call stamp,finish,$(MEND_DB) flow/finish.tcl flow/open_nets.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(FINAL_DB): $(HASH_DIR)/finish.sha
	@mkdir -p $(FINAL_DIR)
	$(call openroad_stage,flow/finish.tcl,$(MEND_DB),$@)

$(FINAL_GDS): $(FINAL_DB) flow/def2gds.py
	klayout -zz -r flow/def2gds.py -rd def_file=$(FINAL_DIR)/cdlr.def -rd gds_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOG_DIR)/def2gds.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/def2gds.log; exit 1)

$(FINAL_DIR)/cdlr.v $(FINAL_DIR)/cdlr.spef: $(FINAL_DB)
	@test -s $@

$(REPORT_DIR)/cdlr_route.png: $(FINAL_DB) flow/picture.py
	klayout -zz -r flow/picture.py -rd placed_def=$(FINAL_DIR)/cdlr.def -rd image=$@ -rd routed=1 \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOG_DIR)/picture_route.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/picture_route.log; exit 1)

final: $(FINAL_GDS) $(REPORT_DIR)/cdlr_route.png

# CHECKS
backend-checks: check-cloning check-clock

# ROUTED REPORTS
# Slow-corner setup and the stage balance from extracted parasitics.
ROUTED_REPORT_DIR := $(REPORT_DIR)/routed

$(ROUTED_REPORT_DIR)/timing.rpt: $(FINAL_DB) flow/report.tcl
	@mkdir -p $(ROUTED_REPORT_DIR)
	SPEF=$(FINAL_DIR)/cdlr.spef $(STAGE_ENV) REPORT_DIR=$(ROUTED_REPORT_DIR) IN_DB=$(FINAL_DB) OUT_DB=none \
		$(OPENROAD) flow/report.tcl > $(LOG_DIR)/report_routed.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/report_routed.log; exit 1)

# The stage balance is judged on every call, so that a miss fails each time
# rather than only when the report is written.
routed-reports: $(ROUTED_REPORT_DIR)/timing.rpt
	@status=0; $(PYTHON_EXE) flow/stage_balance.py $(ROUTED_REPORT_DIR)/lane_endpoints.rpt $< \
		> $(ROUTED_REPORT_DIR)/stage_balance.rpt || status=$$?; \
	cat $< $(ROUTED_REPORT_DIR)/stage_balance.rpt; exit $$status
