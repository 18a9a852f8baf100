# Inline memory encryption engine

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
include flow/common/asap7.mk
include flow/lane/lane.mk
-include flow/top/top.mk

.DELETE_ON_ERROR:
.PHONY: all lane-synth lane-floorplan lane-lef lane-views lane-place ci-lane lane-checks lane-check-floorplan lane-equivalence lane-early clean-lane FORCE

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
    $(lane_floorplan_settings) $(lane_scan_settings) $(lane_place_settings)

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

$(LANE)/7_dplace.odb: $(LANE)/stamps/7_dplace.md5
	$(call layout_stage,$(lane_env),flow/lane/7_dplace.tcl,$(LANE)/logs/7_dplace.log)

$(LANE)/stamps/7_dplace.md5: $(LANE)/6_place.odb flow/lane/7_dplace.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

lane-floorplan: $(LANE)/2_pdn.odb
lane-place: $(LANE)/7_dplace.odb

# The abstract follows the pins and the power grid, so the top can start from it before placement.
lane-lef: $(LANE)/$(LANE_TOP).lef

# The timing view is taken from the placed lane with ideal clocks, so it has no clock tree yet.
lane-views: $(LANE)/$(LANE_TOP)_ss.lib

$(LANE)/$(LANE_TOP)_ss.lib: $(LANE)/stamps/8_views.md5
	$(call layout_stage,$(lane_env),flow/lane/8_views.tcl,$(LANE)/logs/8_views.log)

$(LANE)/stamps/8_views.md5: $(LANE)/7_dplace.odb flow/lane/8_views.tcl $(LANE_COMMON) FORCE
	$(call stamp,$(lane_env))

# lane checks for CI: the flow through placement, its own checks, equivalence and sign-off's early run

LANE_CI_STAGE := 7_dplace

lane-checks: $(LANE)/$(LANE_CI_STAGE).odb
	$(call layout_stage,$(lane_env) STAGE=$(LANE_CI_STAGE),flow/common/ci_checks.tcl,$(LANE)/logs/ci_checks_func.log)
	$(call refuse_unmatched,$(LANE)/logs/ci_checks_func.log)
	$(call layout_stage,$(lane_env) STAGE=$(LANE_CI_STAGE) SDC_FILE=$(LANE_SHIFT_SDC),flow/common/ci_checks.tcl,$(LANE)/logs/ci_checks_shift.log)
	$(call refuse_unmatched,$(LANE)/logs/ci_checks_shift.log)
	$(MAKE) --no-print-directory lane-check-floorplan LANE_CHECK_INPUT=$(LANE)/$(LANE_CI_STAGE).odb

# Check any lane layout, a .def or .odb, against the floorplan and scan targets.
LANE_CHECK_INPUT := $(LANE)/7_dplace.odb

lane-check-floorplan:
	$(call layout_stage,$(lane_env) $(lane_check_settings) CHECK_INPUT=$(LANE_CHECK_INPUT),scripts/check_floorplan.tcl,$(LANE)/logs/check_floorplan.log)

lane-equivalence: $(LANE)/$(LANE_CI_STAGE).odb
	$(call equivalence,$(LANE_TOP),$(LANE_LIBS),$(LANE_RTL),$(LANE)/$(LANE_CI_STAGE).func.v,$(LANE)/synth/stages,$(LANE)/equivalence,scan_out,{scan_en: 0})

lane-early: $(LANE)/$(LANE_CI_STAGE).odb
	signoff run signoff/ime_lane.toml --early $(LANE)/$(LANE_CI_STAGE).def

ci-lane: lane-checks lane-equivalence lane-early

clean-lane:
	rm -rf $(LANE)

FORCE:
# verification and CI

SIGNOFF_JOBS ?= 12
.PHONY: model bench ci ci-function ci-top

model:
	bash model/run.sh

bench:
	signoff run signoff/ime.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_bench

ci-function:
	signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_function

ci: ci-function ci-lane ci-top
-include scripts/checks.mk
