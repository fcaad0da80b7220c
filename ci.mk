# CONTINUOUS INTEGRATION
# The eco step applies ECO 1's patch to its copy and runs its bench, so that the patch keeps applying.
# Each step runs even when an earlier one fails, so that one landing shows every failure. The last line
# counts the steps.
CI_DIR ?= build/ci
CI_CONFIG = signoff/archerfish_cpm.toml

CI_STEPS = function eco flow early layout floorplan equivalence selftest

ci_function = signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
ci_eco = $(MAKE) --no-print-directory eco-source && \
	signoff run signoff/archerfish_cpm_eco1.toml --only lock,design,bench --out $(CI_DIR)/eco
ci_flow = $(MAKE) --no-print-directory final
ci_early = signoff run $(CI_CONFIG) --early $(FLOW_DIR)/place/archerfish_cpm.def --out $(CI_DIR)/early
ci_layout = signoff run $(CI_CONFIG) --only constrained,sdc,exceptions,macros,grid,placement,routing,slack \
	--out $(CI_DIR)/layout
ci_floorplan = $(MAKE) --no-print-directory check-placed check-routed check-spares
ci_equivalence = $(MAKE) --no-print-directory equivalence
ci_selftest = $(MAKE) --no-print-directory -k check-selftest check-abstract-cases check-timing-model-cases \
	check-sram-gate-case check-eco-cases

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	$(foreach step,$(CI_STEPS),echo "== $(step)"; \
		if $(ci_$(step)) > $(CI_DIR)/$(step).log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $(step)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $(step), see $(CI_DIR)/$(step).log"; tail -20 $(CI_DIR)/$(step).log; \
		fi; \
		grep -h '^SIGNOFF ' $(CI_DIR)/$(step).log || true;) \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
