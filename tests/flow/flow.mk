# FLOW SCRIPT CHECKS
# flow/stage_balance.py on written lane reports (tests/cases/stage_balance):
# exit 0 with every stage within 150 ps of the worst path, 1 with a stage
# 324 ps from it, 2 on a report without a numbered stage and on a missing
# file.
STAGE_BALANCE_CASES := tests/cases/stage_balance

.PHONY: unit-stage-balance

unit-stage-balance:
	@for case in within:0 outside:1 unnumbered:2 missing:2; do \
		name=$${case%%:*}; want=$${case##*:}; status=0; \
		$(PYTHON_EXE) flow/stage_balance.py $(STAGE_BALANCE_CASES)/lane_$$name.rpt \
			$(STAGE_BALANCE_CASES)/timing.rpt > /dev/null 2>&1 || status=$$?; \
		if [ $$status -ne $$want ]; then \
			echo "stage balance on lane_$$name.rpt: exit $$status, expected $$want"; exit 1; \
		fi; \
		echo "stage balance on lane_$$name.rpt: exit $$status as expected"; \
	done

# OPEN NETS
# tests/flow/open_nets.tcl on the flow scripts' gcd design, which the stock
# flow routes here in a folder of its own, in a make of its own without
# this make's flags (under -k -j its floorplan's side files were not
# found). The routed database must read no open net, the swaps must leave
# the swapped cells' nets without wires and the reading must then name them
# (and fail where none is expected), and the detailed router must route
# them again.
OPEN_NETS_DIR := $(BUILD)/open_nets
OPEN_NETS_GCD := $(OPEN_NETS_DIR)/orfs/results/asap7/gcd/base
OPEN_NETS_RUN := FLOW_HOME=$(FLOW_HOME) GCD_RESULTS=$(abspath $(OPEN_NETS_GCD)) SCRATCH=$(abspath $(OPEN_NETS_DIR)) \
	openroad -exit -no_init tests/flow/open_nets.tcl

.PHONY: unit-open-nets

unit-open-nets:
	@rm -rf $(OPEN_NETS_DIR) && mkdir -p $(OPEN_NETS_DIR)/orfs
	@env -u MAKEFLAGS -u MFLAGS make -C $(FLOW_HOME) DESIGN_CONFIG=./designs/asap7/gcd/config.mk \
		WORK_HOME=$(abspath $(OPEN_NETS_DIR))/orfs NUM_CORES=2 route > $(OPEN_NETS_DIR)/orfs.log 2>&1 \
		|| (tail -20 $(OPEN_NETS_DIR)/orfs.log; exit 1)
	@test -s $(OPEN_NETS_GCD)/5_2_route.odb
	@STEP=check DB=$(abspath $(OPEN_NETS_GCD))/5_2_route.odb OPEN=0 $(OPEN_NETS_RUN) > $(OPEN_NETS_DIR)/routed.log 2>&1 \
		|| (tail -5 $(OPEN_NETS_DIR)/routed.log; exit 1)
	@STEP=edit $(OPEN_NETS_RUN) > $(OPEN_NETS_DIR)/edit.log 2>&1 || (tail -5 $(OPEN_NETS_DIR)/edit.log; exit 1)
	@STEP=check DB=$(abspath $(OPEN_NETS_DIR))/swapped.odb OPEN=some $(OPEN_NETS_RUN) > $(OPEN_NETS_DIR)/swapped.log 2>&1 \
		|| (tail -5 $(OPEN_NETS_DIR)/swapped.log; exit 1)
	@status=0; STEP=check DB=$(abspath $(OPEN_NETS_DIR))/swapped.odb OPEN=0 $(OPEN_NETS_RUN) \
		> $(OPEN_NETS_DIR)/swapped_bad.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ]; then echo "open nets: the reading passed a database with open nets"; exit 1; fi; \
		echo "open nets: the reading fails on swapped.odb where no open net is expected, as expected" \
		>> $(OPEN_NETS_DIR)/swapped_bad.log
	@STEP=check DB=$(abspath $(OPEN_NETS_DIR))/rerouted.odb OPEN=0 $(OPEN_NETS_RUN) > $(OPEN_NETS_DIR)/rerouted.log 2>&1 \
		|| (tail -5 $(OPEN_NETS_DIR)/rerouted.log; exit 1)
	@grep -h "^open nets:" $(OPEN_NETS_DIR)/routed.log $(OPEN_NETS_DIR)/edit.log $(OPEN_NETS_DIR)/swapped.log \
		$(OPEN_NETS_DIR)/swapped_bad.log $(OPEN_NETS_DIR)/rerouted.log
