# hilo_fhm: RTL to layout and sign-off

BUILD := build

# Products: release 2.0 (hilo_fhm) and derivative C (hilo_fhm_c), one netlist
# in two layouts. Synthesis is shared; each product has its own stamps, layout,
# reports and hand-off views under build/PRODUCT, read from its product file.
# Targets ending in -c build derivative C, as in make signoff-c.
PRODUCT ?= hilo_fhm
PRODUCT_FILE := flow/products/$(PRODUCT).tcl
PRODUCT_DIR := $(BUILD)/$(PRODUCT)
STAMPS := $(PRODUCT_DIR)/stamps
LAYOUT := $(PRODUCT_DIR)/layout
PIN_TABLE := flow/$(shell sed -n 's/^set pin_table \([^ ]*\)$$/\1/p' $(PRODUCT_FILE))

include tools/tools.mk

design_field_of = $(shell python3 -c 'import json; value = json.load(open("$(1)"))$(2); print(value if isinstance(value, str) else " ".join(value or []))')
design_field = $(call design_field_of,design.json,$(1))
RTL_FILES = $(call design_field,["files"])
BENCH_FILES = $(call design_field,["bench"]["files"])
BENCH_TOP = $(call design_field,["bench"]["top"])

CONSTRAINTS = $(wildcard constraints/*.sdc)
LAYOUT_SHARED = flow/settings.tcl flow/corners.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(PRODUCT_FILE)

.PHONY: all synth floorplan pdn place cts route eco finish handoff sim equiv checks check-placed check-cases formal \
	signoff-ci signoff digests placed-digests drc-draw drc-map FORCE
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

$(BUILD)/stamps/synth: design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan: flow/floorplan.tcl $(PIN_TABLE) $(LAYOUT_SHARED) $(CONSTRAINTS) $(BUILD)/synth/hilo_fhm.v FORCE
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

$(BUILD)/synth/hilo_fhm.v: $(BUILD)/stamps/synth
	@mkdir -p $(dir $@)
	$(SYNTH) $(BUILD)/synth constraints/hilo_fhm_func.sdc $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

# Layout stages
# Each stage script reads the previous database from LAYOUT_DIR and saves its own there.
# Synthesis and layout run at a pinned eight threads, so that a build repeats
# byte for byte and a later metal-only change can start from a release layout.
LAYOUT_THREADS := 8
$(BUILD)/synth/hilo_fhm.v $(LAYOUT)/%.odb: THREADS = $(LAYOUT_THREADS)

LAYOUT_ENV = PRODUCT=$(PRODUCT) LAYOUT_DIR=$(LAYOUT) SYNTH_NETLIST=$(BUILD)/synth/hilo_fhm.v FLOW_SDC=constraints/hilo_fhm_flow.sdc THREADS=$(THREADS)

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
HANDOFF_DIR ?= $(PRODUCT_DIR)/handoff
VIEW_LAYOUT ?= $(LAYOUT)
HANDOFF_ENV = PRODUCT=$(PRODUCT) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_HOOK=$(HANDOFF_HOOK) LAYOUT_DIR=$(VIEW_LAYOUT) \
	SYNTH_NETLIST=$(BUILD)/synth/hilo_fhm.v FLOW_SDC=constraints/hilo_fhm_flow.sdc THREADS=$(THREADS)
VIEW_CHECKS = layout slow fast
VIEW_CHECK_ENV = PRODUCT=$(PRODUCT) HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DIR=$(VIEW_LAYOUT) CHECK_DEF=$(VIEW_LAYOUT)/finish.def \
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
	PRODUCT=$(PRODUCT) CHECK_DEF=$(VIEW_LAYOUT)/finish.def CHECK_SPEF=$(VIEW_LAYOUT)/finish.spef REPORT_DIR=$(HANDOFF_DIR) \
		THREADS=$(THREADS) $(OPENROAD) scripts/gray_bus_report.tcl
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
	$(EQUIV) $(LAYOUT)/place.v $(PRODUCT_DIR)/equiv $(BUILD)/synth/stages $(RTL_FILES)

# Proof of the elastic buffer at depths 6 and 12, and its fault cases
formal:
	cd tests/formal && sby -f -j $(THREADS) --prefix $(CURDIR)/$(BUILD)/formal/elastic_buffer elastic_buffer.sby

# Own checks, for what the sign-off command does not measure
REPORTS := $(PRODUCT_DIR)/reports
CHECK_ENV = PRODUCT=$(PRODUCT) CHECK_DEF=$(LAYOUT)/finish.def CHECK_SPEF=$(LAYOUT)/finish.spef CHECK_NETLIST=$(LAYOUT)/finish.v REPORT_DIR=$(REPORTS) THREADS=$(THREADS)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

check-placed: $(LAYOUT)/place.odb
	PRODUCT=$(PRODUCT) LAYOUT_DIR=$(LAYOUT) $(OPENROAD) scripts/check_floorplan.tcl

checks: $(LAYOUT)/finish.odb
	@mkdir -p $(REPORTS)
	$(CHECK_ENV) $(OPENROAD) scripts/clock_report.tcl
	$(CHECK_ENV) $(OPENROAD) scripts/gray_bus_report.tcl
	$(CHECK_ENV) $(OPENROAD) scripts/slvt_share.tcl
	$(CHECK_ENV) $(OPENROAD) scripts/hold_cells.tcl
	NETLIST=$(LAYOUT)/finish.v CHAINS=$(LAYOUT)/scan_chains.tsv WORK=$(PRODUCT_DIR)/scan THREADS=$(THREADS) tests/scan/run.sh
	NETLIST=$(LAYOUT)/finish.v CHAINS=$(LAYOUT)/scan_chains.tsv WORK=$(PRODUCT_DIR)/reset tests/reset/run.sh

# Each own check must fail on its damaged input. The floorplan check fails on
# both products' damaged placements, each against its own thresholds, the
# digest check through make on a damaged copy of each product's placed DEF,
# and the DRC window accounting on draws that must not count.
C_LAYOUT := $(BUILD)/hilo_fhm_c/layout
check-cases: $(LAYOUT)/place.odb
	$(MAKE) PRODUCT=hilo_fhm_c THREADS=$(THREADS) place
	tests/cases/floorplan_bad/run.sh
	PRODUCT=hilo_fhm_c LAYOUT_DIR=$(C_LAYOUT) tests/cases/floorplan_bad/run.sh
	tests/cases/spare_flops_bad/run.sh
	tests/cases/scan_chain_cut/run.sh
	tests/cases/reset_unknown_output/run.sh
	tests/cases/slvt_share_bad/run.sh
	tests/cases/clock_skew_bad/run.sh
	tests/cases/gray_bus_bad/run.sh
	tests/cases/hold_cells_bad/run.sh
	PRODUCT=hilo_fhm THREADS=$(THREADS) tests/cases/digest_bad/run.sh
	PRODUCT=hilo_fhm_c THREADS=$(THREADS) tests/cases/digest_bad/run.sh
	tests/cases/drc_draw_bad/run.sh
	HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) sh -c 'tests/cases/views_pin_moved/run.sh && tests/cases/views_arc_off/run.sh'

# Releases held to their digests
# Each product's layout is rebuilt byte for byte from the shared scripts and
# checked against its own digest file, flow/products/PRODUCT.digests: the
# finish DEF, GDS (the writer's dates set to zero) and netlist as the release
# record gives them, and the placed DEF and netlist. 2.0's placed digests come
# from a rebuild that reproduced its three finish digests; C1.0's release
# record gives all five. Either check stops on a mismatch. DIGEST_LAYOUT
# points the check at another folder of the product's files (its damaged case).
DIGEST_FILE = flow/products/$(PRODUCT).digests
DIGEST_LAYOUT ?= $(LAYOUT)
digests: $(LAYOUT)/finish.odb
	scripts/digest.py check $(DIGEST_FILE) finish $(DIGEST_LAYOUT)

placed-digests: $(LAYOUT)/place.odb
	scripts/digest.py check $(DIGEST_FILE) place $(DIGEST_LAYOUT)

# DRC windows
# The deck judges a share of the die's 10 um windows in a draw; make drc-draw
# SEED=N runs one more draw on the release layout (its digests checked
# first) into a folder that no sign-off run empties, and adds it to the
# committed table of draws if it counts (scripts/drc_windows.py). make
# drc-map prints the map of judged windows from the table alone.
DRAW_DIR ?= $(BUILD)/draws/$(PRODUCT)
DRAW_JOBS ?= 2
drc-draw: digests
	@test -n "$(SEED)" || { echo "drc-draw: give SEED=N"; exit 1; }
	@mkdir -p $(DRAW_DIR)
	-signoff run signoff/$(PRODUCT).toml --only drc --seed $(SEED) -j $(DRAW_JOBS) --out $(DRAW_DIR)/seed$(SEED) \
		> $(DRAW_DIR)/seed$(SEED).log 2>&1
	tail -5 $(DRAW_DIR)/seed$(SEED).log
	scripts/drc_windows.py $(PRODUCT) add $(DRAW_DIR)/seed$(SEED) $(SEED) seed$(SEED)

drc-map:
	scripts/drc_windows.py $(PRODUCT) map

# Sign-off
signoff-ci:
	.ci/run

# SIGNOFF_FLAGS takes --record for a run of record; SIGNOFF_JOBS sets its
# workers. The own checks run once sign-off has ended. Each product's
# sign-off starts only once its layout has matched its release digests.
SIGNOFF_JOBS ?= $(THREADS)
signoff: digests
	signoff run signoff/$(PRODUCT).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(PRODUCT_DIR)/signoff.log 2>&1; \
	status=$$?; tail -3 $(PRODUCT_DIR)/signoff.log; exit $$status
	$(MAKE) THREADS=$(THREADS) checks

# Derivative C: any target with -c, for example signoff-c, checks-c, handoff-c
%-c: FORCE
	$(MAKE) PRODUCT=hilo_fhm_c $*
