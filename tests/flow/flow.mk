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
