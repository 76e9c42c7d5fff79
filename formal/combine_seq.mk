# COMBINER AND SEQUENCER PROOFS
# proofs_combine_seq passes only when every proof passes and the lane cover is reached.
# proofs_combine_seq_checks runs the variants that must fail and passes only when each
# finds a counterexample.
SBY ?= sby
COMBINE_SEQ_DIR := build/formal

COMBINE_SEQ_PROOFS := combine_gate:prove seq_reset:prove seq_lane_clock:prove seq_lane_clock:pass_clock_cover
COMBINE_SEQ_CHECKS := combine_gate:idle_grid_port combine_gate:sum_valid_mutant combine_gate:overrun \
                      seq_reset:window_off_in_reset seq_reset:raw_reset seq_lane_clock:scan_enable_free

COMBINE_SEQ_INPUTS := $(COMBINE_SEQ_DIR)/combine/ulr_combine_mutant.sv \
                      $(COMBINE_SEQ_DIR)/combine/ulr_combine_sum_valid.sv \
                      $(COMBINE_SEQ_DIR)/seq/ulr_seq_mutant.sv build/eco1/src/design.json

.PHONY: proofs_combine_seq proofs_combine_seq_checks

# MUTANT COPIES
# Each copy renames the module and changes one expression. The line count of the diff
# stops the run when an edit no longer matches its source.
$(COMBINE_SEQ_DIR)/combine/ulr_combine_mutant.sv: rtl/ulr_combine.sv
	@mkdir -p $(@D)
	sed -e 's/^module ulr_combine #(/module ulr_combine_mutant #(/' \
	    -e 's/| (|capture_tag);$$/| (~(|capture_tag));/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^[<>]')" = 4
	mv $@.new $@

$(COMBINE_SEQ_DIR)/combine/ulr_combine_sum_valid.sv: rtl/ulr_combine.sv
	@mkdir -p $(@D)
	sed -e 's/^module ulr_combine #(/module ulr_combine_mutant #(/' \
	    -e 's/^  assign gate_enable = clear_en | sum_valid | /  assign gate_enable = clear_en | /' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^[<>]')" = 4
	mv $@.new $@

$(COMBINE_SEQ_DIR)/seq/ulr_seq_mutant.sv: build/eco1/src/design.json
	@mkdir -p $(@D)
	perl -0p -e 's/^module ulr_seq #\(/module ulr_seq_mutant #(/m;' \
	  -e 's/always_ff \@\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      pass_gated <= 1.b0;\n    end else begin\n      (pass_gated <= [^\n]*)\n    end\n  end/always_ff \@(posedge clk) begin\n    $$1\n  end/' \
	  build/eco1/src/rtl/ulr_seq.sv > $@.new
	test "$$(diff build/eco1/src/rtl/ulr_seq.sv $@.new | grep -c '^[<>]')" = 10
	mv $@.new $@

# RUNS
# $(call combine_seq_runs,RUNS,EXPECTED): each run is FILE:TASK of formal/FILE.sby.
define combine_seq_runs
	@failed=0; \
	for run in $(1); do \
	  file=$${run%%:*}; task=$${run#*:}; dir=$(COMBINE_SEQ_DIR)/$$file/$$task; \
	  mkdir -p $(COMBINE_SEQ_DIR)/$$file; start=$$(date +%s); \
	  $(SBY) -f -d $$dir formal/$$file.sby $$task > $$dir.log 2>&1; \
	  status=$$(cut -d ' ' -f 1 $$dir/status 2>/dev/null || echo ERROR); \
	  printf "%-6s %-15s %-20s %5d s  expected %s\n" "$$status" "$$file" "$$task" $$(( $$(date +%s) - start )) $(2); \
	  grep -h "failed assertion" $$dir.log | sed 's/.*summary: *//' | sort -u | head -3; \
	  [ "$$status" = $(2) ] || failed=1; \
	done; \
	exit $$failed
endef

proofs_combine_seq: $(COMBINE_SEQ_INPUTS)
	$(call combine_seq_runs,$(COMBINE_SEQ_PROOFS),PASS)

proofs_combine_seq_checks: $(COMBINE_SEQ_INPUTS)
	$(call combine_seq_runs,$(COMBINE_SEQ_CHECKS),FAIL)
