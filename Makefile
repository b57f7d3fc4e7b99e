# Nantong-ACQ build

DESIGN := nantong_acq
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth.v
SDC ?= constraints/flow.sdc

# Tools
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

# Settings
# DIE_WIDTH is in um, a whole number of M7 track triples, or "auto" to size the die for 52% utilization.
# The utilization bound of the floorplan check binds from RTL freeze on.
NUM_THREADS ?= 12
DIE_WIDTH ?= 277.056
IR_ESTIMATE ?= 1
GPL_TIMING_DRIVEN ?= 1
UTILIZATION_BINDS ?= 0
CHECK_DB ?= $(firstword $(wildcard $(BUILD_DIR)/place.odb) $(BUILD_DIR)/global_place.odb)

export FLOW_HOME BUILD_DIR NETLIST SDC NUM_THREADS DIE_WIDTH IR_ESTIMATE GPL_TIMING_DRIVEN OPENROAD
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RTL := $(wildcard design.json rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
RUN := $(OPENROAD) -exit -no_splash

# Refresh a stamp only when the hash of its inputs changes
# Dates say nothing in a checkout that is laid anew, so each stage depends on such a stamp.
# $(1): stamp, $(2): input files, $(3): settings that the stage reads
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Run a stage with its log and its run time
# The console gets the scripts' own progress lines and the errors, the log gets everything.
# $(1): stage, $(2): command
define stage
	@echo "== $(1), log in $(BUILD_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(BUILD_DIR)/$(1).log | awk '/^[a-z_]+: |^\[ERROR|^\[WARNING FLW|^Error/ { print; fflush() }'; \
	status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(BUILD_DIR)/$(1).time; \
	exit $$status
endef

.PHONY: all synth floorplan pdn scan global_place place ci-flow check test power-sources FORCE
all: place
FORCE:

# Synthesis
synth: $(NETLIST)

$(BUILD_DIR)/synth.hash: FORCE
	$(call stamp,$@,flow/synth.tcl $(RTL),)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(call stage,synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan
floorplan: $(BUILD_DIR)/floorplan.odb

$(BUILD_DIR)/floorplan.hash: $(NETLIST) FORCE
	$(call stamp,$@,flow/floorplan.tcl $(NETLIST) $(CONSTRAINTS),DIE_WIDTH=$(DIE_WIDTH) SDC=$(SDC))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call stage,floorplan,$(RUN) flow/floorplan.tcl)

# Power grid, bump feeds and the drop estimate
# IR_ESTIMATE=0 leaves the drop estimate out. It is not in the stamp, so changing it alone reruns nothing.
pdn: $(BUILD_DIR)/pdn.odb

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$@,flow/pdn.tcl flow/power_sources.py $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.sdc,)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(call stage,pdn,$(RUN) flow/pdn.tcl)

# Scan flops
scan: $(BUILD_DIR)/scan.odb

$(BUILD_DIR)/scan.hash: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$@,flow/place_scan.tcl $(wildcard flow/scan_swap.tcl) $(BUILD_DIR)/pdn.odb,)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.hash
	$(call stage,scan,$(RUN) flow/place_scan.tcl)

# Global placement and scan chains
global_place: $(BUILD_DIR)/global_place.odb

$(BUILD_DIR)/global_place.hash: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$@,flow/place_global.tcl flow/wire_rc.tcl $(wildcard flow/scan_stitch.tcl) $(BUILD_DIR)/scan.odb $(CONSTRAINTS),SDC=$(SDC) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.hash
	$(call stage,global_place,$(RUN) flow/place_global.tcl)

# Repair, detailed placement, reports and pictures
place: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/global_place.odb FORCE
	$(call stamp,$@,flow/place.tcl flow/wire_rc.tcl flow/place_images.tcl $(BUILD_DIR)/global_place.odb $(CONSTRAINTS),SDC=$(SDC))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	$(call stage,place,$(RUN) flow/place.tcl)
	$(call stage,place_images,$(OPENROAD) -gui -no_splash flow/place_images.tcl)

# Flow for CI, through global placement
# The stages stop on a constraint that matches nothing, an illegal macro, an unconnected supply and an
# unconstrained endpoint. CI leaves out the drop estimate, which takes minutes.
ci-flow:
	$(MAKE) global_place IR_ESTIMATE=0

# Copy the bump feeds for signoff
power-sources: $(BUILD_DIR)/pdn.odb
	cp $(BUILD_DIR)/power_sources.toml signoff/power_sources.toml

# Floorplan and scan checks on the placed database
# Every check runs, and the target fails if any of them failed.
check:
	@failed=0; \
	step() { echo "== check: $$1"; shift; "$$@" || { failed=$$((failed + 1)); echo "== check: FAILED"; }; }; \
	step "floorplan of $(CHECK_DB)" $(OPENROAD) -python -exit flow/check_floorplan.py $(CHECK_DB) \
	    $(if $(filter 1,$(UTILIZATION_BINDS)),--utilization-binds); \
	step "bump feeds in signoff/ match the grid" cmp $(BUILD_DIR)/power_sources.toml signoff/power_sources.toml; \
	step "scan chains of $(CHECK_DB)" $(OPENROAD) -python -exit flow/check_scan.py $(CHECK_DB); \
	step "floorplan check on bad databases" bash tests/test_check_floorplan.sh $(CHECK_DB); \
	step "scan check on bad databases" bash tests/test_check_scan.sh $(CHECK_DB); \
	[ $$failed -eq 0 ]

# CI test command
test:
	@passed=0; failed=0; \
	step() { echo "== test: $$1"; shift; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== test: FAILED"; fi; }; \
	step "signoff lock, design, bench, coverage, mutants" $(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants; \
	step "flow through global placement" $(MAKE) ci-flow; \
	step "signoff early" $(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/global_place.odb; \
	step "floorplan and scan checks" $(MAKE) check CHECK_DB=$(BUILD_DIR)/global_place.odb; \
	step "power-up bench runs from non-zero starts" $(MAKE) power-up-sim; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Clock tree, routing and hand-off stages
-include flow/backend.mk
