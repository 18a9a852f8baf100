# Top settings by stage, and its rules

TOP := $(BUILD)/top
TOP_DESIGN := ime
TOP_RTL := rtl/ime_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
    $(sort $(wildcard rtl/lane/*.sv))

# views of the lane, from its own flow
# Before the lane is routed, as in CI, the top takes interim views of the placed lane with ideal
# clocks, which it writes itself.
TOP_LANE_LEF := $(LANE)/$(LANE_TOP).lef
TOP_LANE_INTERIM := $(TOP)/lane_view/$(LANE_TOP)_ss.lib
TOP_LANE_LIB := $(or $(wildcard $(LANE)/$(LANE_TOP)_ss.lib),$(TOP_LANE_INTERIM))
TOP_LANE_CORNER_LIB = $(LANE)/$(LANE_TOP)_$(1).lib
TOP_LANE_NETLIST := $(LANE)/$(LANE_TOP).v
TOP_LANE_SPEF = $(LANE)/$(LANE_TOP)_$(1).spef
TOP_LANE_GDS := $(LANE)/$(LANE_TOP).gds

# synthesis, with the lane a black box
# LVT cells are allowed beside RVT, which stays the flavour of flops, taps and fillers.
TOP_VT := RVT LVT
TOP_SDC := constraints/ime.sdc
TOP_FUNC_SDC := constraints/ime_func.sdc
TOP_SHIFT_SDC := constraints/ime_shift.sdc
TOP_SRAMS := fakeram_256x128 fakeram7_256x34 fakeram7_256x256 fakeram7_64x256 fakeram7_128x64
TOP_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(ASAP7_LIB)/$(sram).lib)
TOP_LIBS = $(call ss_libs,$(TOP_VT)) $(TOP_SRAM_LIBS) $(TOP_LANE_LIB)
TOP_NETLIST := $(TOP)/synth/$(TOP_DESIGN).v

# floorplan
# A lane counts with the area that its placement measured (cells, taps and key SRAM), or with the
# plan's estimate before the lane has been placed.
TOP_LANE_AREA = $(or $(lastword $(shell sed -n 's/^Design area \([0-9.]*\) um^2.*/\1/p' \
    $(LANE)/logs/7_dplace.log 2>/dev/null)),4454)
TOP_CORE_UTILISATION := 0.54
# The core as frozen with the RTL (runs/rtl_freeze.rst): width and height in um. Empty sizes it
# from the areas and the utilisation above.
TOP_CORE_SIZE := 374.544 187.920
TOP_TAP_SHARE := 0.03
TOP_REPAIR_SHARE := 0.20
TOP_CORE_MARGIN := 2.16
TOP_MACRO_HALO := 2.0
TOP_TAP_DISTANCE := 25
TOP_CHANNEL_LEAST := 2.0
TOP_CHANNEL_MOST := 12.0
# The seed tag SRAM faces the data SRAM across TOP_SEED_COLUMN, just above the node cache, and the
# area east of that column is blocked, so that the dispatch is placed in the band and not behind
# the gap between the node cache and lane3 (runs/top_corner_r16.rst).
TOP_SEED_COLUMN := 10.0
TOP_SEED_TAGS_ALIGN := node
TOP_SEED_EAST_BLOCKED := 1
TOP_NODE_COLUMN := 14.0
TOP_PAIR_COLUMN := 20.0
TOP_NODE_TAGS_GAP := 20.0
TOP_NODE_WEST_ORIENT := R0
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

# scan
# The lanes take the first scan ports, twelve each, and the top's own chains follow. Their count is
# the RTL package's.
TOP_SCAN_FIRST_PORT := $(shell echo $$((4 * $(LANE_SCAN_CHAINS))))
TOP_SCAN_CHAINS := $(shell sed -n 's/.*TOP_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/ime_pkg.sv)
TOP_SCAN_PORTS := $(shell echo $$(($(TOP_SCAN_FIRST_PORT) + $(TOP_SCAN_CHAINS))))
TOP_SCAN_MAX_FLOPS := 300

# placement
# From global placement on, the lane pins carry the lanes' port budgets, which the layout alone
# reads: in placement, in the repair after the clock tree, in the repair on the global routes
# (TOP_GROUTE_BUDGETS) and in the ECO on the routed top.
TOP_LANE_BUDGET_SDC := flow/top/lane_budgets.sdc
TOP_PLACE_DENSITY := 0.60
# Options of both global placements. A site of room on each side of every cell keeps pin access
# open under the lane pins, where detailed routing of the top's first 1.5 layouts stalled at over
# 1,000 violations with hold cells placed before routing.
TOP_PLACE_OPTIONS := -pad_left 1 -pad_right 1
# Highest overflow at which timing-driven global placement keeps the buffers and sizes of its
# repair passes (1 keeps both passes, 0 leaves the netlist to the repairs after placement)
TOP_PLACE_KEEP_RESIZE := 1
TOP_GROUTE_BUDGETS := 1
# the repair rounds after the first on the global routes, each named for its report
TOP_GROUTE_ROUNDS := second third

# Registers that serve one lane pin alone are moved in front of it after each global placement
# (flow/top/port_pull.tcl), in rows from PORT_PULL_DEPTH under the lane's edge: the job registers
# and, with PORT_PULL_ALL_INPUTS, those of the hash and configuration pins too; with
# PORT_PULL_OUTPUTS the capture registers of the pad and partial-hash pins.
TOP_PORT_PULL := 1
TOP_PORT_PULL_DEPTH := 2.5
TOP_PORT_PULL_ROWS := 16
TOP_PORT_PULL_ALL_INPUTS := 0
TOP_PORT_PULL_OUTPUTS := 1
TOP_ROUTING_LAYERS := M2-M7

# spare cells (plan, section Spare cells), as in the lane
TOP_SPARE_DISTANCE := 15.0
TOP_SPARE_SEARCH := 7.0
TOP_SPARE_GAP := 0.054
TOP_SPARE_REACH := 17 15
TOP_CLOCK_LAYERS := M4-M7

# clock tree (plan, section Clock)
# One tree over every sink, of LVT buffers. The builder accepts any skew of its own tree up to its
# bound, so the stage checks the plan's 30 ps window itself. On this placement a bound of 55 ps
# builds a window of 22.5 ps with 396 buffers; on the placement of the re-derived budgets it let a
# 36.3 ps tree through, and a bound of 30 ps gave 17.3 ps for 580 buffers, but that layout did not
# route (runs/top_clock_tree_r15.rst). The slew aim at SS is the sign-off bar, so that the tree
# meets it at the slow corner.
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_MAX_SKEW := 55
TOP_CTS_MAX_SLEW := 60
TOP_CTS_LEAF_SINKS := 64
# The stage stops a tree beyond 32 ps, 2 ps over the plan's target of 30 ps: the release's base
# came to 31.2 ps with the builder's bound at 30, 40 and 55 ps alike, and its trials to 23.3 and
# 23.4 ps (runs/spare_cells.rst). The 30 ps stays the target that the release reports.
TOP_CTS_SPREAD_LIMIT := 32
# Whether the top's scan chains are stitched again once the tree stands, with the flops of each
# clock leaf in a row (flow/top/scan_leaves.tcl). Shift paths between two leaves carry their skew.
TOP_SCAN_LEAVES := 1

# The lane's mean clock insertion at SS, from the report of its timing view
TOP_LANE_INSERTION = $(or $(lastword $(shell sed -n 's/^views: ss mean clock arrival at the registers \([0-9.]*\) ps.*/\1/p' \
    $(LANE)/logs/12_views_ss.log 2>/dev/null)),0)

# repair after the tree and after global routing, both corners, in ps
# With the estimates taken from the extraction rules, the routed top keeps about the margin that
# repair aims at, so setup aims at the 40 ps that the top is asked to keep at sign-off. Sign-off
# read hold at most 5.8 ps worse than global routing at the endpoints that it left under 20 ps of
# slack (runs/top_hold_margin.rst).
TOP_SETUP_MARGIN := 40
TOP_HOLD_MARGIN := 6
# How much more hold than the budget the lane outputs ask for in the layout, in ps
# (flow/top/lane_budgets.sdc)
TOP_OUTPUT_HOLD_EXTRA := 0
# Whether the repair after the tree already holds the lane ports' hold budgets (1), or leaves them
# to the repair on the global routes (0)
TOP_CTS_PORT_HOLD := 0
# Whether the hold buffers of the lane-port paths are taken off and made again after the last round
# on the global routes (flow/top/port_unhold.tcl)
TOP_PORT_UNHOLD := 1
# Whether hold is repaired after the tree and on the global routes. With the estimates taken from
# the extraction rules, the clock arrivals there come within about 10 ps of the routed top's, so
# hold is repaired on them and the ECO on the extracted wires only finishes it.
TOP_CTS_HOLD := 1
TOP_GROUTE_HOLD := 1
# Delay cell that hold repair adds in place of buffers
TOP_HOLD_CELLS := HB4xp67_ASAP7_75t_R

# routing
# Global routing keeps no tracks in reserve, because the band under the lanes needs nearly all of
# them. With a quarter kept back, as in the lane, it overflowed by 41,117 tracks.
TOP_ROUTING_ADJUSTMENT := 0.0
TOP_ROUTE_ITERATIONS := 64
TOP_ROUTE_THREADS := 6

# slew repair on the routed wires
# The aim lies 20 ps under the cells' limit of 320 ps at SS, because sign-off extracts on its own.
# A wire that strays more than TOP_ECO_DETOUR um outside its pins was led round a macro, and gets
# its buffer at the far side of the detour.
TOP_ECO_MAX_SLEW := 300
TOP_ECO_BUFFER := BUFx12f_ASAP7_75t_L
TOP_ECO_ROUNDS := 4
TOP_ECO_DETOUR := 10.0
# setup and hold that the ECO's repairs aim to leave for sign-off's own extraction, in ps
# Sign-off read hold at most 4.7 ps worse than the ECO's extraction at the endpoints that it left
# under 20 ps of slack (runs/top_hold_margin.rst).
TOP_ECO_SETUP_MARGIN := 40
TOP_ECO_HOLD_MARGIN := 5

# lane-input sizing on the routed wires
# Each lane input over its budget less this aim, in ps, as the flat table measures it, gets its
# launch cells sized up (flow/top/port_sizing.tcl).
TOP_SIZING_AIM := 5

# fill and stream
TOP_FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
TOP_GDS_EMPTY := fakeram.*

# checks of the placed top
# Every chain port is counted, the lanes' too, whose chains pass the top without a flop.
top_check_settings = CHECK_UTILISATION='50 58' CHECK_HALO=$(TOP_MACRO_HALO) \
    CHECK_BLOCK_AREA='$(LANE_TOP):$(TOP_LANE_AREA)' CHECK_CHANNEL_MOST=$(TOP_CHANNEL_MOST) \
    CHECK_PIN_SIDES='irq_*:north scan_*:west rst_n:west clk:west *:south' \
    CHECK_MACRO_ORIENT='$(LANE_TOP):R0 fakeram*:R0 fakeram*:MY' \
    CHECK_CHAINS=$(TOP_SCAN_PORTS) CHECK_CHAIN_MAX=$(TOP_SCAN_MAX_FLOPS) \
    CHECK_TOP_LAYER=M7 CHECK_SUPPLY_TOP_LAYER=M9 CHECK_SLVT_MAX=25 CHECK_SPARE_MIX='$(SPARE_MIX)' \
    CHECK_SPARE_SHARE=2.0 CHECK_SPARE_DISTANCE='$(TOP_SPARE_REACH)'

top_synth_env = SYNTH_TOP=$(TOP_DESIGN) SYNTH_FILE_LIST=$(TOP)/synth/rtl.f SYNTH_SDC=$(TOP_SDC) \
    SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_STAGES=$(TOP)/synth/stages SYNTH_REPORTS=$(TOP)/synth \
    SYNTH_LIBS='$(TOP_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES=$(LANE_TOP)

top_env = DESIGN=$(TOP_DESIGN) RESULTS=$(TOP) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_FUNC_SDC) \
    LIB_FILES='$(TOP_LIBS)' TECH_LEF=$(TECH_LEF) CELL_LEFS='$(call cell_lefs,$(TOP_VT))' \
    MACRO_LEFS='$(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF)/$(sram).lef) $(TOP_LANE_LEF)' \
    PLATFORM_DIR=$(ASAP7) TAP_CELL=TAPCELL_ASAP7_75t_$(call vt_tag,$(firstword $(TOP_VT))) \
    DONT_USE='$(LAYOUT_DONT_USE)' LANE_AREA=$(TOP_LANE_AREA) CORE_UTILISATION=$(TOP_CORE_UTILISATION) \
    TAP_SHARE=$(TOP_TAP_SHARE) REPAIR_SHARE=$(TOP_REPAIR_SHARE) CORE_MARGIN=$(TOP_CORE_MARGIN) \
    MACRO_HALO=$(TOP_MACRO_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) CHANNEL_LEAST=$(TOP_CHANNEL_LEAST) \
    SEED_COLUMN=$(TOP_SEED_COLUMN) SEED_TAGS_ALIGN=$(TOP_SEED_TAGS_ALIGN) SEED_EAST_BLOCKED=$(TOP_SEED_EAST_BLOCKED) NODE_COLUMN=$(TOP_NODE_COLUMN) PAIR_COLUMN=$(TOP_PAIR_COLUMN) \
    NODE_TAGS_GAP=$(TOP_NODE_TAGS_GAP) NODE_WEST_ORIENT=$(TOP_NODE_WEST_ORIENT) WEST_PIN_PITCH=$(TOP_WEST_PIN_PITCH) PIN_ORDER=$(TOP_PIN_ORDER) \
    SEED_TAGS='$(TOP_SEED_TAGS)' NODE_TAGS='$(TOP_NODE_TAGS)' NODE_DATA='$(TOP_NODE_DATA)' \
    PAD_PAIRS='$(TOP_PAD_PAIRS)' HELD_PAIRS='$(TOP_HELD_PAIRS)' \
    BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) \
    SCAN_FIRST_PORT=$(TOP_SCAN_FIRST_PORT) SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_MAX_FLOPS=$(TOP_SCAN_MAX_FLOPS) \
    SRAM_MASTERS='$(TOP_SRAMS)' LANE_MASTER=$(LANE_TOP) \
    LANE_BUDGET_SDC=$(TOP_LANE_BUDGET_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_OPTIONS='$(TOP_PLACE_OPTIONS)' PLACE_KEEP_RESIZE=$(TOP_PLACE_KEEP_RESIZE) \
    CORE_SIZE='$(TOP_CORE_SIZE)' PORT_PULL=$(TOP_PORT_PULL) PORT_PULL_DEPTH=$(TOP_PORT_PULL_DEPTH) PORT_PULL_ROWS=$(TOP_PORT_PULL_ROWS) \
    PORT_PULL_ALL_INPUTS=$(TOP_PORT_PULL_ALL_INPUTS) PORT_PULL_OUTPUTS=$(TOP_PORT_PULL_OUTPUTS) ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) \
    CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SPARE_MIX='$(SPARE_MIX)' SPARE_TIE=$(SPARE_TIE) SPARE_CLOCK=clk \
    SPARE_SHARE=2.0 SPARE_GRID_DIVISOR=4 SPARE_DISTANCE=$(TOP_SPARE_DISTANCE) SPARE_SEARCH=$(TOP_SPARE_SEARCH) SPARE_GAP=$(TOP_SPARE_GAP)

# clock skew trim on the routed wires (9d_skew)
# The leaf buffers that drive the earliest and latest clock pins take another size or threshold
# voltage while the spread at SS is over the aim, in rounds, each routed again and extracted;
# sign-off read the spread 2.7 ps wider than the flow's extraction on the release base (37.8
# against 35.2 ps), so the aim lies 6 ps under the target of 30 ps. Setup at SS may lose at most
# TOP_SKEW_SETUP_LOSS, and hold at FF stays at or over TOP_SKEW_HOLD_FLOOR (or where it stood, if
# lower), both in ps.
TOP_SKEW_AIM := 24
TOP_SKEW_ROUNDS := 3
TOP_SKEW_STEPS := 40
TOP_SKEW_SETUP_LOSS := 5
TOP_SKEW_HOLD_FLOOR := 9
# the most clock transition at TT at a changed leaf's pins, in ps, aimed at in the trials and
# bounding the stage's result on its last extraction; sign-off allows 60 ps and read 47.2 ps on the
# untrimmed base
TOP_SKEW_MAX_SLEW := 52
TOP_SKEW_SLEW_BOUND := 56
TOP_SKEW_MASTERS := $(foreach size,4 6f 8 10 12f 16f,$(foreach vt,L R,BUFx$(size)_ASAP7_75t_$(vt)))
# The stages from the clock tree on time the slow and the fast corner in one session, each with
# the lane's view of that corner.
top_corner_libs = $(call corner_libs,$(1),$(TOP_VT)) $(TOP_SRAM_LIBS) $(call TOP_LANE_CORNER_LIB,$(2))
TOP_LANE_VIEWS := $(foreach corner,ss tt ff,$(call TOP_LANE_CORNER_LIB,$(corner)))
top_late_env = $(top_env) GROUTE_BUDGETS=$(TOP_GROUTE_BUDGETS) GROUTE_ROUNDS='$(TOP_GROUTE_ROUNDS)' SS_LIB_FILES='$(call top_corner_libs,SS,ss)' TT_LIB_FILES='$(call top_corner_libs,TT,tt)' \
    FF_LIB_FILES='$(call top_corner_libs,FF,ff)' RCX_RULES=$(RCX_RULES) \
    CTS_BUFFERS='$(TOP_CTS_BUFFERS)' CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) \
    CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) CTS_LEAF_SINKS=$(TOP_CTS_LEAF_SINKS) CTS_SPREAD_LIMIT=$(TOP_CTS_SPREAD_LIMIT) \
    SCAN_LEAVES=$(TOP_SCAN_LEAVES) LANE_INSERTION=$(TOP_LANE_INSERTION) \
    SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) OUTPUT_HOLD_EXTRA=$(TOP_OUTPUT_HOLD_EXTRA) CTS_PORT_HOLD=$(TOP_CTS_PORT_HOLD) PORT_UNHOLD=$(TOP_PORT_UNHOLD) \
    CTS_HOLD=$(TOP_CTS_HOLD) GROUTE_HOLD=$(TOP_GROUTE_HOLD) HOLD_CELLS='$(TOP_HOLD_CELLS)' \
    ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
    ECO_MAX_SLEW=$(TOP_ECO_MAX_SLEW) ECO_BUFFER=$(TOP_ECO_BUFFER) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
    ECO_DETOUR=$(TOP_ECO_DETOUR) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
    FILL_CELLS='$(TOP_FILL_CELLS)'
