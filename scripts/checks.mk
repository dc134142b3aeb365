CHECK_DIR ?= build/checks
SLVT_DB ?= $(FINAL_DB)
OUTLINE_DB ?= $(PLACE_DIR)/2_1_floorplan.odb
OUTLINE_LATER_DB ?=
SCAN_NETLIST ?= $(CTS_DB)

.PHONY: check-slvt check-outline check-scan

# THRESHOLD VOLTAGE
check-slvt: $(SLVT_DB)
	openroad -exit -no_init -python scripts/check_slvt.py $(SLVT_DB)

# OUTLINE AND UTILIZATION
# A later database, when given, adds its utilization to the report.
check-outline: $(OUTLINE_DB) $(OUTLINE_LATER_DB)
	openroad -exit -no_init -python scripts/check_outline.py $(OUTLINE_DB) \
		$(if $(OUTLINE_LATER_DB),--later $(OUTLINE_LATER_DB))

# SCAN SHIFT
# Takes the clock tree stage database, which holds the final chain order,
# or a netlist such as build/cdlr/final/cdlr.v.
check-scan: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/scan_shift.py $(SCAN_NETLIST) --work $(CHECK_DIR)/scan_shift \
		| tee $(CHECK_DIR)/scan_shift.rpt
