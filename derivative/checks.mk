# Checks of the six-beam derivative, for CI and by hand

# sign-off function checks
# Lock, design and bench of both levels on the patched copy. The tile is
# tested where it stands, in the top's bench, so both runs build the same
# bench.
.PHONY: ci-signoff-tile6 ci-signoff-top6
ci-signoff-tile6: $(DERIVATIVE)/design.json
	signoff run $(TILE6_SIGNOFF) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_tile6

ci-signoff-top6: $(DERIVATIVE)/design.json
	signoff run $(TOP6_SIGNOFF) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top6

# early sign-off
# Both levels' constraints on their synthesized netlists. The top's
# synthesis reads the derivative tile's views, so it lays out the tile
# first.
.PHONY: synth-tile6 ci-early-tile6 ci-early-top6
synth-tile6:
	$(TILE6_MAKE) synth-tile

ci-early-tile6: $(DERIVATIVE)/design.json synth-tile6
	signoff run $(TILE6_SIGNOFF) --early $(TILE6)/synth/synth.v

ci-early-top6: synth-top6
	signoff run $(TOP6_SIGNOFF) --early $(DERIVATIVE_SYNTH_DIR)/synth.v

# four-state reset check
.PHONY: xcheck-derivative xcheck-derivative-broken
xcheck-derivative: $(DERIVATIVE)/design.json
	SIMULATE_4STATE="$(SIMULATE_4STATE)" $(PYTHON) scripts/xcheck_reset.py --rtl $(DERIVATIVE_SRC)/rtl --build $(DERIVATIVE)/xcheck

# The same check on a copy whose collector keeps its sending flag through
# the core reset, so ser_valid stays unknown. It passes only when the check
# fails on the unknown outputs.
XCHECK_BROKEN := $(DERIVATIVE)/xcheck_broken
XCHECK_BROKEN_RESET := sending_q <= 1'b0;
XCHECK_BROKEN_KEPT := sending_q <= sending_q;
xcheck-derivative-broken: $(DERIVATIVE)/design.json
	rm -rf $(XCHECK_BROKEN)
	mkdir -p $(XCHECK_BROKEN)
	cp -r $(DERIVATIVE_SRC)/rtl $(XCHECK_BROKEN)/rtl
	sed -i "s/$(XCHECK_BROKEN_RESET)/$(XCHECK_BROKEN_KEPT)/" $(XCHECK_BROKEN)/rtl/mbf_collector.sv
	test "$$(grep -c "$(XCHECK_BROKEN_KEPT)" $(XCHECK_BROKEN)/rtl/mbf_collector.sv)" -eq 1
	! SIMULATE_4STATE="$(SIMULATE_4STATE)" $(PYTHON) scripts/xcheck_reset.py --rtl $(XCHECK_BROKEN)/rtl \
	  --build $(XCHECK_BROKEN)/run > $(XCHECK_BROKEN)/result.log 2>&1 || { cat $(XCHECK_BROKEN)/result.log; exit 1; }
	cat $(XCHECK_BROKEN)/result.log
	grep -q '^XCHECK FAIL: outputs unknown' $(XCHECK_BROKEN)/result.log