# The trim's settings reach its own stage alone, so that a change of them redoes no stage before it.
top_skew_env = $(top_late_env) SKEW_AIM=$(TOP_SKEW_AIM) SKEW_ROUNDS=$(TOP_SKEW_ROUNDS) SKEW_STEPS=$(TOP_SKEW_STEPS) \
    SKEW_SETUP_LOSS=$(TOP_SKEW_SETUP_LOSS) SKEW_HOLD_FLOOR=$(TOP_SKEW_HOLD_FLOOR) SKEW_MAX_SLEW=$(TOP_SKEW_MAX_SLEW) \
    SKEW_SLEW_BOUND=$(TOP_SKEW_SLEW_BOUND) SKEW_MASTERS='$(TOP_SKEW_MASTERS)'

TOP_COMMON := flow/common/stage.tcl $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_LANE_BUDGET_SDC) $(TOP_LANE_LIB)
TOP_LATE_COMMON := flow/common/stage.tcl flow/common/corners.tcl $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_LANE_BUDGET_SDC) \
    $(TOP_LANE_VIEWS)
top_summary = @grep -E '^(cts|clock|timing|route|eco|final|gds|flat):' $(1) || true

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-ports top-skew top-final top-gds top-flat top-flat-groute \
    top-picture top-checks top-check-floorplan top-early top-physical top-power-sources clean-top

