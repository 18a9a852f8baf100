# Top settings by stage, and its rules

TOP := $(BUILD)/top
TOP_DESIGN := ime
TOP_RTL := rtl/ime_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
    $(sort $(wildcard rtl/lane/*.sv))

# views of the lane, from its own flow
TOP_LANE_LEF := $(LANE)/$(LANE_TOP).lef
TOP_LANE_LIB := $(LANE)/$(LANE_TOP)_ss.lib

# synthesis, with the lane a black box
# LVT cells are allowed beside RVT, which stays the flavour of flops, taps and fillers.
TOP_VT := RVT LVT
TOP_SDC := constraints/ime.sdc
TOP_FUNC_SDC := constraints/ime_func.sdc
TOP_SHIFT_SDC := constraints/ime_shift.sdc
TOP_SRAMS := fakeram_256x128 fakeram7_256x34 fakeram7_256x256 fakeram7_64x256 fakeram7_128x64
TOP_LIBS = $(call ss_libs,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB)/$(sram).lib) \
    $(wildcard $(TOP_LANE_LIB))
TOP_NETLIST := $(TOP)/synth/$(TOP_DESIGN).v

# floorplan
# A lane counts with the area that its placement measured (cells, taps and key SRAM), or with the
# plan's estimate before the lane has been placed.
TOP_LANE_AREA = $(or $(lastword $(shell sed -n 's/^Design area \([0-9.]*\) um^2.*/\1/p' \
    $(LANE)/logs/7_dplace.log 2>/dev/null)),4454)
TOP_CORE_UTILISATION := 0.54
TOP_TAP_SHARE := 0.03
TOP_REPAIR_SHARE := 0.20
TOP_CORE_MARGIN := 2.16
TOP_MACRO_HALO := 2.0
TOP_TAP_DISTANCE := 25
TOP_CHANNEL_LEAST := 2.0
TOP_SEED_COLUMN := 10.0
TOP_NODE_COLUMN := 14.0
TOP_PAIR_COLUMN := 20.0
TOP_NODE_TAGS_GAP := 6.0
TOP_WEST_PIN_PITCH := 0.288
TOP_PIN_ORDER := $(TOP)/pin_order.txt

# SRAM roles by instance name, in placement order
TOP_SEED_TAGS := *seed_cache*
TOP_NODE_TAGS := *node_cache*
TOP_NODE_DATA := *data_low* *data_high*
TOP_PAD_PAIRS := *pad_buffer*
TOP_HELD_PAIRS := *line_buffer*low* *line_buffer*high*

# power grid
TOP_BUMP_PITCH := 50.0
TOP_BUMP_PAD := 16.0

# placement
TOP_PLACE_DENSITY := 0.60

top_synth_env = SYNTH_TOP=$(TOP_DESIGN) SYNTH_FILE_LIST=$(TOP)/synth/rtl.f SYNTH_SDC=$(TOP_SDC) \
    SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_STAGES=$(TOP)/synth/stages SYNTH_REPORTS=$(TOP)/synth \
    SYNTH_LIBS='$(TOP_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES=$(LANE_TOP)

top_env = DESIGN=$(TOP_DESIGN) RESULTS=$(TOP) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_FUNC_SDC) \
    LIB_FILES='$(TOP_LIBS)' TECH_LEF=$(TECH_LEF) CELL_LEFS='$(call cell_lefs,$(TOP_VT))' \
    MACRO_LEFS='$(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF)/$(sram).lef) $(TOP_LANE_LEF)' \
    PLATFORM_DIR=$(ASAP7) TAP_CELL=TAPCELL_ASAP7_75t_$(call vt_tag,$(firstword $(TOP_VT))) \
    DONT_USE='$(DONT_USE)' LANE_AREA=$(TOP_LANE_AREA) CORE_UTILISATION=$(TOP_CORE_UTILISATION) \
    TAP_SHARE=$(TOP_TAP_SHARE) REPAIR_SHARE=$(TOP_REPAIR_SHARE) CORE_MARGIN=$(TOP_CORE_MARGIN) \
    MACRO_HALO=$(TOP_MACRO_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) CHANNEL_LEAST=$(TOP_CHANNEL_LEAST) \
    SEED_COLUMN=$(TOP_SEED_COLUMN) NODE_COLUMN=$(TOP_NODE_COLUMN) PAIR_COLUMN=$(TOP_PAIR_COLUMN) \
    NODE_TAGS_GAP=$(TOP_NODE_TAGS_GAP) WEST_PIN_PITCH=$(TOP_WEST_PIN_PITCH) PIN_ORDER=$(TOP_PIN_ORDER) \
    SEED_TAGS='$(TOP_SEED_TAGS)' NODE_TAGS='$(TOP_NODE_TAGS)' NODE_DATA='$(TOP_NODE_DATA)' \
    PAD_PAIRS='$(TOP_PAD_PAIRS)' HELD_PAIRS='$(TOP_HELD_PAIRS)' \
    BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

TOP_COMMON := flow/common/stage.tcl $(TOP_SDC) $(TOP_FUNC_SDC) $(wildcard $(TOP_LANE_LIB))

.PHONY: top-synth top-floorplan top-place top-picture top-checks clean-top

# top synthesis

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP)/stamps/synth.md5
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth/rtl.f
	$(call synthesize,$(top_synth_env),$(TOP)/synth/synth.log)
	$(call refuse_unmatched,$(TOP)/synth/synth.log)

