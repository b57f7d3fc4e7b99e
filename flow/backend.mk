# Nantong-ACQ back end

KLAYOUT ?= klayout
STA ?= sta
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Kit files for the GDS
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS = $(foreach flavour,L SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_IMAGE ?= runs/nantong_acq_layout.png
UNIT_IMAGE ?= runs/nantong_acq_units.png
DRAW_UNITS = $(KLAYOUT) -zz -rd def_file=$(BUILD_DIR)/final.def -rd lef_files="$(STREAM_LEFS)" \
    -rd image_file=$(UNIT_IMAGE) -rd width=640 -r flow/unit_image.py

.PHONY: cts clock-routes route eco eco-fix finish unit-image views abstract-check views-check signoff own-checks final-clock-report clock-report rc-compare integration-tables

# Clock tree and its report
# The report has a stamp of its own, so that a change to the report does not build the tree again.
cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/clock_report.txt

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$@,flow/cts.tcl flow/clock_fixes.tcl flow/wire_rc.tcl $(BUILD_DIR)/place.odb $(CONSTRAINTS),SDC=$(SDC))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.hash
	$(call stage,cts,$(RUN) flow/cts.tcl)

$(BUILD_DIR)/clock_report.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$@,flow/clock_report.tcl $(BUILD_DIR)/cts.odb $(CONSTRAINTS),SDC=$(SDC))

$(BUILD_DIR)/clock_report.txt: $(BUILD_DIR)/clock_report.hash
	$(call stage,clock_report,$(RUN) flow/clock_report.tcl)

clock-report: $(BUILD_DIR)/cts.odb
	$(call stage,clock_report,$(RUN) flow/clock_report.tcl)

# Clock nets fixed on the global routes (leaf splits and trunk repeaters, see flow/clock_routes.tcl)
clock-routes: $(BUILD_DIR)/clock_routes.odb

$(BUILD_DIR)/clock_routes.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$@,flow/clock_routes.tcl flow/clock_fixes.tcl $(BUILD_DIR)/cts.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/clock_routes.odb: $(BUILD_DIR)/clock_routes.hash
	$(call stage,clock_routes,$(RUN) flow/clock_routes.tcl)

# Routing
# The detailed router's result depends on its thread count, so the count is part of the stamp.
route: $(BUILD_DIR)/route.odb

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/clock_routes.odb FORCE
	$(call stamp,$@,flow/route.tcl $(BUILD_DIR)/clock_routes.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.hash
	$(call stage,route,$(RUN) flow/route.tcl)

# Wire estimate against extraction on the routed database, before the ECO
# Reads route.odb and route.spef and writes rc_compare.txt beside them; not part of make signoff.
rc-compare: $(BUILD_DIR)/route.odb
	$(call stage,rc_compare,$(RUN) flow/rc_compare.tcl)

# Timing ECO on the routed database
eco: $(BUILD_DIR)/eco.odb

# ECO=0 measures the routed database and passes it on unchanged. It is the default: the ECO's own
# detailed route stopped with DRT-1231 in runs 018 and 019, and the clock and hold fixes now come before
# the one detailed route (flow/clock_routes.tcl, flow/route.tcl). ECO=1 runs the two-phase ECO.
ECO ?= 0
export ECO

# ECO_STRUCTURE=0 leaves out the structural phase, so that the ECO repairs slew and hold alone.
ECO_STRUCTURE ?= 1
export ECO_STRUCTURE

# The ECO's two phases have stamps of their own, so that a change to the repair phase starts from the
# structural phase's database.
$(BUILD_DIR)/eco_struct.hash: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$@,flow/eco.tcl flow/eco_structure.tcl $(BUILD_DIR)/route.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS) ECO=$(ECO) ECO_STRUCTURE=$(ECO_STRUCTURE))