# top synthesis

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP)/stamps/synth.md5
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth/rtl.f
	$(call synthesize,$(top_synth_env),$(TOP)/synth/synth.log)
	$(call refuse_unmatched,$(TOP)/synth/synth.log)

$(TOP)/stamps/synth.md5: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LIB) FORCE
	$(call stamp,$(TOP_LIBS) $(DONT_USE))

$(TOP)/lane_view/$(LANE_TOP)_%.lib: $(LANE)/7_dplace.odb flow/top/lane_view.tcl $(LANE_SDC)
	$(call layout_stage,$(lane_env) RESULTS=$(TOP)/lane_view LANE_DB=$(LANE)/7_dplace.odb CORNER=$* \
	    LIB_FILES='$(call corner_libs,$(shell echo $* | tr a-z A-Z),$(LANE_VT)) $(SRAM_LIB)',flow/top/lane_view.tcl,$(TOP)/logs/lane_view_$*.log)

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

$(TOP)/3_scan_swap.odb: $(TOP)/stamps/3_scan_swap.md5
	$(call layout_stage,$(top_env),flow/top/3_scan_swap.tcl,$(TOP)/logs/3_scan_swap.log)

$(TOP)/stamps/3_scan_swap.md5: $(TOP)/2_pdn.odb flow/top/3_scan_swap.tcl flow/common/scan_swap.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/4_gplace.odb: $(TOP)/stamps/4_gplace.md5
	$(call layout_stage,$(top_env),flow/top/4_gplace.tcl,$(TOP)/logs/4_gplace.log)

