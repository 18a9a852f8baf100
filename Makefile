# Inline memory encryption engine

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
include flow/common/asap7.mk
include flow/lane/lane.mk
-include flow/top/top.mk
-include flow/top/clock.mk
include flow/top/cells.mk
include flow/handoff.mk
include eco/eco.mk
include tools/mutants.mk


.DELETE_ON_ERROR:
.PHONY: all lane-synth lane-floorplan lane-lef lane-views lane-place lane-cts lane-route lane-gds lane-picture ci-lane lane-checks lane-checks-probe lane-check-floorplan lane-equivalence lane-early clean-lane FORCE

all: lane-place

# A stage is redone when the content of its inputs or settings changes, not their dates: its stamp
# is rewritten only when the checksums differ.
define stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(1))
	@md5sum $(filter-out FORCE,$^) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# lane synthesis

LANE_LIBS := $(call ss_libs,$(LANE_VT)) $(SRAM_LIB)
LANE_NETLIST := $(LANE)/synth/$(LANE_TOP).v

lane_synth_env = SYNTH_TOP=$(LANE_TOP) SYNTH_FILE_LIST=$(LANE)/synth/rtl.f SYNTH_SDC=$(LANE_SDC) \
    SYNTH_NETLIST=$(LANE_NETLIST) SYNTH_STAGES=$(LANE)/synth/stages SYNTH_REPORTS=$(LANE)/synth \
    SYNTH_LIBS='$(LANE_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES=

lane-synth: $(LANE_NETLIST)

$(LANE_NETLIST): $(LANE)/stamps/synth.md5
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_RTL) > $(LANE)/synth/rtl.f
	$(call synthesize,$(lane_synth_env),$(LANE)/synth/synth.log)
	$(call refuse_unmatched,$(LANE)/synth/synth.log)

$(LANE)/stamps/synth.md5: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(LANE_LIBS) $(DONT_USE))

# lane layout

lane_env = DESIGN=$(LANE_TOP) RESULTS=$(LANE) NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) \
    LIB_FILES='$(LANE_LIBS)' TECH_LEF=$(TECH_LEF) CELL_LEFS='$(call cell_lefs,$(LANE_VT))' \
    MACRO_LEFS=$(SRAM_LEF) PLATFORM_DIR=$(ASAP7) DONT_USE='$(LAYOUT_DONT_USE)' TAP_CELL=TAPCELL_ASAP7_75t_$(call vt_tag,$(firstword $(LANE_VT))) \
    $(lane_floorplan_settings) $(lane_scan_settings) $(lane_place_settings) $(lane_spare_settings)

LANE_COMMON := flow/common/stage.tcl $(LANE_SDC)

$(LANE)/1_floorplan.odb: $(LANE)/stamps/1_floorplan.md5
	$(call layout_stage,$(lane_env),flow/lane/1_floorplan.tcl,$(LANE)/logs/1_floorplan.log)
	$(call refuse_unmatched,$(LANE)/logs/1_floorplan.log)

$(LANE)/stamps/1_floorplan.md5: $(LANE_NETLIST) flow/lane/1_floorplan.tcl flow/lane/pin_order.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

$(LANE)/2_pdn.odb $(LANE)/$(LANE_TOP).lef &: $(LANE)/stamps/2_pdn.md5
	$(call layout_stage,$(lane_env),flow/lane/2_pdn.tcl,$(LANE)/logs/2_pdn.log)

$(LANE)/stamps/2_pdn.md5: $(LANE)/1_floorplan.odb flow/lane/2_pdn.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

$(LANE)/3_scan_swap.odb: $(LANE)/stamps/3_scan_swap.md5
	$(call layout_stage,$(lane_env),flow/lane/3_scan_swap.tcl,$(LANE)/logs/3_scan_swap.log)

$(LANE)/stamps/3_scan_swap.md5: $(LANE)/2_pdn.odb flow/lane/3_scan_swap.tcl flow/common/scan_swap.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

$(LANE)/4_gplace.odb: $(LANE)/stamps/4_gplace.md5
	$(call layout_stage,$(lane_env),flow/lane/4_gplace.tcl,$(LANE)/logs/4_gplace.log)

$(LANE)/stamps/4_gplace.md5: $(LANE)/3_scan_swap.odb flow/lane/4_gplace.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

