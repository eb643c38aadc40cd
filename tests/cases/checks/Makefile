# ============================================================================
# Makefile
# Good and bad cases of the project's own checks
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
CASES  := $(ROOT)/tests/cases/checks
OUT    := $(ROOT)/build/checks/cases
EXPECT := $(CASES)/expect.sh
SHARES := python3 $(ROOT)/scripts/netlist_shares.py --macro fakeregfile_128x64

# Extra options of the four-state run, such as --replace rtl/FILE.sv=COPY
FOUR_STATE_ARGS ?=

# The survivor's edit, made in lane 1 only
LUMA_FULL      := ^  assign luma_full    = (luma_write_pointer ^ luma_read_pointer) == 8'h80;
LANE1_BIT0     := s/$(LUMA_FULL)/  assign luma_full    = (luma_write_pointer ^ luma_read_pointer ^ {7'd0, LANE == 1}) == 8'h80;/
NEVER_FULL     := s/$(LUMA_FULL)/  assign luma_full    = 1'b0;/

.PHONY: all netlist-cases four-state-case overrun-cases \
        slvt-heavy ungated-flops unparsed hierarchy-pass \
        overrun-real overrun-never-full overrun-lane1-bit0

all: netlist-cases four-state-case overrun-cases

# ----------------------------------------------------------------------------
# Netlist shares
# ----------------------------------------------------------------------------

netlist-cases: slvt-heavy ungated-flops unparsed hierarchy-pass

slvt-heavy:
	$(EXPECT) $@ 1 $(OUT)/$@.log $(CASES)/slvt_heavy.expected -- $(SHARES) $(CASES)/slvt_heavy.v

ungated-flops:
	$(EXPECT) $@ 1 $(OUT)/$@.log $(CASES)/ungated_flops.expected -- $(SHARES) $(CASES)/ungated_flops.v

unparsed:
	$(EXPECT) $@ 1 $(OUT)/$@.log $(CASES)/unparsed.expected -- $(SHARES) $(CASES)/unparsed.v

hierarchy-pass:
	$(EXPECT) $@ 0 $(OUT)/$@.log $(CASES)/hierarchy_pass.expected -- \
	  $(SHARES) --gated-limit 75 $(CASES)/hierarchy_pass.v

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

four-state-case:
	$(EXPECT) $@ 1 $(OUT)/$@.log $(CASES)/four_state_skip.expected -- \
	  $(ROOT)/scripts/four_state_reset.sh --out $(OUT)/four_state_skip --skip-reset $(FOUR_STATE_ARGS)

# ----------------------------------------------------------------------------
# Credit overrun run against edited FIFO full flags
# ----------------------------------------------------------------------------

overrun-cases: overrun-real overrun-never-full overrun-lane1-bit0

overrun-real:
	$(EXPECT) $@ 0 $(OUT)/$@.log $(CASES)/overrun_real.expected -- \
	  $(CASES)/bench_variant.sh real credit_overrun

overrun-never-full:
	$(EXPECT) $@ 1 $(OUT)/$@.log $(CASES)/overrun_mutant.expected -- \
	  $(CASES)/bench_variant.sh never_full credit_overrun rtl/texel_staging.sv "$(NEVER_FULL)"

overrun-lane1-bit0:
	$(EXPECT) $@ 1 $(OUT)/$@.log $(CASES)/overrun_mutant.expected -- \
	  $(CASES)/bench_variant.sh lane1_bit0 credit_overrun rtl/texel_staging.sv "$(LANE1_BIT0)"