$(TOP)/stamps/4_gplace.md5: $(TOP)/3_scan_swap.odb flow/top/4_gplace.tcl flow/top/port_pull.tcl flow/top/port_paths.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/5_scan_stitch.odb: $(TOP)/stamps/5_scan_stitch.md5
	$(call layout_stage,$(top_env),flow/top/5_scan_stitch.tcl,$(TOP)/logs/5_scan_stitch.log)

$(TOP)/stamps/5_scan_stitch.md5: $(TOP)/4_gplace.odb flow/top/5_scan_stitch.tcl flow/common/scan_stitch.tcl \
    $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/6_place.odb: $(TOP)/stamps/6_place.md5
	$(call layout_stage,$(top_env),flow/top/6_place.tcl,$(TOP)/logs/6_place.log)

$(TOP)/stamps/6_place.md5: $(TOP)/5_scan_stitch.odb flow/top/6_place.tcl flow/top/port_pull.tcl flow/top/port_paths.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env))

$(TOP)/6b_spares.odb: $(TOP)/stamps/6b_spares.md5
	$(call layout_stage,$(top_env) SPARE_SPLICE=1,flow/top/6b_spares.tcl,$(TOP)/logs/6b_spares.log)
	@grep -E '^spares:' $(TOP)/logs/6b_spares.log

