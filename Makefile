SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_JOBS := 8
export FLOW_HOME

BUILD := build/cdlr
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth
PLACE_DIR := $(BUILD)/place
REPORT_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
HASH_DIR := $(BUILD)/hash

SDC_FUNC := constraints/cdlr_func.sdc
SDC_SHIFT := constraints/cdlr_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/settings.tcl flow/setup.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/cdlr.v
PLACED_DB := $(PLACE_DIR)/3_4_place.odb

OPENROAD := openroad -exit -no_init
STAGE_ENV := LIB_DIR=$(LIB_DIR) SDC_FUNC=$(SDC_FUNC) SYNTH_NETLIST=$(SYNTH_NETLIST) REPORT_DIR=$(REPORT_DIR)

.PHONY: all synth floorplan place reports picture checks early test unit ci signoff xcheck routed-reports clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT HASHES
# A stage runs again only when the content of its inputs changes: each stamp
# is rewritten only when the hash of its inputs differs from the last one.
define stamp
	@mkdir -p $(HASH_DIR)
	@sha256sum $(2) | sha256sum > $(HASH_DIR)/$(1).new
	@cmp -s $(HASH_DIR)/$(1).new $(HASH_DIR)/$(1).sha || mv $(HASH_DIR)/$(1).new $(HASH_DIR)/$(1).sha
	@rm -f $(HASH_DIR)/$(1).new
endef

# Runs one OpenROAD stage with its log; the log tail is shown on a failure.
define openroad_stage
	@mkdir -p $(LOG_DIR) $(PLACE_DIR)
	$(STAGE_ENV) IN_DB=$(2) OUT_DB=$(3) $(OPENROAD) $(1) > $(LOG_DIR)/$(notdir $(basename $(1))).log 2>&1 \
		|| (tail -30 $(LOG_DIR)/$(notdir $(basename $(1))).log; exit 1)
endef

# LIBERTY
# Yosys and ABC get plain copies of the kit's compressed views at run time.
$(LIB_DIR)/stamp:
	@mkdir -p $(LIB_DIR)
	for view in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_{SS,FF,TT}_nldm_2[0-9]*; do \
		case $$view in *_250407*) continue ;; esac; \
		name=$$(basename $$view .gz); \
		case $$view in *.gz) zcat $$view > $(LIB_DIR)/$$name ;; *) cp $$view $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
$(HASH_DIR)/synth.sha: FORCE
	$(call stamp,synth,design.json flow/synth.tcl $(RTL_FILES))

$(SYNTH_NETLIST): $(HASH_DIR)/synth.sha $(LIB_DIR)/stamp
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	DESIGN_JSON=design.json SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(LIB_DIR) \
		yosys -q -c flow/synth.tcl -l $(LOG_DIR)/synth.log > /dev/null \
		|| (tail -30 $(LOG_DIR)/synth.log; exit 1)
	@grep -A3 "Chip area for top module" $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_NETLIST)

# FLOORPLAN, SCAN AND POWER GRID
$(HASH_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(PLACE_DIR)/2_1_floorplan.odb: $(HASH_DIR)/floorplan.sha
	$(call openroad_stage,flow/floorplan.tcl,none,$@)

$(HASH_DIR)/scan.sha: $(PLACE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,scan,$(PLACE_DIR)/2_1_floorplan.odb flow/scan.tcl $(FLOW_COMMON))

$(PLACE_DIR)/2_2_scan.odb: $(HASH_DIR)/scan.sha
	$(call openroad_stage,flow/scan.tcl,$(PLACE_DIR)/2_1_floorplan.odb,$@)

$(HASH_DIR)/pdn.sha: $(PLACE_DIR)/2_2_scan.odb FORCE
	$(call stamp,pdn,$(PLACE_DIR)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON))

$(PLACE_DIR)/2_3_pdn.odb: $(HASH_DIR)/pdn.sha
	$(call openroad_stage,flow/pdn.tcl,$(PLACE_DIR)/2_2_scan.odb,$@)

floorplan: $(PLACE_DIR)/2_3_pdn.odb

