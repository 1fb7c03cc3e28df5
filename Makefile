# hilo_fhm: RTL to layout and sign-off

BUILD := build
STAMPS := $(BUILD)/stamps
LAYOUT := $(BUILD)/layout
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_LAYOUT := $(ECO1)/layout

include tools/tools.mk

design_field_of = $(shell python3 -c 'import json; value = json.load(open("$(1)"))$(2); print(value if isinstance(value, str) else " ".join(value or []))')
design_field = $(call design_field_of,design.json,$(1))
RTL_FILES = $(call design_field,["files"])
BENCH_FILES = $(call design_field,["bench"]["files"])
BENCH_TOP = $(call design_field,["bench"]["top"])

CONSTRAINTS = $(wildcard constraints/*.sdc)
LAYOUT_SHARED = flow/settings.tcl flow/corners.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan pdn place cts route eco finish handoff sim equiv checks check-placed check-cases formal signoff-ci signoff FORCE
.DELETE_ON_ERROR:

all: handoff

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage redoes itself on new
# content and never on a new date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan: flow/floorplan.tcl $(LAYOUT_SHARED) $(CONSTRAINTS) $(BUILD)/synth/hilo_fhm.v FORCE
	$(content_stamp)

$(STAMPS)/pdn: flow/pdn.tcl $(LAYOUT_SHARED) $(LAYOUT)/floorplan.odb FORCE
	$(content_stamp)

$(STAMPS)/place: flow/place.tcl flow/spares.tcl $(LAYOUT_SHARED) $(CONSTRAINTS) $(LAYOUT)/pdn.odb FORCE
	$(content_stamp)

$(STAMPS)/cts: flow/cts.tcl $(LAYOUT_SHARED) $(CONSTRAINTS) $(LAYOUT)/place.odb FORCE
	$(content_stamp)

$(STAMPS)/route: flow/route.tcl $(LAYOUT_SHARED) $(CONSTRAINTS) $(LAYOUT)/cts.odb FORCE
	$(content_stamp)

$(STAMPS)/eco: flow/eco.tcl flow/merge_gds.py $(LAYOUT_SHARED) $(CONSTRAINTS) $(LAYOUT)/route.odb FORCE
	$(content_stamp)

$(STAMPS)/finish: flow/finish.tcl flow/clock_picture.py flow/unit_picture.py flow/merge_gds.py $(LAYOUT_SHARED) $(CONSTRAINTS) $(LAYOUT)/eco.odb FORCE
	$(content_stamp)

FORCE:

# Synthesis
synth: $(BUILD)/synth/hilo_fhm.v

$(BUILD)/synth/hilo_fhm.v: $(STAMPS)/synth
	@mkdir -p $(dir $@)
	$(SYNTH) $(BUILD)/synth constraints/hilo_fhm_func.sdc $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

# Layout stages
# Each stage script reads the previous database from LAYOUT_DIR and saves its own there.
# Synthesis and layout of the base run at the 1.1 release build's eight threads,
# since the metal-only change eco1 starts from that layout byte for byte.
BASE_THREADS := 8
$(BUILD)/synth/hilo_fhm.v $(LAYOUT)/%.odb $(ECO1)/synth/hilo_fhm.v: THREADS = $(BASE_THREADS)

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT) SYNTH_NETLIST=$(BUILD)/synth/hilo_fhm.v FLOW_SDC=constraints/hilo_fhm_flow.sdc THREADS=$(THREADS)

floorplan: $(LAYOUT)/floorplan.odb
pdn: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/place.odb
cts: $(LAYOUT)/cts.odb
route: $(LAYOUT)/route.odb
eco: $(LAYOUT)/eco.odb
finish: $(LAYOUT)/finish.odb

$(LAYOUT)/%.odb: $(STAMPS)/%
	@mkdir -p $(LAYOUT)
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT)/$*.log flow/$*.tcl

# Hand-off views
# GDS, abstract LEF, Liberty at both corners, netlist, SPEF, the SDC of each
# mode with the parts it sources, and the Gray-bus report at both corners.
# The views are checked against the routed block once they are written.
HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_LAYOUT ?= $(LAYOUT)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) VIEW_HOOK=$(HANDOFF_HOOK) LAYOUT_DIR=$(VIEW_LAYOUT) \
	SYNTH_NETLIST=$(BUILD)/synth/hilo_fhm.v FLOW_SDC=constraints/hilo_fhm_flow.sdc THREADS=$(THREADS)
VIEW_CHECKS = layout slow fast
VIEW_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DIR=$(VIEW_LAYOUT) CHECK_DEF=$(VIEW_LAYOUT)/finish.def \
	CHECK_SPEF=$(VIEW_LAYOUT)/finish.spef THREADS=$(THREADS)

.PHONY: handoff-eco1 handoff-views handoff-check $(addprefix handoff-check-,$(VIEW_CHECKS))

handoff: $(LAYOUT)/finish.odb
	$(MAKE) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR) handoff-views

handoff-eco1: $(ECO1_LAYOUT)/finish.odb
	$(MAKE) THREADS=$(THREADS) VIEW_LAYOUT=$(ECO1_LAYOUT) HANDOFF_DIR=$(ECO1)/handoff handoff-views

handoff-views:
	@mkdir -p $(HANDOFF_DIR)/constraints
	VIEW_CORNER=slow $(HANDOFF_ENV) $(PNR) -log $(HANDOFF_DIR)/slow.log flow/handoff.tcl
	VIEW_CORNER=fast $(HANDOFF_ENV) $(PNR) -log $(HANDOFF_DIR)/fast.log flow/handoff.tcl
	cp $(VIEW_LAYOUT)/hilo_fhm.gds $(VIEW_LAYOUT)/finish.v $(VIEW_LAYOUT)/finish.spef $(HANDOFF_DIR)/
	cp $(filter-out %_flow.sdc,$(CONSTRAINTS)) $(HANDOFF_DIR)/constraints/
	CHECK_DEF=$(VIEW_LAYOUT)/finish.def CHECK_SPEF=$(VIEW_LAYOUT)/finish.spef REPORT_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) \
		$(OPENROAD) scripts/gray_bus_report.tcl
	$(MAKE) THREADS=$(THREADS) VIEW_LAYOUT=$(VIEW_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) handoff-check

handoff-check: $(addprefix handoff-check-,$(VIEW_CHECKS))

$(addprefix handoff-check-,$(VIEW_CHECKS)): handoff-check-%:
	@mkdir -p $(HANDOFF_DIR)
	@VIEW_CHECK=$* $(VIEW_CHECK_ENV) $(OPENROAD) scripts/check_views.tcl > $(HANDOFF_DIR)/check_$*.log 2>&1; \
	status=$$?; grep -v '^\[\|^read ' $(HANDOFF_DIR)/check_$*.log; exit $$status

# Simulation
sim:
	$(SIM) --top $(BENCH_TOP) $(BENCH_FILES) $(RTL_FILES)

# Equivalence of the placed netlist with the RTL
equiv: $(LAYOUT)/place.odb
	$(EQUIV) $(LAYOUT)/place.v $(BUILD)/equiv $(BUILD)/synth/stages $(RTL_FILES)

# Proof of the elastic buffer at depths 6 and 12, and its fault cases
formal:
	cd tests/formal && sby -f -j $(THREADS) --prefix $(CURDIR)/$(BUILD)/formal/elastic_buffer elastic_buffer.sby

# Own checks, for what the sign-off command does not measure
REPORTS := $(BUILD)/reports
CHECK_ENV = CHECK_DEF=$(LAYOUT)/finish.def CHECK_SPEF=$(LAYOUT)/finish.spef CHECK_NETLIST=$(LAYOUT)/finish.v REPORT_DIR=$(REPORTS) THREADS=$(THREADS)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

check-placed: $(LAYOUT)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

checks: $(LAYOUT)/finish.odb
	@mkdir -p $(REPORTS)
	$(CHECK_ENV) $(OPENROAD) scripts/clock_report.tcl
	$(CHECK_ENV) $(OPENROAD) scripts/gray_bus_report.tcl
	$(CHECK_ENV) $(OPENROAD) scripts/slvt_share.tcl
	NETLIST=$(LAYOUT)/finish.v CHAINS=$(LAYOUT)/scan_chains.tsv WORK=$(BUILD)/scan THREADS=$(THREADS) tests/scan/run.sh
	NETLIST=$(LAYOUT)/finish.v CHAINS=$(LAYOUT)/scan_chains.tsv WORK=$(BUILD)/reset tests/reset/run.sh

# Each own check must fail on its damaged input
check-cases: $(LAYOUT)/place.odb
	tests/cases/floorplan_bad/run.sh
	tests/cases/spare_flops_bad/run.sh
	tests/cases/scan_chain_cut/run.sh
	tests/cases/reset_unknown_output/run.sh
	tests/cases/slvt_share_bad/run.sh
	tests/cases/clock_skew_bad/run.sh
	tests/cases/gray_bus_bad/run.sh
	tests/cases/eco1_base_damaged/run.sh
	HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) sh -c 'tests/cases/views_pin_moved/run.sh && tests/cases/views_arc_off/run.sh'

# Metal-only change eco1
# A patched copy of the sources under build/, its synthesis, a patch plan from
# the base's routed netlist, and the change made on the base's routed database
# once the base has been shown to be release 1.1.
ECO1_COPIED = design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/scan/* tests/reset/* tests/formal/* scripts/* tools/*)

$(STAMPS)/eco1_src: eco/eco1/rtl.patch eco/eco1/test.patch eco/eco1/design.py $(ECO1_COPIED) FORCE
	$(content_stamp)

ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
$(ECO1_RTL_FILES): $(ECO1)/design.json ;

$(STAMPS)/eco1_synth: $(ECO1)/design.json $(ECO1_RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(content_stamp)

$(STAMPS)/eco1_plan: eco/eco1/plan.py $(LAYOUT)/finish.v $(ECO1)/synth/hilo_fhm.v FORCE
	$(content_stamp)

$(STAMPS)/eco1_layout: eco/eco1/eco.tcl eco/eco1/wires.py eco/eco1/digest.py eco/eco1/base.sha256 $(LAYOUT_SHARED) \
		$(CONSTRAINTS) $(LAYOUT)/finish.odb $(ECO1)/plan.tsv FORCE
	$(content_stamp)

.PHONY: eco1-src eco1 checks-eco1 formal-eco1
eco1-src: $(ECO1)/design.json
eco1: $(ECO1_LAYOUT)/finish.odb

$(ECO1)/design.json: $(STAMPS)/eco1_src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	cd $(ECO1_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/eco1/rtl.patch
	cd $(ECO1_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/eco1/test.patch
	python3 eco/eco1/design.py $(ECO1_SRC) $@

$(ECO1)/synth/hilo_fhm.v: $(STAMPS)/eco1_synth
	@mkdir -p $(dir $@)
	$(SYNTH) $(ECO1)/synth constraints/hilo_fhm_func.sdc $(ECO1_RTL_FILES) \
		> $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }

$(ECO1)/plan.tsv: $(STAMPS)/eco1_plan
	python3 eco/eco1/plan.py $(LAYOUT)/finish.v $(ECO1)/synth/hilo_fhm.v $@.new > $(ECO1)/plan.log
	mv $@.new $@
	tail -1 $(ECO1)/plan.log

# The base must be release 1.1 before anything is changed on it
$(ECO1_LAYOUT)/finish.odb: $(STAMPS)/eco1_layout
	@mkdir -p $(ECO1_LAYOUT)
	python3 eco/eco1/digest.py check eco/eco1/base.sha256 $(LAYOUT)/finish.def $(LAYOUT)/hilo_fhm.gds $(LAYOUT)/finish.v
	LAYOUT_DIR=$(ECO1_LAYOUT) BASE_DB=$(LAYOUT)/finish.odb BASE_SPEF=$(LAYOUT)/finish.spef ECO_PLAN=$(ECO1)/plan.tsv \
		V1_DECK=$(LAYOUT)/v1_rules.drc FLOW_SDC=constraints/hilo_fhm_flow.sdc THREADS=$(THREADS) \
		$(PNR) -log $(ECO1_LAYOUT)/eco1.log eco/eco1/eco.tcl
	cp $(LAYOUT)/scan_chains.tsv $(ECO1_LAYOUT)/
	python3 eco/eco1/wires.py $(LAYOUT)/finish.def $(ECO1_LAYOUT)/finish.def $(ECO1_LAYOUT)/eco1_nets.txt $(ECO1_LAYOUT)/eco1_wires.txt

# Proof of the elastic buffer on the patched copy
formal-eco1: $(ECO1)/design.json
	cd $(ECO1_SRC)/tests/formal && sby -f -j $(THREADS) --prefix $(CURDIR)/$(ECO1)/formal/elastic_buffer elastic_buffer.sby

# Own checks on the changed layout, with the patched copies of the scan and reset benches
ECO1_CHECK_ENV = CHECK_DEF=$(ECO1_LAYOUT)/finish.def CHECK_SPEF=$(ECO1_LAYOUT)/finish.spef CHECK_NETLIST=$(ECO1_LAYOUT)/finish.v \
	REPORT_DIR=$(ECO1)/reports THREADS=$(THREADS)

checks-eco1: $(ECO1_LAYOUT)/finish.odb
	@mkdir -p $(ECO1)/reports
	$(ECO1_CHECK_ENV) $(OPENROAD) scripts/clock_report.tcl
	$(ECO1_CHECK_ENV) $(OPENROAD) scripts/gray_bus_report.tcl
	$(ECO1_CHECK_ENV) $(OPENROAD) scripts/slvt_share.tcl
	NETLIST=$(CURDIR)/$(ECO1_LAYOUT)/finish.v CHAINS=$(CURDIR)/$(LAYOUT)/scan_chains.tsv WORK=$(CURDIR)/$(ECO1)/scan \
		THREADS=$(THREADS) $(ECO1_SRC)/tests/scan/run.sh
	NETLIST=$(CURDIR)/$(ECO1_LAYOUT)/finish.v CHAINS=$(CURDIR)/$(LAYOUT)/scan_chains.tsv WORK=$(CURDIR)/$(ECO1)/reset \
		$(ECO1_SRC)/tests/reset/run.sh

# Sign-off
signoff-ci:
	.ci/run

# SIGNOFF_FLAGS takes --record for a run of record. The base and eco1 are
# signed off side by side, each with SIGNOFF_JOBS workers, and the own checks
# run beside them once both layouts stand.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIGS = hilo_fhm hilo_fhm_eco1

.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff: finish eco1
	$(MAKE) -j 4 THREADS=$(THREADS) $(addprefix signoff-,$(SIGNOFF_CONFIGS)) checks checks-eco1

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1; \
	status=$$?; tail -3 $(BUILD)/signoff_$*.log; exit $$status