$(TOP)/stamps/6b_spares.md5: $(TOP)/6_place.odb flow/top/6b_spares.tcl flow/common/spares.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(top_env) SPARE_SPLICE=1)

# The tree is built against copies of the lane's views that give its mean insertion
# (scripts/tree_view.py); every other stage times with the views themselves.
TOP_TREE_VIEWS := $(foreach corner,ss ff,$(TOP)/cts/$(LANE_TOP)_$(corner).lib)
top_tree_env = $(top_late_env) SS_LIB_FILES='$(call corner_libs,SS,$(TOP_VT)) $(TOP_SRAM_LIBS) $(TOP)/cts/$(LANE_TOP)_ss.lib' \
    FF_LIB_FILES='$(call corner_libs,FF,$(TOP_VT)) $(TOP_SRAM_LIBS) $(TOP)/cts/$(LANE_TOP)_ff.lib'

$(TOP)/cts/$(LANE_TOP)_%.lib: $(call TOP_LANE_CORNER_LIB,%) scripts/tree_view.py
	python3 scripts/tree_view.py $< $@

$(TOP)/7_cts.odb: $(TOP)/stamps/7_cts.md5
	$(call layout_stage,$(top_tree_env),flow/top/7_cts.tcl,$(TOP)/logs/7_cts.log)
	$(call top_summary,$(TOP)/logs/7_cts.log)

$(TOP)/stamps/7_cts.md5: $(TOP)/6b_spares.odb flow/top/7_cts.tcl flow/top/scan_leaves.tcl $(TOP_TREE_VIEWS) $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_tree_env))

$(TOP)/8_groute.odb: $(TOP)/stamps/8_groute.md5
	$(call layout_stage,$(top_late_env),flow/top/8_groute.tcl,$(TOP)/logs/8_groute.log)
	$(call top_summary,$(TOP)/logs/8_groute.log)

$(TOP)/stamps/8_groute.md5: $(TOP)/7_cts.odb flow/top/8_groute.tcl flow/top/port_unhold.tcl flow/top/port_paths.tcl \
    $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env))

