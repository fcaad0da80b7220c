# CONTINUOUS INTEGRATION
# Release 1.7 at 1.5 GHz is the configuration that the function, layout and equivalence steps judge. Each
# step runs even when an earlier one fails, so that one landing shows every failure. The last line counts
# the steps.
CI_DIR ?= build/ci
CI_CONFIG = $(MAIN_CONFIG)

CI_STEPS = function flow early layout grade_early grade_layout rect_early widemem_early widemem_function floorplan \
	equivalence selftest

ci_function = $(MAKE) --no-print-directory $(MAIN_FLOW)/design.json && \
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
# The two grades' layouts run side by side, on half the cores each, once release 1.2's floorplan, whose
# geometry both take, and release 1.7's copy of the RTL are there.
CI_THREADS = 7
ci_flow = $(MAKE) --no-print-directory floorplan release17-source && { \
	$(MAKE) --no-print-directory grade-layout THREADS=$(CI_THREADS) > $(CI_DIR)/grade_flow.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory main-layout THREADS=$(CI_THREADS); main=$$?; \
	wait $$grade; grade_status=$$?; echo "== grade flow"; tail -5 $(CI_DIR)/grade_flow.log; \
	test $$main -eq 0 -a $$grade_status -eq 0; }
ci_early = signoff run $(CI_CONFIG) --early $(MAIN_FLOW)/place/archerfish_cpm.def --out $(CI_DIR)/early
ci_layout = signoff run $(CI_CONFIG) --only constrained,sdc,exceptions,macros,grid,placement,routing,slack \
	--out $(CI_DIR)/layout
ci_grade_early = signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/place/archerfish_cpm.def --out $(CI_DIR)/grade_early
ci_grade_layout = signoff run $(GRADE_CONFIG) --only constrained,sdc,exceptions,macros,grid,placement,routing,slack \
	--out $(CI_DIR)/grade_layout
# The rectangular derivative is built through placement and judged by the early run.
ci_rect_early = $(MAKE) --no-print-directory rect-place THREADS=8 && \
	signoff run $(RECT_CONFIG) --early $(RECT_FLOW)/place/archerfish_cpm.def --out $(CI_DIR)/rect_early
# The wide-memory derivative is built through placement and judged by the early run. Its bench, coverage and
# mutants run on its copy of the RTL, with a second draw of mutants over the modules that it changes.
ci_widemem_early = $(MAKE) --no-print-directory widemem-place THREADS=8 && \
	signoff run $(WIDEMEM_CONFIG) --early $(WIDEMEM_FLOW)/place/archerfish_cpm.def --out $(CI_DIR)/widemem_early
ci_widemem_function = $(MAKE) --no-print-directory widemem-function
ci_floorplan = $(MAKE) --no-print-directory check-placed check-routed check-spares GRADE=$(MAIN_NAME) && \
	$(MAKE) --no-print-directory check-placed check-routed check-spares GRADE=$(GRADE_NAME) && \
	$(MAKE) --no-print-directory check-grade-pins && \
	$(MAKE) --no-print-directory check-placed DERIVATIVE=rect && \
	$(MAKE) --no-print-directory check-placed DERIVATIVE=widemem
ci_equivalence = $(MAKE) --no-print-directory equivalence GRADE=$(MAIN_NAME) EQUIVALENCE_RTL="$(RELEASE17_RTL_FILES)"
# The SRAM clock's gate case works on the placed layout of release 1.7 at 1.5 GHz, which the layout step built.
ci_selftest = status=0; \
	$(MAKE) --no-print-directory -k check-selftest check-abstract-cases check-timing-model-cases check-released-cases \
	check-widemem-cases check-widemem-models check-report-words-cases check-eco-layout-cases || status=1; \
	$(MAKE) --no-print-directory check-sram-gate-case GRADE=$(MAIN_NAME) || status=1; \
	test $$status -eq 0

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	$(foreach step,$(CI_STEPS),echo "== $(step)"; \
		if ( $(ci_$(step)) ) > $(CI_DIR)/$(step).log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $(step)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $(step), see $(CI_DIR)/$(step).log"; tail -20 $(CI_DIR)/$(step).log; \
		fi; \
		grep -h '^SIGNOFF ' $(CI_DIR)/$(step).log || true;) \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