$(LANE)/5_scan_stitch.odb: $(LANE)/stamps/5_scan_stitch.md5
	$(call layout_stage,$(lane_env),flow/lane/5_scan_stitch.tcl,$(LANE)/logs/5_scan_stitch.log)

$(LANE)/stamps/5_scan_stitch.md5: $(LANE)/4_gplace.odb flow/lane/5_scan_stitch.tcl flow/common/scan_stitch.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

$(LANE)/6_place.odb: $(LANE)/stamps/6_place.md5
	$(call layout_stage,$(lane_env),flow/lane/6_place.tcl,$(LANE)/logs/6_place.log)

$(LANE)/stamps/6_place.md5: $(LANE)/5_scan_stitch.odb flow/lane/6_place.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

# The spare clusters go in once the last global placement has moved the registers, and each spare
# flop joins the chain of its nearest chained flop (plan, section Spare cells).
$(LANE)/6b_spares.odb: $(LANE)/stamps/6b_spares.md5
	$(call layout_stage,$(lane_env) SPARE_SPLICE=1,flow/lane/6b_spares.tcl,$(LANE)/logs/6b_spares.log)
	@grep -E '^spares:' $(LANE)/logs/6b_spares.log

$(LANE)/stamps/6b_spares.md5: $(LANE)/6_place.odb flow/lane/6b_spares.tcl flow/common/spares.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env) SPARE_SPLICE=1)

$(LANE)/7_dplace.odb: $(LANE)/stamps/7_dplace.md5
	$(call layout_stage,$(lane_env),flow/lane/7_dplace.tcl,$(LANE)/logs/7_dplace.log)

$(LANE)/stamps/7_dplace.md5: $(LANE)/6b_spares.odb flow/lane/7_dplace.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

# The stages after placement time the slow and the fast corner in one session.
lane_corner_env = SS_LIB_FILES='$(LANE_LIBS)' TT_LIB_FILES='$(call corner_libs,TT,$(LANE_VT)) $(SRAM_LIB)' \
    FF_LIB_FILES='$(call corner_libs,FF,$(LANE_VT)) $(SRAM_LIB)' RCX_RULES=$(RCX_RULES)
lane_late_env = $(lane_env) $(lane_corner_env) $(lane_cts_settings) $(lane_route_settings)
LANE_LATE_COMMON := $(LANE_COMMON) flow/common/corners.tcl
lane_summary = @grep -E '^(cts|clock|timing|route|final|views|gds):' $(1) || true

$(LANE)/8_cts.odb: $(LANE)/stamps/8_cts.md5
	$(call layout_stage,$(lane_late_env),flow/lane/8_cts.tcl,$(LANE)/logs/8_cts.log)
	$(call lane_summary,$(LANE)/logs/8_cts.log)

$(LANE)/stamps/8_cts.md5: $(LANE)/7_dplace.odb flow/lane/8_cts.tcl $(LANE_LATE_COMMON) FORCE
	$(call stamp,$(lane_late_env))

$(LANE)/9_groute.odb: $(LANE)/stamps/9_groute.md5
	$(call layout_stage,$(lane_late_env),flow/lane/9_groute.tcl,$(LANE)/logs/9_groute.log)
	$(call lane_summary,$(LANE)/logs/9_groute.log)

$(LANE)/stamps/9_groute.md5: $(LANE)/8_cts.odb flow/lane/9_groute.tcl $(LANE_LATE_COMMON) FORCE
	$(call stamp,$(lane_late_env))

# Detailed routing alone runs on more threads.
$(LANE)/10_route.odb: private THREADS = $(LANE_ROUTE_THREADS)
$(LANE)/10_route.odb: $(LANE)/stamps/10_route.md5
	$(call layout_stage,$(lane_late_env),flow/lane/10_route.tcl,$(LANE)/logs/10_route.log)
	$(call lane_summary,$(LANE)/logs/10_route.log)

$(LANE)/stamps/10_route.md5: $(LANE)/9_groute.odb flow/lane/10_route.tcl $(LANE_LATE_COMMON) FORCE
	$(call stamp,$(lane_late_env) $(LANE_ROUTE_THREADS))

LANE_FINAL := $(LANE)/11_final.odb $(LANE)/11_final.def $(LANE)/$(LANE_TOP).v \
    $(foreach corner,ss tt ff,$(LANE)/$(LANE_TOP)_$(corner).spef)