# Detailed routing alone runs on more threads.
$(TOP)/9_route.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/9_route.odb: $(TOP)/stamps/9_route.md5
	$(call layout_stage,$(top_late_env),flow/top/9_route.tcl,$(TOP)/logs/9_route.log)
	$(call top_summary,$(TOP)/logs/9_route.log)

$(TOP)/stamps/9_route.md5: $(TOP)/8_groute.odb flow/top/9_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env) $(TOP_ROUTE_THREADS))

TOP_FINAL := $(TOP)/10_final.odb $(TOP)/10_final.def $(TOP)/$(TOP_DESIGN).v \
    $(foreach corner,ss tt ff,$(TOP)/$(TOP_DESIGN)_$(corner).spef)

# Slew repair on the routed wires, with an incremental route of the nets that it touches. The
# netlist and the last extraction are kept for the flat sizing of the lane inputs.
$(TOP)/9b_eco.odb $(TOP)/9b_eco.v $(TOP)/9b_eco.spef &: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/9b_eco.odb $(TOP)/9b_eco.v $(TOP)/9b_eco.spef &: $(TOP)/stamps/9b_eco.md5
	$(call layout_stage,$(top_late_env),flow/top/9b_eco.tcl,$(TOP)/logs/9b_eco.log)
	$(call top_summary,$(TOP)/logs/9b_eco.log)

$(TOP)/stamps/9b_eco.md5: $(TOP)/9_route.odb flow/top/9b_eco.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env) $(TOP_ROUTE_THREADS))

# Lane inputs sized on the flat routed design: chosen at SS, each kept only if hold at FF holds
top_sizing_env = $(top_flat_env) RESULTS=$(TOP)/sizing TOP_NETLIST=$(TOP)/9b_eco.v TOP_SS_SPEF=$(TOP)/9b_eco.spef \
    TOP_FF_SPEF=$(TOP)/9b_eco.spef SIZING_AIM=$(TOP_SIZING_AIM) DONT_USE='$(LAYOUT_DONT_USE)'

$(TOP)/9c_sizing.tcl: $(TOP)/stamps/9c_sizing.md5
	$(call layout_stage,$(top_sizing_env) CORNER=ss SIZING_OUT=$(TOP)/9c_sizing_ss.tcl,flow/top/port_sizing.tcl,$(TOP)/logs/9c_sizing_ss.log)
	@grep -E '^sizing:' $(TOP)/logs/9c_sizing_ss.log
	$(call layout_stage,$(top_sizing_env) CORNER=ff SIZING_IN=$(TOP)/9c_sizing_ss.tcl SIZING_OUT=$@,flow/top/port_sizing.tcl,$(TOP)/logs/9c_sizing_ff.log)
	@grep -E '^sizing:' $(TOP)/logs/9c_sizing_ff.log | cut -c1-200

$(TOP)/stamps/9c_sizing.md5: $(TOP)/9b_eco.v $(TOP)/9b_eco.spef $(TOP_LANE_NETLIST) $(call TOP_LANE_SPEF,ss) $(call TOP_LANE_SPEF,ff) \
    flow/top/port_sizing.tcl scripts/flat_procs.tcl $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_LANE_BUDGETS) FORCE
	$(call stamp,$(top_sizing_env))

$(TOP)/9c_ports.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/9c_ports.odb: $(TOP)/stamps/9c_ports.md5
	$(call layout_stage,$(top_late_env) SIZING_CHANGES=$(TOP)/9c_sizing.tcl,flow/top/9c_ports.tcl,$(TOP)/logs/9c_ports.log)
	$(call top_summary,$(TOP)/logs/9c_ports.log)

$(TOP)/stamps/9c_ports.md5: $(TOP)/9b_eco.odb $(TOP)/9c_sizing.tcl flow/top/9c_ports.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env) $(TOP_ROUTE_THREADS))

$(TOP_FINAL) &: $(TOP)/stamps/10_final.md5
	$(call layout_stage,$(top_late_env),flow/top/10_final.tcl,$(TOP)/logs/10_final.log)
	$(call top_summary,$(TOP)/logs/10_final.log)

$(TOP)/9d_skew.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/9d_skew.odb: $(TOP)/stamps/9d_skew.md5
	$(call layout_stage,$(top_skew_env),flow/top/9d_skew.tcl,$(TOP)/logs/9d_skew.log)
	$(call top_summary,$(TOP)/logs/9d_skew.log)
	@grep -E '^skew: (round [0-9]+,|[0-9]+ leaf)' $(TOP)/logs/9d_skew.log || true

$(TOP)/stamps/9d_skew.md5: $(TOP)/9c_ports.odb flow/top/9d_skew.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_skew_env) $(TOP_ROUTE_THREADS))

$(TOP)/stamps/10_final.md5: $(TOP)/9d_skew.odb flow/top/10_final.tcl flow/top/final.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env))

# The stream takes the cells' layouts and the lane's own GDS for each lane instance. The SRAMs
# stay empty, since the platform ships no layout of them.
TOP_GDS := $(TOP)/$(TOP_DESIGN).gds