$(BUILD_DIR)/eco_struct.odb: $(BUILD_DIR)/eco_struct.hash
	$(call stage,eco_structure,ECO_PHASE=structure $(RUN) flow/eco.tcl)

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/eco_struct.odb FORCE
	$(call stamp,$@,flow/eco.tcl flow/eco_hold.tcl flow/eco_apply.tcl flow/spef_filter.py $(BUILD_DIR)/eco_struct.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS) ECO=$(ECO) ECO_STRUCTURE=$(ECO_STRUCTURE))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	$(call stage,eco,ECO_PHASE=repair $(RUN) flow/eco.tcl)
	$(call stage,eco_apply,$(RUN) flow/eco_apply.tcl)

# Targeted ECO on the routed database: clock leaves back on the clock stage's guides, SLVT buffers on
# the clock paths of late port registers, and hold buffers beside the endpoints that miss
# (flow/eco_fix.tcl). ECO_FIX=0 passes eco.odb on unchanged.
eco-fix: $(BUILD_DIR)/eco_fix_swap.odb

ECO_FIX ?= 1
export ECO_FIX

$(BUILD_DIR)/eco_fix.hash: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$@,flow/eco_fix.tcl flow/spef_filter.py $(BUILD_DIR)/eco.odb $(BUILD_DIR)/clock_routes.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS) ECO=$(ECO) ECO_FIX=$(ECO_FIX))

$(BUILD_DIR)/eco_fix.odb: $(BUILD_DIR)/eco_fix.hash
	$(call stage,eco_fix,$(RUN) flow/eco_fix.tcl)

# Second hold round of the targeted ECO, on its routed database and extraction (flow/eco_fix_hold.tcl)
$(BUILD_DIR)/eco_fix_hold.hash: $(BUILD_DIR)/eco_fix.odb FORCE
	$(call stamp,$@,flow/eco_fix_hold.tcl flow/spef_filter.py $(BUILD_DIR)/eco_fix.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS) ECO_FIX=$(ECO_FIX))

$(BUILD_DIR)/eco_fix_hold.odb: $(BUILD_DIR)/eco_fix_hold.hash
	$(call stage,eco_fix_hold,$(RUN) flow/eco_fix_hold.tcl)

# Last round of the targeted ECO: threshold swaps for hold, no route (flow/eco_fix_swap.tcl)
$(BUILD_DIR)/eco_fix_swap.hash: $(BUILD_DIR)/eco_fix_hold.odb FORCE
	$(call stamp,$@,flow/eco_fix_swap.tcl $(BUILD_DIR)/eco_fix_hold.odb $(CONSTRAINTS),SDC=$(SDC) NUM_THREADS=$(NUM_THREADS) ECO_FIX=$(ECO_FIX))

$(BUILD_DIR)/eco_fix_swap.odb: $(BUILD_DIR)/eco_fix_swap.hash
	$(call stage,eco_fix_swap,$(RUN) flow/eco_fix_swap.tcl)

# Fill, final database, GDS and pictures
finish: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/eco_fix_swap.odb FORCE
	$(call stamp,$@,flow/finish.tcl flow/stream_gds.py flow/layout_image.py flow/unit_image.py $(BUILD_DIR)/eco_fix_swap.odb,)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/finish.hash
	$(call stage,finish,$(RUN) flow/finish.tcl)
	$(call stage,stream_gds,$(KLAYOUT) -zz -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	    -rd cell_gds="$(STREAM_GDS)" -rd top=$(DESIGN) -rd black_boxes="fakeram_256x128 fakeram_256x64" \
	    -r flow/stream_gds.py)
	$(call stage,layout_image,$(KLAYOUT) -zz -rd gds_file=$@ -rd layer_file=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd image_file=$(LAYOUT_IMAGE) -rd width=800 -r flow/layout_image.py)
	$(call stage,unit_image,$(DRAW_UNITS))

# Draw the units, macros and reserved M7 bands of the final DEF again
# The target has no prerequisites, so it never starts the flow.
unit-image:
	$(call stage,unit_image,$(DRAW_UNITS))

# Hand-off views
# One session writes the tool's abstract and the netlist, one each mode's constraints and one each
# corner's parasitics and timing model. The abstract's reserved M7 bands are opened afterwards and
# checked before the views count as written.
VIEW_CORNERS = ss tt ff
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check

