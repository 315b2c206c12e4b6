# Gating checks of the pair pipeline on patched copies

PIPE_CHECKS_BUILD ?= build/unit/pipe_checks
PIPE_CHECKS_COPIES := enable_high live_reset ungated zero_select

.PHONY: test-pipe-checks

# Changes, each as file, sed script and a text of the changed line
comma := ,

# Hold the enable of the divide's stage-20 gate high
PIPE_CHECKS_FILE_enable_high := rtl/tile/rse_divide.sv
PIPE_CHECKS_SED_enable_high := /u_stage1_gate (/{n;n;s/.enable      (live\[0\])$(comma)/.enable      (1'b1)$(comma)/}
PIPE_CHECKS_TEXT_enable_high := .enable      (1'b1)

# Drop the live line's reset
PIPE_CHECKS_FILE_live_reset := rtl/tile/rse_pair_pipe.sv
PIPE_CHECKS_SED_live_reset := s/      live_line <= '0;/      live_line <= live_line;/
PIPE_CHECKS_TEXT_live_reset := live_line <= live_line;

# Clock the reciprocal square root's stage-5 registers on every edge. Their
# inputs come from the ungated distance unit, so they change for outside
# pairs; a register whose inputs are gated too would reload the same value.
PIPE_CHECKS_FILE_ungated := rtl/tile/rse_rsqrt.sv
PIPE_CHECKS_SED_ungated := s/always_ff @(posedge stage1_clk) begin/always_ff @(posedge clk) begin/
PIPE_CHECKS_TEXT_ungated := always_ff @(posedge clk) begin

# Remove the zero select in front of the last force register
PIPE_CHECKS_FILE_zero_select := rtl/tile/rse_force_scale.sv
PIPE_CHECKS_SED_zero_select := s/      if (live\[6\]) begin/      if (1'b1) begin/
PIPE_CHECKS_TEXT_zero_select := if (1'b1) begin

# Copy the pipeline's sources with the one line changed, and build the pair
# pipeline's testbench on them
define pipe_checks_copy
$(PIPE_CHECKS_BUILD)/$(1)/rse_pair_pipe_tb: $(PAIR_PIPE_SOURCES) tb/unit/pipe_checks.mk
	@rm -rf $(PIPE_CHECKS_BUILD)/$(1) && mkdir -p $(PIPE_CHECKS_BUILD)/$(1)
	@sed -e "$$(PIPE_CHECKS_SED_$(1))" $$(PIPE_CHECKS_FILE_$(1)) > $(PIPE_CHECKS_BUILD)/$(1)/copy.sv
	@[ "$$$$(diff $$(PIPE_CHECKS_FILE_$(1)) $(PIPE_CHECKS_BUILD)/$(1)/copy.sv | grep -c '^>')" = 1 ] \
	  && grep -q -F "$$(PIPE_CHECKS_TEXT_$(1))" $(PIPE_CHECKS_BUILD)/$(1)/copy.sv \
	  || { echo "test-pipe-checks: the $(1) change does not apply to $$(PIPE_CHECKS_FILE_$(1))"; exit 1; }
	@echo "test-pipe-checks: building the $(1) copy"
	@$(SIM) --binary --assert -j $(PAIR_PIPE_JOBS) --top-module rse_pair_pipe_tb --Mdir $(PIPE_CHECKS_BUILD)/$(1) \
	  -o rse_pair_pipe_tb $$(subst $$(PIPE_CHECKS_FILE_$(1)),$(PIPE_CHECKS_BUILD)/$(1)/copy.sv,$(PAIR_PIPE_SOURCES)) \
	  > $(PIPE_CHECKS_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(PIPE_CHECKS_BUILD)/$(1)/build.log; echo "test-pipe-checks: the $(1) copy did not build"; exit 1; }
endef

$(foreach copy,$(PIPE_CHECKS_COPIES),$(eval $(call pipe_checks_copy,$(copy))))

# Run the committed vectors on each copy, which must stop on a failed
# assertion of the gating checks
test-pipe-checks: $(foreach copy,$(PIPE_CHECKS_COPIES),$(PIPE_CHECKS_BUILD)/$(copy)/rse_pair_pipe_tb)
	@for copy in $(PIPE_CHECKS_COPIES); do \
	  log=$(PIPE_CHECKS_BUILD)/$$copy/run.log; \
	  if $(PIPE_CHECKS_BUILD)/$$copy/rse_pair_pipe_tb +groups=$(PAIR_PIPE_CASES)/groups.hex \
	       +pairs=$(PAIR_PIPE_CASES)/pairs.hex > $$log 2>&1; then \
	    echo "test-pipe-checks: FAIL, the $$copy copy passed"; exit 1; \
	  fi; \
	  line=$$(grep -m 1 -E 'Assertion failed' $$log) \
	    || { tail -20 $$log; echo "test-pipe-checks: FAIL, the $$copy copy stopped without a failed assertion"; exit 1; }; \
	  echo "test-pipe-checks: $$copy: $$line"; \
	done
	@echo "test-pipe-checks: PASS, every copy trips a gating check"