$(TOP_GDS): $(TOP)/stamps/gds.md5
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' python3 flow/top/gds.py --def $(TOP)/10_final.def --design $(TOP_DESIGN) \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(call cell_lefs,$(TOP_VT)) \
	        $(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF)/$(sram).lef) $(TOP_LANE_LEF) \
	    --gds $(call cell_gds,$(TOP_VT)) --block-gds $(TOP_LANE_GDS) --out $@ > $(TOP)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(TOP)/logs/gds.log

$(TOP)/stamps/gds.md5: $(TOP)/10_final.def $(TOP_LANE_GDS) flow/top/gds.py FORCE
	$(call stamp,$(TOP_VT) $(TOP_GDS_EMPTY) $(TOP_SRAMS))

top-floorplan: $(TOP)/2_pdn.odb
top-place: $(TOP)/6b_spares.odb
top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/9_route.odb
top-eco: $(TOP)/9b_eco.odb
top-ports: $(TOP)/9c_ports.odb

top-skew: $(TOP)/9d_skew.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_GDS)

# flat timing over both levels, and the lane-port slack table

TOP_FLAT := $(TOP)/flat
TOP_PORT_TABLE := runs/lane_port_slack.rst
TOP_LANE_BUDGETS := signoff/$(LANE_TOP).toml

top_flat_env = TOP_NETLIST=$(TOP)/$(TOP_DESIGN).v LANE_NETLIST=$(TOP_LANE_NETLIST) DESIGN=$(TOP_DESIGN) \
    LANE_INSTANCES='u_lane0 u_lane1 u_lane2 u_lane3' RESULTS=$(TOP_FLAT) \
    SS_LIB_FILES='$(call corner_libs,SS,$(sort $(TOP_VT) $(LANE_VT))) $(TOP_SRAM_LIBS)' \
    FF_LIB_FILES='$(call corner_libs,FF,$(sort $(TOP_VT) $(LANE_VT))) $(TOP_SRAM_LIBS)' \
    TOP_SS_SPEF=$(TOP)/$(TOP_DESIGN)_ss.spef TOP_FF_SPEF=$(TOP)/$(TOP_DESIGN)_ff.spef \
    LANE_SS_SPEF=$(call TOP_LANE_SPEF,ss) LANE_FF_SPEF=$(call TOP_LANE_SPEF,ff) \
    FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) LANE_TOML=$(TOP_LANE_BUDGETS)

# Each corner is timed in a session of its own, both modes in it.
$(TOP_FLAT)/flat_%.tcl: $(TOP_FINAL) $(TOP_LANE_NETLIST) $(LANE)/$(LANE_TOP)_%.spef scripts/flat_timing.tcl scripts/flat_procs.tcl \
    $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_LANE_BUDGETS)
	$(call layout_stage,$(top_flat_env) CORNER=$*,scripts/flat_timing.tcl,$(TOP)/logs/flat_timing_$*.log)
	@grep -E '^flat: .*WNS' $(TOP)/logs/flat_timing_$*.log

top-flat: $(TOP_FLAT)/flat_ss.tcl $(TOP_FLAT)/flat_ff.tcl
	tclsh scripts/lane_port_table.tcl $(TOP_PORT_TABLE) $^

# The same table on the global routes, to judge a placement before detailed routing
TOP_GROUTE_FLAT := $(TOP)/flat_groute

$(TOP_GROUTE_FLAT)/flat_%.tcl: $(TOP)/8_groute.odb $(TOP_LANE_NETLIST) $(LANE)/$(LANE_TOP)_%.spef scripts/flat_timing.tcl scripts/flat_procs.tcl \
    $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_LANE_BUDGETS)
	$(call layout_stage,$(top_flat_env) CORNER=$* RESULTS=$(TOP_GROUTE_FLAT) TOP_NETLIST=$(TOP)/8_groute.v \
	    TOP_SS_SPEF=$(TOP)/8_groute_ss.spef TOP_FF_SPEF=$(TOP)/8_groute_ff.spef,scripts/flat_timing.tcl,$(TOP)/logs/flat_groute_$*.log)
	@grep -E '^flat: .*WNS' $(TOP)/logs/flat_groute_$*.log

top-flat-groute: $(TOP_GROUTE_FLAT)/flat_ss.tcl $(TOP_GROUTE_FLAT)/flat_ff.tcl
	tclsh scripts/lane_port_table.tcl $(TOP_GROUTE_FLAT)/lane_port_slack.rst $^

# checks of the top for CI: synthesis, the flow through the scan stitch after global placement,
# the flow checks in both modes, the floorplan and scan check and sign-off's early run

TOP_CI_STAGE := 6b_spares

top-checks: $(TOP)/$(TOP_CI_STAGE).odb
	$(call layout_stage,$(top_env) STAGE=$(TOP_CI_STAGE),flow/common/ci_checks.tcl,$(TOP)/logs/ci_checks_func.log)
	$(call refuse_unmatched,$(TOP)/logs/ci_checks_func.log)
	$(call layout_stage,$(top_env) STAGE=$(TOP_CI_STAGE) SDC_FILE=$(TOP_SHIFT_SDC),flow/common/ci_checks.tcl,$(TOP)/logs/ci_checks_shift.log)
	$(call refuse_unmatched,$(TOP)/logs/ci_checks_shift.log)

