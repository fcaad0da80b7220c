# EQUIVALENCE
# eqcheck proves the routed netlist equal to the RTL, with the stages and hints of synthesis as its guide.
# It refuses a path through a symbolic link and inputs in its working folder, so it runs in the real folder
# behind build/eq with its inputs one folder below. The scan outputs are taken off the reference and off
# a copy of the netlist, and scan_en and test_mode are held low, so the netlist is compared in functional
# mode. With two clocks the control rule is off, so glitches and crossings are left to other checks.
EQUIVALENCE_DIR ?= build/eq
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/$(LAYOUT_STAGE)/archerfish_cpm.v
EQUIVALENCE_HINTS ?= $(FLOW_DIR)/synth/hints
EQUIVALENCE_WALL_S ?= 1800
EQUIVALENCE_RSS_GB ?= 6
EQUIVALENCE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_CELLS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
EQUIVALENCE_MASTERS ?= fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
EQUIVALENCE_MACROS = $(foreach macro,$(EQUIVALENCE_MASTERS),$(EQUIVALENCE_LIB_DIR)/$(macro).lib)
EQUIVALENCE_RTL ?= $(RTL_FILES)

.PHONY: equivalence
equivalence: $(FLOW_DIR)/$(LAYOUT_STAGE)/archerfish_cpm.def
	@real=$$(mkdir -p $(EQUIVALENCE_DIR) && cd $(EQUIVALENCE_DIR) && pwd -P) && \
	rm -rf $$real/in $$real/job.yaml $$real/report.json $$real/eqcheck.log $$real/run.log && mkdir -p $$real/in && \
	gatesyn ref --top archerfish_cpm $(addprefix --lib ,$(EQUIVALENCE_CELLS) $(EQUIVALENCE_MACROS)) \
		--remove-port scan_out --findings $$real/in/findings.txt -o $$real/in/reference.v $(EQUIVALENCE_RTL) \
		> $$real/reference.log 2>&1 || { tail -20 $$real/reference.log; exit 1; }; \
	python3 flow/strip_netlist.py $(EQUIVALENCE_NETLIST) $$real/in/netlist.v --remove-port scan_out || exit 1; \
	cp -r $(EQUIVALENCE_HINTS) $$real/in/hints || exit 1; \
	{ cat tools/equivalence.yaml; \
	  echo "liberty_files:"; for file in $(EQUIVALENCE_CELLS) $(EQUIVALENCE_MACROS); do echo "  - '$$file'"; done; \
	  echo "threads: $(THREADS)"; echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; echo "budget_rss_gb: $(EQUIVALENCE_RSS_GB)"; \
	} > $$real/job.yaml && \
	cd $$real || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, see $$real/run.log"; \
	exit $$status
