# WIDE-MEMORY DERIVATIVE: CHECKS
WIDEMEM_CONFIG ?= signoff/archerfish_cpm_widemem.toml
WIDEMEM_CHECKS_DIR ?= $(CHECKS_DIR)/widemem

# BENCH RUNS AS A CHECK
# $(call bench_check,NAME,FOLDER,TOP) runs the simulator on FOLDER/files.f once for each line of plusargs in
# FOLDER/runs.txt and prints one verdict. A run passes when it exits with 0 and its last line is BENCH PASS.
# A BENCH FAIL line, an error after BENCH PASS or the register file model's own error fails it. A run that
# gives neither verdict, such as one that does not compile, could not start, and then the check cannot run.
define bench_check
runs=0; failed=0; first=; cannot=; \
while read -r plusargs; do \
	runs=$$((runs + 1)); log=$(2)/run$$runs.log; \
	$(subst {top},$(3),$(subst {files},$(2)/files.f,$(CHECK_SIMULATOR))) $$plusargs > $$log 2>&1; code=$$?; \
	reason=$$(grep -m1 -o '^BENCH FAIL.*\|fakeregfile_128x64: read and write of entry.*' $$log); \
	if [ -z "$$reason" ] && [ $$code -ne 0 ] && grep -q '^BENCH PASS' $$log; then \
		reason="exit code $$code after BENCH PASS, see $$log"; \
	fi; \
	if [ -n "$$reason" ]; then \
		failed=$$((failed + 1)); first=$${first:-"$${plusargs:-the run}: $$reason"}; \
	elif [ $$code -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
		cannot=$${cannot:-"$${plusargs:-the run} gave no verdict (exit code $$code), see $$log"}; \
	fi; \
done < $(2)/runs.txt; \
if [ -n "$$cannot" ]; then echo "CHECK $(1) FAIL: cannot run: $$cannot"; exit 2; fi; \
if [ $$runs -eq 0 ]; then echo "CHECK $(1) FAIL: cannot run: $(2)/runs.txt lists no run"; exit 2; fi; \
echo "NOTE $$((runs - failed)) of $$runs runs pass"; \
if [ $$failed -gt 0 ]; then echo "CHECK $(1) FAIL: $$first"; exit 1; fi; \
echo "CHECK $(1) PASS"
endef

# MODEL CASES
# The derivative's bench runs every run of its description with the good models, and then with each bad copy
# in place of its model: a 256x256 bank that loses its tenth write, a register file whose mask bit 3 works
# the wrong way round, and one that reads from the write port's address. The register file model alone
# meets a read and a write of one entry on one edge, which must fail its run. The bench sets no timescale and
# the check simulator defaults to 1 ps, so timescale.v comes first.
WIDEMEM_MODEL_CASES := tests/cases/models
GOOD_MODELS := $(sort $(wildcard tb/models/*.v))
MODEL_CASE ?= good
MODEL_FILES ?= $(GOOD_MODELS)
MODEL_FOLDER = $(WIDEMEM_CHECKS_DIR)/models/$(MODEL_CASE)
without_model = $(filter-out tb/models/$(1).v,$(GOOD_MODELS))

.PHONY: widemem-model-bench regfile-model-bench check-widemem-models
widemem-model-bench:
	@rm -rf $(MODEL_FOLDER) && mkdir -p $(MODEL_FOLDER)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
		files = [sys.argv[3]] + design["files"] + sys.argv[4:] + design["bench"]["files"]; \
		open(folder + "/files.f", "w").write("\n".join(files) + "\n"); \
		open(folder + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")' \
		$(WIDEMEM_SOURCE)/design.json $(MODEL_FOLDER) $(WIDEMEM_MODEL_CASES)/timescale.v $(MODEL_FILES)
	@$(call bench_check,widemem_bench,$(MODEL_FOLDER),archerfish_cpm_tb)

regfile-model-bench:
	@rm -rf $(MODEL_FOLDER) && mkdir -p $(MODEL_FOLDER)
	@printf '%s\n' $(WIDEMEM_MODEL_CASES)/timescale.v $(MODEL_FILES) $(WIDEMEM_MODEL_CASES)/regfile_collision_tb.sv > $(MODEL_FOLDER)/files.f
	@printf '%s\n' "$(MODEL_RUN)" > $(MODEL_FOLDER)/runs.txt
	@$(call bench_check,regfile_bench,$(MODEL_FOLDER),regfile_collision_tb)

MODEL_BENCH = $(MAKE) --no-print-directory widemem-model-bench
check-widemem-models: widemem-source
	@status=0; \
	run() { "$$@" || status=1; }; \
	run $(EXPECT) --name widemem_models_good -- $(MODEL_BENCH) MODEL_CASE=good; \
	run $(EXPECT) --name widemem_models_lost_write --fails "CHECK widemem_bench FAIL: +test=full_load: BENCH FAIL: report word" \
		-- $(MODEL_BENCH) MODEL_CASE=lost_write \
		MODEL_FILES="$(call without_model,fakeram7_256x256) $(WIDEMEM_MODEL_CASES)/fakeram7_256x256_lost_write.v"; \
	run $(EXPECT) --name widemem_models_wrong_mask --fails "CHECK widemem_bench FAIL: +test=full_load: BENCH FAIL: rpt_data unknown" \
		-- $(MODEL_BENCH) MODEL_CASE=wrong_mask \
		MODEL_FILES="$(call without_model,fakeregfile_128x64) $(WIDEMEM_MODEL_CASES)/fakeregfile_128x64_wrong_mask.v"; \
	run $(EXPECT) --name widemem_models_write_address_read --fails "CHECK widemem_bench FAIL: +test=full_load: BENCH FAIL: report word" \
		-- $(MODEL_BENCH) MODEL_CASE=write_address_read \
		MODEL_FILES="$(call without_model,fakeregfile_128x64) $(WIDEMEM_MODEL_CASES)/fakeregfile_128x64_write_address_read.v"; \
	run $(EXPECT) --name regfile_model_apart -- $(MAKE) --no-print-directory regfile-model-bench MODEL_CASE=regfile_apart \
		MODEL_FILES=tb/models/fakeregfile_128x64.v MODEL_RUN=; \
	run $(EXPECT) --name regfile_model_collision \
		--fails "CHECK regfile_bench FAIL: +collide: fakeregfile_128x64: read and write of entry 6 on one edge" \
		-- $(MAKE) --no-print-directory regfile-model-bench MODEL_CASE=regfile_collision \
		MODEL_FILES=tb/models/fakeregfile_128x64.v MODEL_RUN=+collide; \
	test $$status -eq 0

# REPORT WORDS
# The bench prints every report word it takes, and the derivative's must equal release 1.7's in every run,
# on the RTL and on the routed netlist. REPORT_WORDS_REFERENCE is a sign-off output folder of release 1.7's
# configuration and REPORT_WORDS_DERIVATIVE one of the derivative's.
REPORT_WORDS_REFERENCE ?= $(WIDEMEM_REFERENCE_WORDS)
REPORT_WORDS_DERIVATIVE ?= build/signoff/archerfish_cpm_widemem
REPORT_CASES := tests/cases/report_words
REPORT_WORDS := python3 checks/report_words.py

.PHONY: check-report-words check-report-words-cases
check-report-words: widemem-reference-words
	$(REPORT_WORDS) $(REPORT_WORDS_REFERENCE) $(REPORT_WORDS_DERIVATIVE)

check-report-words-cases:
	@status=0; \
	run() { "$$@" || status=1; }; \
	run $(EXPECT) --name report_words_same --prints "FIGURE report_words_compared 13" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/derivative; \
	run $(EXPECT) --name report_words_changed \
		--fails "CHECK report_words FAIL: bench run test=edges word 2 is 1002000e20000a41 in archerfish_cpm_widemem" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/changed_word; \
	run $(EXPECT) --name report_words_missing_run \
		--fails "CHECK report_words FAIL: bench run test=edges of archerfish_cpm_eco1 is missing from archerfish_cpm_widemem" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/missing_run; \
	run $(EXPECT) --name report_words_missing_log --fails "CHECK report_words FAIL: the log $(REPORT_CASES)/missing_log/bench" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/missing_log; \
	run $(EXPECT) --name report_words_no_words \
		--fails "CHECK report_words FAIL: bench run test=one_antenna has no report words in archerfish_cpm_widemem" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/no_words; \
	run $(EXPECT) --name report_words_fewer --fails "CHECK report_words FAIL: bench run test=edges has 3 report words" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/fewer_words; \
	run $(EXPECT) --name report_words_gate_level \
		--fails "CHECK report_words FAIL: gate-level run test=one_antenna from ones word 1 is 07c200003ffffe06" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/gate_word; \
	run $(EXPECT) --name report_words_bench_reference --prints "FIGURE report_words_compared 13" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release_bench_only $(REPORT_CASES)/derivative; \
	run $(EXPECT) --name report_words_gate_against_bench \
		--fails "CHECK report_words FAIL: gate-level run test=one_antenna from ones word 1 is 07c200003ffffe06" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release_bench_only $(REPORT_CASES)/gate_word; \
	run $(EXPECT) --name report_words_no_folder --fails "CHECK report_words FAIL: cannot run" \
		-- $(REPORT_WORDS) $(REPORT_CASES)/release $(REPORT_CASES)/absent; \
	test $$status -eq 0

# MUTANTS OF THE CHANGED UNITS
# Sign-off draws its mutants over every module, and most of the derivative's modules keep release 1.7's text.
# A second configuration, written here and used by CI alone, includes the derivative's and keeps every module
# whose file equals release 1.7's copy, so that its draw falls in the modules the derivative changes. The
# derivative's own draw over all modules still runs beside it. Sign-off finds no instance of a memory
# wrapper to keep, so the wrappers stay out of the list, and mutants at the pins of the unchanged
# calibration and profile memories can still be drawn.
WIDEMEM_CHANGED_CONFIG = $(CI_DIR)/widemem_changed.toml
KEEP_REASON = its text equals release 1.7's, and the derivative's own draw covers it
$(WIDEMEM_CHANGED_CONFIG): $(RELEASE17_DIR)/source.sha $(WIDEMEM_DIR)/source.sha widemem/checks.mk
	@mkdir -p $(@D)
	@files=$$(python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
		print(" ".join(path for path in design["files"] \
			if not any(re.search(rf"\b{macro}\b", open(path).read()) for macro in design["macros"])))' \
		$(WIDEMEM_SOURCE)/design.json) && test -n "$$files" || { echo "widemem: no modules in $(WIDEMEM_SOURCE)"; exit 1; }; \
	{ echo 'include = ["$(WIDEMEM_CONFIG)"]'; \
	for file in $$files; do \
		module=$$(basename $$file .sv); \
		if [ -f $(RELEASE17_SOURCE)/rtl/$$module.sv ] && cmp -s $$file $(RELEASE17_SOURCE)/rtl/$$module.sv; then \
			printf '\n[[mutants.keep]]\nmodule = "%s"\nreason = "%s"\n' $$module "$(KEEP_REASON)"; \
		else \
			echo "widemem: mutants drawn in $$module" >&2; \
		fi; \
	done; } > $@.new && mv $@.new $@

# CI: FUNCTION OF THE DERIVATIVE
# The bench, coverage and the derivative's own draw of mutants, then the draw over its changed modules, and
# then its report words against those of release 1.7's reference copy.
.PHONY: widemem-function
widemem-function: widemem-source release17-source $(WIDEMEM_CHANGED_CONFIG)
	@failed=0; \
	signoff run $(WIDEMEM_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(CI_DIR)/widemem_function || failed=1; \
	signoff run $(WIDEMEM_CHANGED_CONFIG) --only mutants -j $(THREADS) --out $(CI_DIR)/widemem_changed || failed=1; \
	$(MAKE) --no-print-directory widemem-reference-words > $(CI_DIR)/widemem_reference.log 2>&1 || \
		{ failed=1; tail -5 $(CI_DIR)/widemem_reference.log; }; \
	$(REPORT_WORDS) $(WIDEMEM_REFERENCE_WORDS) $(CI_DIR)/widemem_function || failed=1; \
	test $$failed -eq 0