$(TOP)/stamps/synth.md5: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(wildcard $(TOP_LANE_LIB)) FORCE
	$(call stamp,$(TOP_LIBS) $(DONT_USE))

# top layout

$(TOP_PIN_ORDER): scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --list $@

$(TOP)/1_floorplan.odb: $(TOP)/stamps/1_floorplan.md5
	$(call layout_stage,$(top_env),flow/top/1_floorplan.tcl,$(TOP)/logs/1_floorplan.log)
	$(call refuse_unmatched,$(TOP)/logs/1_floorplan.log)

$(TOP)/stamps/1_floorplan.md5: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_PIN_ORDER) flow/top/1_floorplan.tcl \
    $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/2_pdn.odb: $(TOP)/stamps/2_pdn.md5
	$(call layout_stage,$(top_env),flow/top/2_pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/stamps/2_pdn.md5: $(TOP)/1_floorplan.odb flow/top/2_pdn.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/3_gplace.odb: $(TOP)/stamps/3_gplace.md5
	$(call layout_stage,$(top_env),flow/top/3_gplace.tcl,$(TOP)/logs/3_gplace.log)

$(TOP)/stamps/3_gplace.md5: $(TOP)/2_pdn.odb flow/top/3_gplace.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/4_place.odb: $(TOP)/stamps/4_place.md5
	$(call layout_stage,$(top_env),flow/top/4_place.tcl,$(TOP)/logs/4_place.log)

$(TOP)/stamps/4_place.md5: $(TOP)/3_gplace.odb flow/top/4_place.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

top-floorplan: $(TOP)/2_pdn.odb
top-place: $(TOP)/4_place.odb

# top checks for CI: the flow through placement and its own checks

top-checks: $(TOP)/4_place.odb
	$(call layout_stage,$(top_env) STAGE=4_place,flow/common/ci_checks.tcl,$(TOP)/logs/ci_checks.log)
	$(call refuse_unmatched,$(TOP)/logs/ci_checks.log)

# The picture is drawn by OpenROAD itself, from the stage's DEF.
top-picture: $(TOP)/4_place.odb
	@env $(top_env) STAGE=4_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	@cp $(TOP)/4_place.png $(TOP)/place.png
	@echo "picture: $(TOP)/place.png"

clean-top:
	rm -rf $(TOP)
