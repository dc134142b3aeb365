# Proofs that a surviving mutant changes nothing at the outputs of its units.
# Each mutant is patched into a copy of the RTL under build/proof at run time.

PROOF_OUT ?= build/proof

.PHONY: unit-proof-drain proof-tools

proof-tools:
	@command -v yosys >/dev/null || { echo "FAIL yosys not found"; exit 1; }

# DRAIN TERM OF BEAT_READY
# Mutant: beat_ready of cdlr_axi_wr ignores drain_req. Register correspondence
# over the reset control, the output unit and the AXI master, wired as in the
# top level. Only beat_ready and the output unit's take_beat and beats_after
# may differ. The second run drives drain_req freely instead of from the reset
# control and must fail, which shows that the proof rests on that tie.
DRAIN_OUT := $(PROOF_OUT)/drain
DRAIN_ENV = PROOF_TOP=cdlr_drain_top PROOF_HARNESS=tests/formal/drain_top.sv \
  PROOF_COMMON="rtl/cdlr_pkg.sv rtl/cdlr_sync.sv rtl/cdlr_reset_sync.sv rtl/cdlr_rst_ctrl.sv rtl/cdlr_out.sv" \
  PROOF_GOLD=rtl/cdlr_axi_wr.sv PROOF_GATE=$(DRAIN_OUT)/cdlr_axi_wr.sv PROOF_BLACKLIST=$(DRAIN_OUT)/blacklist TMPDIR=/tmp

unit-proof-drain: proof-tools
	@mkdir -p $(DRAIN_OUT)
	@sed 's/^\(  assign beat_ready = active && !rst && \)!drain_req\( && \)/\11'"'"'b1\2/' rtl/cdlr_axi_wr.sv > $(DRAIN_OUT)/cdlr_axi_wr.sv
	@! cmp -s rtl/cdlr_axi_wr.sv $(DRAIN_OUT)/cdlr_axi_wr.sv || { echo "FAIL drain proof: mutant not made"; exit 1; }
	@printf '%s\n' beat_ready u_out.beat_ready u_axi.beat_ready u_out.take_beat u_out.beats_after > $(DRAIN_OUT)/blacklist
	@$(DRAIN_ENV) PROOF_PARAMS="-G FREE_DRAIN=1" timeout 120 yosys -q -c tests/formal/equiv.tcl -l $(DRAIN_OUT)/free.log \
	  > /dev/null 2>&1 & free=$$!; \
	tied_status=0; \
	$(DRAIN_ENV) PROOF_PARAMS="" timeout 120 yosys -q -c tests/formal/equiv.tcl -l $(DRAIN_OUT)/tied.log > /dev/null 2>&1 \
	  || tied_status=$$?; \
	free_status=0; \
	wait $$free || free_status=$$?; \
	grep -E "ERROR|Unproven" $(DRAIN_OUT)/tied.log | head -5 || true; \
	test $$tied_status -eq 0 || { echo "FAIL drain proof"; exit 1; }; \
	grep -E "Of those cells [0-9]+ are proven and 0 are unproven" $(DRAIN_OUT)/tied.log \
	  || { echo "FAIL drain proof gave no result line"; exit 1; }; \
	test $$free_status -ne 0 && grep -o "Found [0-9]* unproven .equiv cells in 'equiv_status -assert'" $(DRAIN_OUT)/free.log \
	  | sed -n '1s/^/free drain request: /p' | grep . || { echo "FAIL drain proof: the free drain request was not refused"; exit 1; }
	@echo "PASS drain proof"