views: $(BUILD_DIR)/views/$(DESIGN)_ff.lib

$(BUILD_DIR)/views.hash: $(BUILD_DIR)/final.gds FORCE
	$(call stamp,$@,flow/views.tcl flow/abstract_lef.py flow/check_abstract.py flow/check_m7.py flow/wire_patches.py $(BUILD_DIR)/final.odb \
	    constraints/func.sdc constraints/shift.sdc,)

$(BUILD_DIR)/views/$(DESIGN)_ff.lib: $(BUILD_DIR)/views.hash
	@mkdir -p $(BUILD_DIR)/views
	$(call stage,views_abstract,VIEW=abstract $(RUN) flow/views.tcl)
	$(call stage,abstract_lef,$(OPENROAD) -python -exit flow/abstract_lef.py $(BUILD_DIR)/final.odb \
	    $(BUILD_DIR)/views_abstract_bloated.lef $(BUILD_DIR)/views/$(DESIGN).lef)
	$(call stage,abstract_check,$(OPENROAD) -python -exit flow/check_abstract.py \
	    $(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/final.odb)
	$(call stage,views_func,VIEW=func $(RUN) flow/views.tcl)
	$(call stage,views_shift,VIEW=shift $(RUN) flow/views.tcl)
	$(call stage,views_ss,VIEW=ss $(RUN) flow/views.tcl)
	$(call stage,views_tt,VIEW=tt $(RUN) flow/views.tcl)
	$(call stage,views_ff,VIEW=ff $(RUN) flow/views.tcl)
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/$(DESIGN).gds

# Abstract against the reserved M7 bands of the final database
abstract-check:
	$(OPENROAD) -python -exit flow/check_abstract.py $(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/final.odb

# Timing models against flat timing of the routed block, one session a corner and side
# Every corner runs, and the target fails if any of them failed. Each session's log is in
# $(VIEWS_CHECK_DIR), and the console gets the check's own lines.
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	step() { echo "== views-check: $$1"; log=$$2; shift 2; "$$@" > $$log 2>&1; status=$$?; \
	    grep '^check_views: ' $$log; [ $$status -eq 0 ] || { failed=$$((failed + 1)); echo "== views-check: FAILED"; }; }; \
	for corner in $(VIEW_CORNERS); do \
	    step "flat timing at $$corner" $(VIEWS_CHECK_DIR)/$${corner}_flat.log \
	        env CORNER=$$corner SIDE=flat VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(RUN) flow/check_views.tcl; \
	    step "model at $$corner" $(VIEWS_CHECK_DIR)/$${corner}_model.log \
	        env CORNER=$$corner SIDE=model VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(STA) -no_splash -exit flow/check_views.tcl; \
	done; \
	[ $$failed -eq 0 ]

# Sign-off
# Every check of the signoff command, the three power workloads each in a folder of its own, and the
# project's own scripts. The power runs go in the background beside the whole run, each with its log
# beside its folder, since --out empties the folder. Every step runs, and the target fails if any of
# them failed.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
POWER_WORKLOADS = idle capture workload
ONE_POINT_DIR = build/ir_one_point

# The one-point-a-bump drop: signoff's ir check on a copy of the configuration whose bumps are each fed
# at one node. It runs beside the others; its own verdict is a figure for the integration notes, so the
# step fails only when the run gives no drop (see flow/ir_one_point.py).
signoff: $(BUILD_DIR)/final.gds views
	@mkdir -p $(SIGNOFF_OUT); failed=0; \
	step() { echo "== signoff: $$1"; shift; "$$@" || { failed=$$((failed + 1)); echo "== signoff: FAILED"; }; }; \
	for workload in $(POWER_WORKLOADS); do \
	    rm -f $(SIGNOFF_OUT)/power_$$workload.status; \
	    { $(SIGNOFF) run signoff/$(DESIGN).toml --only power -D workload=$$workload \
	        --out $(SIGNOFF_OUT)/power_$$workload > $(SIGNOFF_OUT)/power_$$workload.log 2>&1; \
	      echo $$? > $(SIGNOFF_OUT)/power_$$workload.status; } & \
	done; \
	rm -rf $(ONE_POINT_DIR); \
	step "one-point-a-bump configuration" python3 flow/one_point_sources.py signoff/$(DESIGN).toml $(BUILD_DIR) $(ONE_POINT_DIR); \
	{ $(SIGNOFF) run $(ONE_POINT_DIR)/$(DESIGN).toml --only ir --out $(SIGNOFF_OUT)/ir_one_point \
	    > $(SIGNOFF_OUT)/ir_one_point.log 2>&1; } & \
	step "every check" $(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN); \
	wait; \
	echo "== signoff: ir with one point a bump"; cat $(SIGNOFF_OUT)/ir_one_point.log; \
	step "one-point-a-bump drop beside the signed-off one" python3 flow/ir_one_point.py \
	    --signed-off $(SIGNOFF_OUT)/$(DESIGN)/report.json --one-point $(SIGNOFF_OUT)/ir_one_point/report.json; \
	for workload in $(POWER_WORKLOADS); do \
	    echo "== signoff: power, $$workload"; cat $(SIGNOFF_OUT)/power_$$workload.log; \
	    [ "$$(cat $(SIGNOFF_OUT)/power_$$workload.status 2>/dev/null)" = 0 ] || \
	        { failed=$$((failed + 1)); echo "== signoff: FAILED"; }; \
	done; \
	step "own checks" $(MAKE) own-checks; \
	[ $$failed -eq 0 ]

# The project's own checks on the final database
own-checks:
	@failed=0; \
	step() { echo "== own: $$1"; shift; "$$@" || { failed=$$((failed + 1)); echo "== own: FAILED"; }; }; \
	step "floorplan and scan checks" $(MAKE) check CHECK_DB=$(BUILD_DIR)/final.odb UTILIZATION_BINDS=1; \
	step "clock report" $(MAKE) final-clock-report; \
	step "block figures" $(MAKE) block-report; \
	step "M7 reservation" $(MAKE) m7-check; \
	step "abstract against the M7 bands" $(MAKE) abstract-check; \
	step "timing models against flat timing" $(MAKE) views-check; \
	step "power ratios" $(MAKE) power-ratios; \
	step "scan shift simulation" $(MAKE) shift-sim; \
	step "four-state simulation" $(MAKE) four-state; \
	step "own checks on bad inputs" $(MAKE) own-sim-bad own-reports-bad; \
	[ $$failed -eq 0 ]

# Skew and insertion delay on the final database, with extracted parasitics
final-clock-report: $(BUILD_DIR)/final.gds
	$(call stage,final_clock_report,CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_EXTRACT=1 \
	    CLOCK_REPORT=$(BUILD_DIR)/final_clock_report.txt $(RUN) flow/clock_report.tcl)

# Figure tables of the integration guide and the specification
# The tables name the run that made the build, so INTEGRATION_RUN must say which (for example
# INTEGRATION_RUN="run 021 (commit abc1234)"). INTEGRATION_BUILD holds the build's nantong_acq/ and signoff/.
INTEGRATION_BUILD ?= build
integration-tables:
	@[ -n "$(INTEGRATION_RUN)" ] || { echo "integration-tables: set INTEGRATION_RUN to the run that made the build"; exit 1; }
	python3 flow/integration_tables.py --build $(INTEGRATION_BUILD) --run "$(INTEGRATION_RUN)" \
	    --guide doc/integration.rst --specification doc/specification.rst
	$(MAKE) power-table POWER_TABLE_RUN="$(INTEGRATION_RUN)" POWER_IDLE=$(INTEGRATION_BUILD)/signoff/power_idle/report.json \
	    POWER_CAPTURE=$(INTEGRATION_BUILD)/signoff/power_capture/report.json \
	    POWER_WORKLOAD=$(INTEGRATION_BUILD)/signoff/power_workload/report.json

-include tests/own_sim.mk tests/own_reports.mk
