# hilo_fhm: RTL to layout and sign-off

BUILD := build
STAMPS := $(BUILD)/stamps
LAYOUT := $(BUILD)/layout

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
# Synthesis and layout run at a pinned eight threads, so that a build repeats
# byte for byte and a later metal-only change can start from a release layout.
LAYOUT_THREADS := 8
$(BUILD)/synth/hilo_fhm.v $(LAYOUT)/%.odb: THREADS = $(LAYOUT_THREADS)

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

.PHONY: handoff-views handoff-check $(addprefix handoff-check-,$(VIEW_CHECKS))

handoff: $(LAYOUT)/finish.odb
	$(MAKE) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR) handoff-views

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
	$(CHECK_ENV) $(OPENROAD) scripts/hold_cells.tcl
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
	tests/cases/hold_cells_bad/run.sh
	HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) sh -c 'tests/cases/views_pin_moved/run.sh && tests/cases/views_arc_off/run.sh'

# Sign-off
signoff-ci:
	.ci/run

# SIGNOFF_FLAGS takes --record for a run of record; SIGNOFF_JOBS sets its
# workers. The own checks run once sign-off has ended.
SIGNOFF_JOBS ?= $(THREADS)

signoff: finish
	signoff run signoff/hilo_fhm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_hilo_fhm.log 2>&1; \
	status=$$?; tail -3 $(BUILD)/signoff_hilo_fhm.log; exit $$status
	$(MAKE) THREADS=$(THREADS) checks