# PLACEMENT
$(HASH_DIR)/global_place.sha: $(PLACE_DIR)/2_3_pdn.odb FORCE
	$(call stamp,global_place,$(PLACE_DIR)/2_3_pdn.odb flow/global_place.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(PLACE_DIR)/3_1_global_place.odb: $(HASH_DIR)/global_place.sha
	$(call openroad_stage,flow/global_place.tcl,$(PLACE_DIR)/2_3_pdn.odb,$@)

$(HASH_DIR)/repair.sha: $(PLACE_DIR)/3_1_global_place.odb FORCE
	$(call stamp,repair,$(PLACE_DIR)/3_1_global_place.odb flow/repair.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(PLACE_DIR)/3_2_repair.odb: $(HASH_DIR)/repair.sha
	$(call openroad_stage,flow/repair.tcl,$(PLACE_DIR)/3_1_global_place.odb,$@)

$(HASH_DIR)/repair_timing.sha: $(PLACE_DIR)/3_2_repair.odb FORCE
	$(call stamp,repair_timing,$(PLACE_DIR)/3_2_repair.odb flow/repair_timing.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(PLACE_DIR)/3_3_repair_timing.odb: $(HASH_DIR)/repair_timing.sha
	$(call openroad_stage,flow/repair_timing.tcl,$(PLACE_DIR)/3_2_repair.odb,$@)

$(HASH_DIR)/detail_place.sha: $(PLACE_DIR)/3_3_repair_timing.odb FORCE
	$(call stamp,detail_place,$(PLACE_DIR)/3_3_repair_timing.odb flow/detail_place.tcl $(FLOW_COMMON))

$(PLACED_DB): $(HASH_DIR)/detail_place.sha
	$(call openroad_stage,flow/detail_place.tcl,$(PLACE_DIR)/3_3_repair_timing.odb,$@)

place: reports picture

# REPORTS
$(HASH_DIR)/reports.sha: $(PLACED_DB) FORCE
	$(call stamp,reports,$(PLACED_DB) flow/report.tcl flow/stage_balance.py flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(REPORT_DIR)/timing.rpt: $(HASH_DIR)/reports.sha
	@mkdir -p $(REPORT_DIR)
	$(call openroad_stage,flow/report.tcl,$(PLACED_DB),none)
	cp $(LOG_DIR)/report.log $(REPORT_DIR)/report.log
	@status=0; $(PYTHON_EXE) flow/stage_balance.py $(REPORT_DIR)/lane_endpoints.rpt $(REPORT_DIR)/timing.rpt \
		> $(REPORT_DIR)/stage_balance.rpt || status=$$?; \
	cat $(REPORT_DIR)/timing.rpt $(REPORT_DIR)/stage_balance.rpt; \
	if [ $$status -eq 1 ]; then \
		echo "placed stage balance missed; the flow goes on, and make routed-reports decides on the routed database"; \
	elif [ $$status -ne 0 ]; then exit $$status; fi

reports: $(REPORT_DIR)/timing.rpt

$(REPORT_DIR)/cdlr_place.png: $(REPORT_DIR)/timing.rpt flow/picture.py
	klayout -zz -r flow/picture.py -rd placed_def=$(REPORT_DIR)/cdlr_place.def -rd image=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOG_DIR)/picture.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/picture.log; exit 1)

picture: $(REPORT_DIR)/cdlr_place.png

# GLOBAL PLACEMENT REPORTS
# CI stops at global placement, where cells are not yet legal, so the
# placement check is left to the detailed-placement report.
GP_DB := $(PLACE_DIR)/3_1_global_place.odb
GP_REPORT_DIR := $(REPORT_DIR)/global_place

$(HASH_DIR)/gp_reports.sha: $(GP_DB) FORCE
	$(call stamp,gp_reports,$(GP_DB) flow/report.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(GP_REPORT_DIR)/timing.rpt: $(HASH_DIR)/gp_reports.sha
	@mkdir -p $(GP_REPORT_DIR) $(LOG_DIR)
	$(STAGE_ENV) REPORT_DIR=$(GP_REPORT_DIR) CHECK_PLACEMENT=0 IN_DB=$(GP_DB) OUT_DB=none \
		$(OPENROAD) flow/report.tcl > $(LOG_DIR)/report_global_place.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/report_global_place.log; exit 1)
	cp $(LOG_DIR)/report_global_place.log $(GP_REPORT_DIR)/report.log
	@cat $@

# CHECKS
# Flow checks on the globally placed database, then the floorplan and scan
# targets.
checks: $(GP_REPORT_DIR)/timing.rpt
	$(PYTHON_EXE) scripts/check_flow_log.py $(GP_REPORT_DIR)
	openroad -exit -no_init -python scripts/check_targets.py \
		--settings flow/settings.tcl --start $(PLACE_DIR)/2_2_scan.odb --placed $(GP_DB)

early: $(GP_DB)
	signoff run signoff/cdlr.toml --early $(GP_DB) -j $(SIGNOFF_JOBS)

# BENCH AND UNIT TESTS
test:
	signoff run signoff/cdlr.toml --only lock,design,bench,coverage,mutants --out build/signoff/cdlr.bench -j $(SIGNOFF_JOBS)

-include $(wildcard tests/*/*.mk)
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/checks.mk
UNIT_TARGETS := $(shell cat /dev/null $(wildcard tests/*/*.mk) | sed -n 's/^\(unit-[A-Za-z0-9_.-]*\):.*/\1/p' | sort -u)

unit: $(UNIT_TARGETS)

# CI
# The bench, the unit tests and the flow to global placement share no files,
# so .ci/run makes them side by side with -j, and any part that fails fails
# the run.
ci: test unit checks early bench-extra

# SIGN-OFF
# The command judges the final views, and the project's own scripts cover
# what it does not measure. Every script runs even when the command fails.
OWN_CHECKS := check-slvt check-outline check-clock check-clock-routed check-cloning routed-reports xcheck
OWN_CHECKS_ARGS := SCAN_NETLIST=$(FINAL_DIR)/cdlr.v OUTLINE_LATER_DB=$(FINAL_DB)

xcheck:
	XCHECK_OUT=$(BUILD)/xcheck tests/xcheck/run.sh design.json

signoff: final views
	status=0; \
	signoff run signoff/cdlr.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) check-scan $(OWN_CHECKS_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff

FORCE:
