# ============================================================================
# control.mk
# Register bus, events and bank state: models and unit tests
# ============================================================================

CONTROL_BUILD := $(BUILD)/control
MURPHI_BUILD  := $(BUILD)/murphi

# ----------------------------------------------------------------------------
# Murphi models of the bank swap protocol, outside CI
# ----------------------------------------------------------------------------

# Each planted copy must fail, or the model checks nothing
$(MURPHI_BUILD)/planted_no_drain.m: verif/murphi/bank_swap.m
	@mkdir -p $(dir $@)
	sed 's/^  swap_state := SWAP_DRAINING;$$/  swap_state := SWAP_DRAINING;\n  echo_select := select;/' $< > $@
	test $$(grep -c 'echo_select := select;' $@) -eq 3

$(MURPHI_BUILD)/planted_short_drain.m: verif/murphi/bank_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/^  DRAIN:      8;/  DRAIN:      0;/' $< > $@
	grep -q '^  DRAIN:      0;' $@

model: $(MURPHI_BUILD)/planted_no_drain.m $(MURPHI_BUILD)/planted_short_drain.m
	verif/murphi/check.sh verif/murphi/bank_swap.m pass $(MURPHI_BUILD)
	verif/murphi/check.sh verif/murphi/bank_pipeline.m pass $(MURPHI_BUILD)
	verif/murphi/check.sh $(MURPHI_BUILD)/planted_no_drain.m fail $(MURPHI_BUILD)
	verif/murphi/check.sh $(MURPHI_BUILD)/planted_short_drain.m fail $(MURPHI_BUILD)

.PHONY: model
