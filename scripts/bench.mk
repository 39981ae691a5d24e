# Bench at any clk period

# The sign-off command's bench at BENCH_PERIOD_NS, from a copy of the design
# description with clk at that period and a copy of the configuration that
# names it
BENCH_SIGNOFF_DIR ?= $(BUILD)/bench-signoff/clk-$(BENCH_PERIOD_NS)

bench-signoff:
	@mkdir -p $(BENCH_SIGNOFF_DIR)
	@design=$(BENCH_SIGNOFF_DIR)/design.json; config=$(BENCH_SIGNOFF_DIR)/$(notdir $(SIGNOFF_CONFIG)); \
	python3 scripts/design_clock.py --design $(DESIGN_JSON) --period-ns $(BENCH_PERIOD_NS) --output $$design || exit 1; \
	sed 's|^design = .*|design = "'$$design'"|' $(SIGNOFF_CONFIG) > $$config; \
	grep -qx "design = \"$$design\"" $$config || { echo "bench-signoff: $(SIGNOFF_CONFIG) names no design"; exit 1; }; \
	signoff run $$config --only design,bench --out $(BENCH_SIGNOFF_DIR)/signoff

.PHONY: bench-signoff
