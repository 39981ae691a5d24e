# Bench at any clk period

# The sign-off command's bench at BENCH_PERIOD_NS on the 1.0 source and on
# the patched 1.1 copy, each from a copy of its design description with clk
# at that period and a copy of its configuration that names it
BENCH_SIGNOFF_DIR ?= $(BUILD)/bench-signoff/clk-$(BENCH_PERIOD_NS)
BENCH_SOURCES      = pmc:$(DESIGN_JSON) pmc_thermal:$(THERMAL_SRC)/design.json

bench-signoff: thermal-source
	@mkdir -p $(BENCH_SIGNOFF_DIR); status=0; \
	for source in $(BENCH_SOURCES); do \
	  name=$${source%%:*}; design=$(BENCH_SIGNOFF_DIR)/$$name/design.json; config=$(BENCH_SIGNOFF_DIR)/$$name.toml; \
	  python3 scripts/design_clock.py --design $${source#*:} --period-ns $(BENCH_PERIOD_NS) --output $$design || exit 1; \
	  sed 's|^design = .*|design = "'$$design'"|' signoff/$$name.toml > $$config; \
	  grep -qx "design = \"$$design\"" $$config || { echo "bench-signoff: signoff/$$name.toml names no design"; exit 1; }; \
	  signoff run $$config --only design,bench --out $(BENCH_SIGNOFF_DIR)/$$name/signoff || status=1; \
	done; exit $$status

.PHONY: bench-signoff