$(LANE_FINAL) &: $(LANE)/stamps/11_final.md5
	$(call layout_stage,$(lane_late_env),flow/lane/11_final.tcl,$(LANE)/logs/11_final.log)
	$(call lane_summary,$(LANE)/logs/11_final.log)

$(LANE)/stamps/11_final.md5: $(LANE)/10_route.odb flow/lane/11_final.tcl $(LANE_LATE_COMMON) FORCE
	$(call stamp,$(lane_late_env))

lane-floorplan: $(LANE)/2_pdn.odb
lane-place: $(LANE)/7_dplace.odb
lane-cts: $(LANE)/8_cts.odb

# The abstract follows the pins and the power grid, so the top can start from it before placement.
lane-lef: $(LANE)/$(LANE_TOP).lef

# hand-off views of the routed lane

LANE_GDS := $(LANE)/$(LANE_TOP).gds
LANE_CORNERS := ss tt ff
LANE_LIB_VIEWS := $(foreach corner,$(LANE_CORNERS),$(LANE)/$(LANE_TOP)_$(corner).lib)
LANE_HANDOFF := $(LANE)/$(LANE_TOP)_routed.lef $(LANE)/$(LANE_TOP).sdc

lane-route: $(LANE_FINAL)
lane-gds: $(LANE_GDS)
lane-views: $(LANE_LIB_VIEWS) $(LANE_HANDOFF) $(LANE_GDS) $(LANE_FINAL)

# The stream takes the cells' GDS, leaves the key SRAM empty as the platform ships no layout of it,
# and copies the pin shapes onto drawn metal. The DEF is streamed from a folder of its own, because
# KLayout also reads every LEF beside it, the lane's abstracts too.
$(LANE_GDS): $(LANE)/stamps/gds.md5
	@rm -rf $(LANE)/gds && mkdir -p $(LANE)/gds $(LANE)/logs
	@echo "gds: $@"
	@cp $(LANE)/11_final.def $(LANE)/gds/$(LANE_TOP).def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(LANE)/gds/klayout.lyt \
	    --lef-files $(TECH_LEF) $(call cell_lefs,$(LANE_VT)) $(SRAM_LEF) --reference-dir $(LANE)/gds > $(LANE)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=$(LANE_TOP) -rd in_def=$(LANE)/gds/$(LANE_TOP).def \
	    -rd in_files="$(call cell_gds,$(LANE_VT))" -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE)/gds/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(LANE)/logs/gds.log 2>&1 || { tail -20 $(LANE)/logs/gds.log; exit 1; }
	@if grep '^\[ERROR\]' $(LANE)/logs/gds.log; then rm -f $@; exit 1; fi
	@python3 flow/common/gds_pins.py $@ --pin-datatype $(LANE_GDS_PIN_DATATYPE) --drawn-datatype $(LANE_GDS_DRAWN_DATATYPE) \
	    | tee -a $(LANE)/logs/gds.log | tail -1

$(LANE)/stamps/gds.md5: $(LANE)/11_final.def flow/common/gds_pins.py FORCE
	$(call stamp,$(LANE_VT) $(LANE_GDS_EMPTY) $(LANE_GDS_PIN_DATATYPE) $(LANE_GDS_DRAWN_DATATYPE))

# Each timing view is written in a session with its own corner alone, from constraints without
# driving cells. scan_en is left free, so that the views carry its arcs for the top's shift mode;
# the top's functional mode holds it low.
LANE_VIEWS_DROP := -e '^set_driving_cell' -e '^set_case_analysis .*scan_en'

$(LANE)/$(LANE_TOP)_views.sdc: $(LANE)/stamps/views_sdc.md5
	grep -v $(LANE_VIEWS_DROP) $(LANE_SDC) > $@

$(LANE)/stamps/views_sdc.md5: $(LANE_SDC) FORCE
	$(call stamp,$(LANE_VIEWS_DROP))

$(LANE_LIB_VIEWS): $(LANE)/$(LANE_TOP)_%.lib: $(LANE)/stamps/12_views_%.md5
	$(call layout_stage,$(lane_late_env) CORNER=$*,flow/lane/12_views.tcl,$(LANE)/logs/12_views_$*.log)
	$(call lane_summary,$(LANE)/logs/12_views_$*.log)