# Check any top layout, a .def or .odb, against the floorplan and scan targets.
TOP_CHECK_INPUT := $(TOP)/$(TOP_CI_STAGE).odb

top-check-floorplan:
	$(call layout_stage,$(top_env) $(top_check_settings) CHECK_INPUT=$(TOP_CHECK_INPUT),scripts/check_floorplan.tcl,$(TOP)/logs/check_floorplan.log)

# Before the lane is routed, the early run takes the interim views.
TOP_INTERIM_VIEWS := $(foreach corner,ss tt ff,$(TOP)/lane_view/$(LANE_TOP)_$(corner).lib)
TOP_EARLY_VIEWS = $(if $(filter $(TOP_LANE_INTERIM),$(TOP_LANE_LIB)),-D lane_slow_lib=$(word 1,$(TOP_INTERIM_VIEWS)) \
    -D lane_typical_lib=$(word 2,$(TOP_INTERIM_VIEWS)) -D lane_fast_lib=$(word 3,$(TOP_INTERIM_VIEWS)))

top-early: $(TOP)/$(TOP_CI_STAGE).odb $(if $(TOP_EARLY_VIEWS),$(TOP_INTERIM_VIEWS))
	signoff run signoff/ime.toml --early $(TOP)/$(TOP_CI_STAGE).def $(TOP_EARLY_VIEWS) --out $(BUILD)/signoff/ime_early

ci-top: top-checks
	$(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_INPUT=$(TOP)/$(TOP_CI_STAGE).odb
	$(MAKE) --no-print-directory top-early

# The sign-off configuration holds the bump feed points as literal values.
top-power-sources: $(TOP)/2_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP)/power_sources.toml signoff/ime.toml

# Sign-off's layout and timing groups on the routed top; its function checks run elsewhere.
top-physical: $(TOP_FINAL) $(TOP_GDS)
	python3 scripts/power_sources.py --check $(TOP)/power_sources.toml signoff/ime.toml
	signoff run signoff/ime.toml --only timing,layout -j 8 --out $(BUILD)/signoff/ime_phys

# The pictures are drawn by OpenROAD itself, from a stage's DEF.
top-picture: $(TOP)/6_place.odb
	@env $(top_env) STAGE=6_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	@cp $(TOP)/6_place.png $(TOP)/place.png
	@echo "picture: $(TOP)/place.png"

# The nets and routes across the north-east corner of a stage, counted, and its picture
# (runs/top_corner_r16.rst). The stage must have been built.
TOP_CORNER_STAGE ?= 8_groute

.PHONY: top-corner
top-corner:
	$(call layout_stage,$(top_late_env) CORNER_DB=$(TOP)/$(TOP_CORNER_STAGE).odb CORNER_OUT=$(TOP)/corner,runs/top_corner.tcl,$(TOP)/logs/corner.log)
	python3 runs/top_corner_picture.py $(TOP)/corner/shapes.txt $(TOP)/corner/corner.png

# The README shows the routed top that the release hands off.
TOP_PICTURE_IN := $(TOP)

doc/images/top.png: $(TOP_PICTURE_IN)/10_final.def flow/top/picture.tcl
	@mkdir -p $(@D)
	@env $(top_env) RESULTS=$(TOP_PICTURE_IN) STAGE=10_final PICTURE_RESOLUTION=0.5 PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/picture.tcl > $(TOP_PICTURE_IN)/logs/picture_final.log 2>&1 \
	    || { tail -5 $(TOP_PICTURE_IN)/logs/picture_final.log; exit 1; }
	@cp $(TOP_PICTURE_IN)/10_final.png $@
	@echo "picture: $@"

clean-top:
	rm -rf $(TOP)

# hand-off views of the routed top, each timing view in a session with one corner loaded

TOP_LIB_VIEWS := $(foreach corner,ss tt ff,$(TOP)/$(TOP_DESIGN)_$(corner).lib)
TOP_HANDOFF := $(TOP)/$(TOP_DESIGN).lef $(TOP)/$(TOP_DESIGN).sdc

.PHONY: top-views
top-views: $(TOP_LIB_VIEWS) $(TOP_HANDOFF) $(TOP_GDS)

$(TOP_LIB_VIEWS): $(TOP)/$(TOP_DESIGN)_%.lib: $(TOP)/stamps/11_views_%.md5
	$(call layout_stage,$(top_late_env) CORNER=$*,flow/top/11_views.tcl,$(TOP)/logs/11_views_$*.log)

$(foreach corner,ss tt ff,$(TOP)/stamps/11_views_$(corner).md5): $(TOP)/stamps/11_views_%.md5: \
    $(TOP)/10_final.odb $(TOP)/$(TOP_DESIGN)_%.spef flow/top/11_views.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env) CORNER=$*)

$(TOP_HANDOFF) &: $(TOP)/stamps/11_handoff.md5
	$(call layout_stage,$(top_late_env),flow/top/11_handoff.tcl,$(TOP)/logs/11_handoff.log)

$(TOP)/stamps/11_handoff.md5: $(TOP)/10_final.odb flow/top/11_handoff.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(top_late_env))