$(foreach corner,$(LANE_CORNERS),$(LANE)/stamps/12_views_$(corner).md5): $(LANE)/stamps/12_views_%.md5: \
    $(LANE)/11_final.odb $(LANE)/$(LANE_TOP)_%.spef $(LANE)/$(LANE_TOP)_views.sdc flow/lane/12_views.tcl $(LANE_LATE_COMMON) FORCE
	$(call stamp,$(lane_late_env) CORNER=$*)

$(LANE_HANDOFF) &: $(LANE)/stamps/12_handoff.md5
	$(call layout_stage,$(lane_late_env),flow/lane/12_handoff.tcl,$(LANE)/logs/12_handoff.log)
	$(call lane_summary,$(LANE)/logs/12_handoff.log)
	@if cmp -s $(LANE)/$(LANE_TOP).lef $(LANE)/$(LANE_TOP)_routed.lef; then \
	    echo "views: the routed abstract equals $(LANE)/$(LANE_TOP).lef"; \
	else echo "views: the routed abstract differs from $(LANE)/$(LANE_TOP).lef"; fi

$(LANE)/stamps/12_handoff.md5: $(LANE)/11_final.odb $(LANE)/$(LANE_TOP)_ss.spef flow/lane/12_handoff.tcl $(LANE_LATE_COMMON) FORCE
	$(call stamp,$(lane_late_env))

# The picture is drawn by OpenROAD from the final DEF, and a copy goes into the documents.
# lane port needs at SS and FF in both modes, the lane side of the port budgets (flow guide, Port
# budgets); runs/lane_port_needs_r12.csv holds those of release 1.2, from which the budgets come
LANE_NEEDS := $(foreach mode,func shift,$(foreach corner,ss ff,$(LANE)/needs/$(mode)_$(corner).csv))

.PHONY: lane-needs
lane-needs: $(LANE)/needs/lane_port_needs.csv

$(LANE)/needs/lane_port_needs.csv: $(LANE_NEEDS)
	@{ echo "# Generated by scripts/port_needs.tcl (make lane-needs); do not edit."; head -1 $<; \
	    for file in $^; do tail -n +2 $$file; done; } > $@
	@echo "needs: wrote $@"

$(LANE)/needs/%.csv: $(LANE)/11_final.odb $(LANE)/$(LANE_TOP)_ss.spef $(LANE)/$(LANE_TOP)_ff.spef scripts/port_needs.tcl \
    constraints/$(LANE_TOP)_func.sdc constraints/$(LANE_TOP)_shift.sdc
	@mkdir -p $(@D)
	$(call layout_stage,$(lane_late_env) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    LANE_DB=$(LANE)/11_final.odb LANE_SPEF=$(LANE)/$(LANE_TOP)_$(word 2,$(subst _, ,$*)).spef \
	    MODE_SDC=constraints/$(LANE_TOP)_$(word 1,$(subst _, ,$*)).sdc NEEDS_OUT=$@,scripts/port_needs.tcl,$(LANE)/logs/needs_$*.log)
	@grep -E '^needs:' $(LANE)/logs/needs_$*.log

lane-picture: $(LANE)/11_final.def flow/lane/picture.tcl
	@env $(lane_env) PICTURE_RESOLUTION=$(LANE_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/lane/picture.tcl > $(LANE)/logs/picture.log 2>&1 || { tail -5 $(LANE)/logs/picture.log; exit 1; }
	@mkdir -p doc/images && cp $(LANE)/$(LANE_TOP).png doc/images/lane.png
	@echo "picture: doc/images/lane.png"

# lane checks for CI: the flow through placement, its own checks, equivalence and sign-off's early run

LANE_CI_STAGE := 7_dplace

lane-checks: $(LANE)/$(LANE_CI_STAGE).odb
	$(call layout_stage,$(lane_env) STAGE=$(LANE_CI_STAGE),flow/common/ci_checks.tcl,$(LANE)/logs/ci_checks_func.log)
	$(call refuse_unmatched,$(LANE)/logs/ci_checks_func.log)
	$(call layout_stage,$(lane_env) STAGE=$(LANE_CI_STAGE) SDC_FILE=$(LANE_SHIFT_SDC),flow/common/ci_checks.tcl,$(LANE)/logs/ci_checks_shift.log)
	$(call refuse_unmatched,$(LANE)/logs/ci_checks_shift.log)
	$(MAKE) --no-print-directory lane-check-floorplan LANE_CHECK_INPUT=$(LANE)/$(LANE_CI_STAGE).odb

# The flow checks on a bad input: the CI stage with the supply pins of one cell left open, where
# they must find those two pins and no other.
lane-checks-probe: $(LANE)/$(LANE_CI_STAGE).odb
	$(call layout_stage,$(lane_env) RESULTS=$(LANE)/probe PROBE_INPUT=$(LANE)/$(LANE_CI_STAGE).odb PROBE_STAGE=open_supply,\
	    flow/common/open_supply_probe.tcl,$(LANE)/logs/probe_open_supply.log)
	$(call layout_stage_fails,$(lane_env) RESULTS=$(LANE)/probe STAGE=open_supply,flow/common/ci_checks.tcl,\
	    $(LANE)/logs/ci_checks_probe.log,^check: FAIL 2 supply pins are not connected$$)

# Check any lane layout, a .def or .odb, against the floorplan and scan targets.
LANE_CHECK_INPUT := $(LANE)/7_dplace.odb

lane-check-floorplan:
	$(call layout_stage,$(lane_env) $(lane_check_settings) CHECK_INPUT=$(LANE_CHECK_INPUT),scripts/check_floorplan.tcl,$(LANE)/logs/check_floorplan.log)

lane-equivalence: $(LANE)/$(LANE_CI_STAGE).odb
	$(call equivalence,$(LANE_TOP),$(LANE_LIBS),$(LANE_RTL),$(LANE)/$(LANE_CI_STAGE).func.v,$(LANE)/synth/stages,$(LANE)/equivalence,scan_out,{scan_en: 0})

lane-early: $(LANE)/$(LANE_CI_STAGE).odb
	signoff run signoff/ime_lane.toml --early $(LANE)/$(LANE_CI_STAGE).def

ci-lane: lane-checks lane-checks-probe lane-equivalence lane-early

clean-lane:
	rm -rf $(LANE)

FORCE:

# verification and CI

SIGNOFF_JOBS ?= 12
.PHONY: model bench budgets-check ci ci-function ci-top

model:
	bash model/run.sh

bench:
	signoff run signoff/ime.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_bench

ci-function:
	signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_function

budgets-check:
	python3 scripts/port_budgets.py check

# The bench on a top built with another hash digit: a copy of the package with HASH_DIGIT_BITS =
# BENCH_DIGIT in the build folder, every other source as delivered, and each run of the sign-off
# bench (design.json) in the simulator, BENCH_DIGIT_JOBS at a time. Each run must end in BENCH PASS.
BENCH_DIGIT ?= 32
BENCH_DIGIT_JOBS ?= 6
BENCH_DIGIT_DIR := $(BUILD)/bench_digit$(BENCH_DIGIT)
bench_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))["bench"]["$(1)"]; print(v if isinstance(v, str) else " ".join(v))')
bench_plusargs = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$(1)])')
BENCH_DIGIT_RUNS := $(shell python3 -c 'import json; print(*range(len(json.load(open("design.json"))["bench"]["plusargs"])))')
bench_digit_targets := $(BENCH_DIGIT_RUNS:%=bench-digit-run-%)
.PHONY: bench-digit bench-digit-sources $(bench_digit_targets)

bench-digit:
	@$(MAKE) --no-print-directory bench-digit-sources
	@$(MAKE) --no-print-directory -k -j $(BENCH_DIGIT_JOBS) $(bench_digit_targets) THREADS=1; status=$$?; \
	grep -H -E '^BENCH (PASS|FAIL [0-9]+ failures)' $(BENCH_DIGIT_DIR)/run*.log; \
	if [ $$status -ne 0 ]; then echo "FAIL: bench at HASH_DIGIT_BITS = $(BENCH_DIGIT)"; else echo "bench: every run passed at HASH_DIGIT_BITS = $(BENCH_DIGIT)"; fi; \
	exit $$status

bench-digit-sources:
	@rm -rf $(BENCH_DIGIT_DIR) && mkdir -p $(BENCH_DIGIT_DIR)
	@sed -E 's/^(  localparam int HASH_DIGIT_BITS +=) [0-9]+;/\1 $(BENCH_DIGIT);/' rtl/ime_pkg.sv > $(BENCH_DIGIT_DIR)/ime_pkg.sv
	@grep -q -E '^  localparam int HASH_DIGIT_BITS += $(BENCH_DIGIT);' $(BENCH_DIGIT_DIR)/ime_pkg.sv || \
	    { echo "FAIL: no HASH_DIGIT_BITS line in rtl/ime_pkg.sv"; exit 1; }
	@printf '%s\n' $(abspath $(BENCH_DIGIT_DIR)/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(TOP_RTL)) $(RTL_MODELS) \
	    $(call bench_field,files)) > $(BENCH_DIGIT_DIR)/files.f

$(bench_digit_targets): bench-digit-run-%:
	$(call simulate,$(call bench_field,top),$(BENCH_DIGIT_DIR)/files.f,$(BENCH_DIGIT_DIR)/run$*.log,$(call bench_plusargs,$*))
	@grep -q '^BENCH PASS' $(BENCH_DIGIT_DIR)/run$*.log || { echo "FAIL: run $* did not end in BENCH PASS"; exit 1; }

# Both levels' synthesized netlists proved against the RTL of another commit (EQUIVALENCE_REF),
# exported into the build folder, to show that a change of the RTL leaves the logic as it was. The
# top keeps the lane a black box, as in its synthesis. EQUIVALENCE_REF_PATCH, if set, patches the
# exported RTL, for a reference that must be found to differ.
EQUIVALENCE_REF ?= HEAD
EQUIVALENCE_REF_PATCH ?=
REF_EQUIVALENCE := $(BUILD)/ref_equivalence
.PHONY: ref-equivalence

ref-equivalence: $(LANE_NETLIST) $(TOP_NETLIST)
	@rm -rf $(REF_EQUIVALENCE) && mkdir -p $(REF_EQUIVALENCE)/src
	git archive $(EQUIVALENCE_REF) rtl | tar -x -C $(REF_EQUIVALENCE)/src
	$(if $(EQUIVALENCE_REF_PATCH),patch -d $(REF_EQUIVALENCE)/src -p1 --no-backup-if-mismatch < $(EQUIVALENCE_REF_PATCH))
	$(call equivalence,$(LANE_TOP),$(LANE_LIBS),$(addprefix $(REF_EQUIVALENCE)/src/,$(LANE_RTL)),$(LANE_NETLIST),\
	    $(LANE)/synth/stages,$(REF_EQUIVALENCE)/lane,,{scan_en: 0})
	$(call equivalence,$(TOP_DESIGN),$(filter-out $(TOP_LANE_LIB),$(TOP_LIBS)),$(addprefix $(REF_EQUIVALENCE)/src/,$(TOP_RTL)),$(TOP_NETLIST),\
	    $(TOP)/synth/stages,$(REF_EQUIVALENCE)/top,,{scan_en: 0},$(LANE_TOP))
	@echo "equivalence: both netlists equal the RTL of $(EQUIVALENCE_REF)"

ci: budgets-check clock-correlation-test ci-function bench-digit ci-lane ci-top
-include scripts/checks.mk

# full sign-off of both levels, from the sources

.PHONY: signoff signoff-lane signoff-top

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs of a release's layouts.
SIGNOFF_FLAGS ?=

signoff-lane: lane-views lane-gds
	signoff run signoff/ime_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_lane

signoff-top: top-gds
	signoff run signoff/ime.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime

# Run every part, so that one miss does not hide the next, and fail at the end. The clock
# correlation and figures measure targets of the release, not limits of the specification: a
# missed target is reported and listed in the release notes, and does not fail the sign-off.
SIGNOFF_TARGETS := signoff-lane signoff-top top-flat checks
SIGNOFF_HANDOFF :=

signoff:
	@failed=0; \
	for target in $(SIGNOFF_TARGETS); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) $$target || { failed=1; echo "signoff: make $$target failed"; }; \
	done; \
	for target in handoff handoff-check; do \
	  echo "signoff: make $$target $(SIGNOFF_HANDOFF)"; \
	  $(MAKE) $$target $(SIGNOFF_HANDOFF) || { failed=1; echo "signoff: make $$target failed"; }; \
	done; \
	for target in top-clock-correlation top-clock-figures; do \
	  echo "signoff: make $$target (target)"; \
	  $(MAKE) $$target || echo "signoff: make $$target missed its target or failed"; \
	done; \
	exit $$failed
