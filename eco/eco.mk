# Functional ECO on the routed top

# the change request: its name, its patches of rtl/ and tb/, its goals and ECO_METAL = 1 for a change
# made in metal alone on the spare cells, all given on the command line
ECO_NAME ?=
ECO_RTL_PATCH ?=
ECO_TB_PATCH ?=
ECO_GOALS ?=
ECO_METAL ?=

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_DESIGN := $(ECO)/design.json
ECO_DESIGN_NAME = $(TOP_DESIGN)-$(ECO_NAME)
ECO_NETLIST := $(ECO)/synth/$(TOP_DESIGN).v
ECO_SPARE_NETLIST := $(ECO)/synth_spares/$(TOP_DESIGN).v
ECO_PATCH_SOURCE := $(if $(ECO_METAL),$(ECO_SPARE_NETLIST),$(ECO_NETLIST))
# vectors that the solver chooses so that the changed logic differs in simulation
ECO_GUIDED := 96

ECO_TARGETS := eco-src eco-bench eco-function eco-synth eco-patch eco-layout eco-paths eco-frozen eco-frozen-check eco-views \
    eco-flat eco-checks eco-check-floorplan eco-config eco-config-check signoff-eco

# Refuse an ECO target without a patch before make looks at any stamp, because the stamps of an
# earlier ECO in $(ECO) could otherwise carry a stale copy forward. Every ECO recipe checks again.
eco_missing = $(if $(strip $(ECO_NAME)),,ECO_NAME) $(if $(strip $(ECO_RTL_PATCH)),,ECO_RTL_PATCH)
eco_require = $(if $(strip $(eco_missing)),$(error eco: no ECO given; set $(strip $(eco_missing)) on the command line \
    (flow guide, section Functional ECO on the routed top)))$(foreach patch,$(ECO_RTL_PATCH) $(ECO_TB_PATCH),$(if \
    $(wildcard $(patch)),,$(error eco: the patch $(patch) does not exist)))
eco_require_goals = $(eco_require)$(if $(strip $(ECO_GOALS)),,$(error eco: no goals given; set ECO_GOALS from the \
    change request, for example ECO_GOALS='cells_added=850 cells_removed=381 cells_moved=100 nets_rerouted=2500'))

ifneq ($(filter $(ECO_TARGETS) $(ECO)/%,$(MAKECMDGOALS)),)
$(eco_require)
endif
ifneq ($(filter eco-config signoff-eco,$(MAKECMDGOALS)),)
$(eco_require_goals)
endif

.PHONY: $(ECO_TARGETS)

# patched copies of the sources: the RTL alone for synthesis, the testbench beside it
ECO_RTL_COPY := $(ECO_SRC)/rtl.done

eco-src: $(ECO_DESIGN)

$(ECO)/stamps/src.md5: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(TOP_RTL) $(wildcard tb/*.sv) FORCE
	$(eco_require)
	$(call stamp,$(ECO_NAME))

$(ECO_RTL_COPY): $(ECO)/stamps/src.md5
	@rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	@cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_RTL_PATCH)
	@touch $@

$(ECO_DESIGN): $(ECO_RTL_COPY) design.json scripts/eco_design.py
	@rm -rf $(ECO_SRC)/tb
	@cp -r tb $(ECO_SRC)/
	$(if $(ECO_TB_PATCH),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_TB_PATCH))
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

# sign-off configuration of the patched top, written from the top's own
# A metal-only change keeps its configuration in signoff/, written from the top's by the same script,
# with a frozen table of its own (eco/NAME_frozen.toml) that keeps the base layers.
ECO_CONFIG := $(if $(ECO_METAL),signoff/$(TOP_DESIGN)_$(ECO_NAME).toml,$(ECO)/signoff/$(TOP_DESIGN)_eco.toml)
ECO_BENCH_CONFIG := $(ECO)/signoff/$(TOP_DESIGN)_eco_bench.toml
ECO_FROZEN ?= eco/$(ECO_NAME)_frozen.toml
eco_config = python3 scripts/eco_signoff.py signoff/$(TOP_DESIGN).toml --name $(ECO_DESIGN_NAME) --design $(ECO_DESIGN) \
    --top $(ECO)

$(ECO_BENCH_CONFIG): $(ECO_DESIGN) signoff/$(TOP_DESIGN).toml scripts/eco_signoff.py FORCE
	$(eco_require)
	@mkdir -p $(@D)
	$(eco_config) --out $@
	signoff validate $@

eco-config: signoff/$(TOP_DESIGN).toml scripts/eco_signoff.py
	$(eco_require_goals)
	@test -f $(ECO_FROZEN) || { echo "eco: $(ECO_FROZEN) does not exist; write it with make eco-frozen"; exit 1; }
	@mkdir -p $(dir $(ECO_CONFIG))
	$(eco_config) --frozen $(ECO_FROZEN) $(foreach goal,$(ECO_GOALS),--goal $(goal)) --out $(ECO_CONFIG)
	signoff validate $(ECO_CONFIG)

# The committed configuration of a metal-only change must be the one that the script writes now.
eco-config-check: signoff/$(TOP_DESIGN).toml scripts/eco_signoff.py
	$(eco_require_goals)
	@mkdir -p $(ECO)/signoff
	@$(eco_config) --frozen $(ECO_FROZEN) $(foreach goal,$(ECO_GOALS),--goal $(goal)) --out $(ECO)/signoff/check.toml > /dev/null
	@cmp -s $(ECO)/signoff/check.toml $(ECO_CONFIG) || { echo "eco: $(ECO_CONFIG) is not what make eco-config writes"; exit 1; }
	@echo "eco: $(ECO_CONFIG) is as written"

eco-bench: $(ECO_BENCH_CONFIG)
	signoff run $< --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP_DESIGN)_eco_bench

eco-function: $(ECO_BENCH_CONFIG)
	signoff run $< --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP_DESIGN)_eco_function

# synthesis of the patched top, with the top's own script and settings
ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(TOP_RTL))
eco_synth_env = $(eco_require) $(top_synth_env) SYNTH_FILE_LIST=$(ECO)/synth/rtl.f SYNTH_NETLIST=$(ECO_NETLIST) \
    SYNTH_STAGES=$(ECO)/synth/stages SYNTH_REPORTS=$(ECO)/synth

eco-synth: $(ECO_NETLIST) $(if $(ECO_METAL),$(ECO_SPARE_NETLIST))

# For a change in metal alone the patched RTL is synthesised once more from the spares' functions
# alone (and the registers, clock gates, ties and macros), and the patch copies its gates.
ECO_SPARE_ONLY = $(foreach entry,$(filter-out flop:%,$(SPARE_MIX)),$(word 2,$(subst :, ,$(entry)))) \
    DFFHQN*_ASAP7_75t_R ICG* TIE*_ASAP7_75t_R $(TOP_SRAMS) $(LANE_TOP)
eco_spare_synth_env = $(eco_synth_env) SYNTH_NETLIST=$(ECO_SPARE_NETLIST) SYNTH_STAGES= \
    SYNTH_REPORTS=$(ECO)/synth_spares SYNTH_ONLY='$(ECO_SPARE_ONLY)'

$(ECO_SPARE_NETLIST): $(ECO)/stamps/synth_spares.md5 $(ECO_NETLIST)
	@mkdir -p $(@D)
	$(call synthesize,$(eco_spare_synth_env),$(ECO)/synth_spares/synth.log)
	$(call refuse_unmatched,$(ECO)/synth_spares/synth.log)

$(ECO)/stamps/synth_spares.md5: $(ECO_RTL_COPY) $(ECO_RTL_PATCH) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LIB) FORCE
	$(call stamp,$(TOP_LIBS) $(DONT_USE) $(ECO_SPARE_ONLY))

$(ECO_NETLIST): $(ECO)/stamps/synth.md5
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL) > $(ECO)/synth/rtl.f
	$(call synthesize,$(eco_synth_env),$(ECO)/synth/synth.log)
	$(call refuse_unmatched,$(ECO)/synth/synth.log)

$(ECO)/stamps/synth.md5: $(ECO_RTL_COPY) $(ECO_RTL_PATCH) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LIB) FORCE
	$(call stamp,$(TOP_LIBS) $(DONT_USE))

# the patch: logic that differs, copied into the routed netlist, as edits of the database
# The added registers join a clock leaf of their unit but none that ECO_AVOID_LEAVES names (names
# or patterns of clock nets). List there the leaves that set the port register skew and those under
# the late trunk of the tree being patched, because an added register on them moves the skew.
ECO_AVOID_LEAVES ?=
ECO_PREFIX = eco_$(subst -,_,$(ECO_NAME))
ECO_EDITS := $(ECO)/patch/edits.tcl
ECO_PATCH_REPORT := $(ECO)/patch/patch.json

$(ECO_EDITS) $(ECO_PATCH_REPORT) &: $(ECO)/stamps/patch.md5
	$(eco_require)
	@mkdir -p $(ECO)/patch $(ECO)/logs
	@echo "eco: $(ECO_EDITS)"
	@python3 scripts/eco_patch.py --routed $(TOP)/$(TOP_DESIGN).v --new $(ECO_PATCH_SOURCE) --top $(TOP_DESIGN) \
	    --structure $(TOP_NETLIST) $(ECO_NETLIST) --guided $(ECO_GUIDED) --lib $(call ss_libs,$(TOP_VT)) \
	    --def-file $(TOP)/10_final.def \
	    --tcl $(ECO_EDITS) --report $(ECO_PATCH_REPORT) --prefix $(ECO_PREFIX) $(ECO_PATCH_CELLS) \
	    --avoid-leaves $(ECO_AVOID_LEAVES) > $(ECO)/logs/patch.log 2>&1 || { tail -20 $(ECO)/logs/patch.log; exit 1; }
	@grep -E '^eco: ([0-9]+|patched|round)' $(ECO)/logs/patch.log

$(ECO)/stamps/patch.md5: $(TOP)/$(TOP_DESIGN).v $(TOP)/10_final.def $(ECO_NETLIST) $(ECO_PATCH_SOURCE) $(TOP_NETLIST) \
    scripts/eco_patch.py FORCE
	$(call stamp,$(TOP_VT) $(ECO_PREFIX) $(ECO_AVOID_LEAVES) $(ECO_PATCH_CELLS) $(ECO_GUIDED))

# In metal alone, the patch's cells are mapped onto the functions of the spares and each gate takes
# the nearest free spare of the routed top. The patch generator's own gates are then the spares'.
ECO_PATCH_CELLS = $(if $(ECO_METAL),--buffer $(call spare_master,buf) --inverter $(call spare_master,inv) \
    --nor-gate $(call spare_master,nor2))
spare_master = $(word 2,$(subst :, ,$(filter $(1):%,$(SPARE_MIX))))
# The spares of a change are chosen to keep its own nets short, and a routed net that a spare reads
# more than 10 um from its own pins is read through a spare buffer beside them, so that the base's
# paths on it keep their load. A spare gate drives a net of over 40 um through a spare buffer.
ECO_SPARE_WIRES := --routed-weight 1 --tap-beyond 10 --buffer-beyond 40
ECO_SPARE_EDITS := $(ECO)/patch/spares.tcl
ECO_SPARE_REPORT := $(ECO)/patch/spares.json

$(ECO_SPARE_EDITS) $(ECO_SPARE_REPORT) &: $(ECO)/stamps/spares.md5
	$(eco_require)
	@python3 scripts/eco_spares.py --edits $(ECO_EDITS) --def-file $(TOP)/10_final.def --lib $(call ss_libs,$(TOP_VT)) \
	    --mix $(SPARE_MIX) --prefix $(ECO_PREFIX) $(ECO_SPARE_WIRES) --tcl $(ECO_SPARE_EDITS) --report $(ECO_SPARE_REPORT) \
	    > $(ECO)/logs/spares.log 2>&1 || { tail -20 $(ECO)/logs/spares.log; exit 1; }
	@grep -E '^spares: ([0-9]+|free|wrote)' $(ECO)/logs/spares.log

$(ECO)/stamps/spares.md5: $(ECO_EDITS) $(TOP)/10_final.def scripts/eco_spares.py FORCE
	$(call stamp,$(TOP_VT) $(SPARE_MIX) $(ECO_PREFIX) $(ECO_SPARE_WIRES))

# layout stages on the routed top of the release
eco_env = $(eco_require) $(top_late_env) RESULTS=$(ECO) START_DB=$(TOP)/10_final.odb ECO_EDITS=$(ECO_EDITS) \
    ECO_PREFIX=$(ECO_PREFIX)

$(ECO)/1_patch.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/1_patch.odb: $(ECO)/stamps/1_patch.md5
	$(call layout_stage,$(eco_env),flow/eco/1_patch.tcl,$(ECO)/logs/1_patch.log)
	$(call top_summary,$(ECO)/logs/1_patch.log)

$(ECO)/stamps/1_patch.md5: $(TOP)/10_final.odb $(ECO_EDITS) flow/eco/1_patch.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env) $(TOP_ROUTE_THREADS))

eco-patch: $(if $(ECO_METAL),$(ECO)/1_metal.odb,$(ECO)/1_patch.odb)

# the metal-only change: spares joined, the touched nets routed again, nothing placed. The edits
# (1_edit), a trial route of the touched nets with every other net held (1_trial), then the route that
# frees the neighbours of the nets that the trial left below the base's slack (1_metal); each route is
# spliced into the edited database and timed on its extracted wires.
eco_metal_env = $(eco_env) ECO_EDITS=$(ECO_SPARE_EDITS)
ECO_ROUTE_COMMON := flow/eco/1_route.tcl flow/eco/1_metal.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON)

$(ECO)/1_edit.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/1_edit.odb: $(ECO)/stamps/1_edit.md5
	$(call layout_stage,$(eco_metal_env),flow/eco/1_edit.tcl,$(ECO)/logs/1_edit.log)
	$(call top_summary,$(ECO)/logs/1_edit.log)

$(ECO)/stamps/1_edit.md5: $(TOP)/10_final.odb $(foreach corner,ss ff,$(TOP)/$(TOP_DESIGN)_$(corner).spef) $(ECO_SPARE_EDITS) \
    flow/eco/1_edit.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_metal_env) $(TOP_ROUTE_THREADS))

# $(call eco_route,STEM,CRITICAL LIST): route and splice under one stem
define eco_route
	$(call layout_stage,$(eco_metal_env) ROUTE_STEM=$(1) ROUTE_CRITICAL=$(2),flow/eco/1_route.tcl,$(ECO)/logs/$(1)_route.log)
	$(call top_summary,$(ECO)/logs/$(1)_route.log)
	$(call layout_stage,$(eco_metal_env) ROUTE_STEM=$(1),flow/eco/1_metal.tcl,$(ECO)/logs/$(1).log)
	$(call top_summary,$(ECO)/logs/$(1).log)
endef

$(ECO)/1_trial.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/1_trial.odb: $(ECO)/stamps/1_trial.md5
	$(call eco_route,1_trial,)

$(ECO)/stamps/1_trial.md5: $(ECO)/1_edit.odb $(ECO_ROUTE_COMMON) FORCE
	$(call stamp,$(eco_metal_env) $(TOP_ROUTE_THREADS))

$(ECO)/1_metal.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/1_metal.odb: $(ECO)/stamps/1_metal.md5
	$(call eco_route,1_metal,$(ECO)/1_trial_critical.txt)

$(ECO)/stamps/1_metal.md5: $(ECO)/1_trial.odb $(ECO_ROUTE_COMMON) FORCE
	$(call stamp,$(eco_metal_env) $(TOP_ROUTE_THREADS))

$(ECO)/2_repair.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/2_repair.odb: $(ECO)/stamps/2_repair.md5
	$(call layout_stage,$(eco_env),flow/eco/2_repair.tcl,$(ECO)/logs/2_repair.log)
	$(call top_summary,$(ECO)/logs/2_repair.log)

$(ECO)/stamps/2_repair.md5: $(ECO)/1_patch.odb $(ECO_EDITS) flow/eco/2_repair.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env) $(TOP_ROUTE_THREADS))

ECO_FINAL := $(ECO)/10_final.odb $(ECO)/10_final.def $(ECO)/$(TOP_DESIGN).v \
    $(foreach corner,ss tt ff,$(ECO)/$(TOP_DESIGN)_$(corner).spef)

ECO_LAST := $(if $(ECO_METAL),1_metal,2_repair)

$(ECO_FINAL) &: $(ECO)/stamps/10_final.md5
	$(call layout_stage,$(eco_env) ECO_LAST=$(ECO_LAST),flow/eco/3_final.tcl,$(ECO)/logs/10_final.log)
	$(call top_summary,$(ECO)/logs/10_final.log)

$(ECO)/stamps/10_final.md5: $(ECO)/$(ECO_LAST).odb flow/eco/3_final.tcl flow/top/final.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env) ECO_LAST=$(ECO_LAST))

ECO_GDS := $(ECO)/$(TOP_DESIGN).gds

$(ECO_GDS): $(ECO)/stamps/gds.md5
	$(eco_require)
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' python3 flow/top/gds.py --def $(ECO)/10_final.def --design $(TOP_DESIGN) \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(call cell_lefs,$(TOP_VT)) \
	        $(foreach sram,$(TOP_SRAMS),$(ASAP7_LEF)/$(sram).lef) $(TOP_LANE_LEF) \
	    --gds $(call cell_gds,$(TOP_VT)) --block-gds $(TOP_LANE_GDS) --out $@ > $(ECO)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO)/logs/gds.log

$(ECO)/stamps/gds.md5: $(ECO)/10_final.def $(TOP_LANE_GDS) flow/top/gds.py FORCE
	$(call stamp,$(TOP_VT) $(TOP_GDS_EMPTY) $(TOP_SRAMS))

eco-layout: $(ECO_FINAL) $(ECO_GDS)

# slack at the changed registers, on the base and on the patched top, each on its own extraction
# (setup at SS and hold at FF, as runs/eco_irqclear.rst gives them)
ECO_PATHS_REGISTERS ?= u_egress.irq_error$$_SDFFE_PP0P_ u_egress.rsp_status[0]$$_SDFFE_PP0P_ \
    u_egress.rsp_status[1]$$_SDFFE_PP0P_
eco_paths = $(call layout_stage,$(top_late_env) RESULTS=$(ECO) PATHS_DB=$(1)/10_final.odb PATHS_OUT=$(2) \
    PATHS_REGISTERS='$(ECO_PATHS_REGISTERS)',scripts/eco_paths.tcl,$(ECO)/logs/paths_$(notdir $(1)).log)

.PHONY: eco-paths
eco-paths: $(ECO_FINAL) $(TOP_FINAL) scripts/eco_paths.tcl
	$(eco_require)
	$(call eco_paths,$(TOP),$(ECO)/reports/paths_base.txt)
	$(call eco_paths,$(ECO),$(ECO)/reports/paths_eco.txt)
	@paste -d' ' $(ECO)/reports/paths_base.txt $(ECO)/reports/paths_eco.txt | \
	    awk '{printf "paths: %s setup %s to %s ps, hold %s to %s ps\n", $$1, $$2, $$5, $$3, $$6}'

# the frozen table of the ECO's sign-off, from the patch and the layouts, committed beside the patches
eco_frozen = python3 scripts/eco_frozen.py --start $(TOP)/10_final.def --final $(ECO)/10_final.def --patch $(ECO_PATCH_REPORT) \
    --out $(ECO_FROZEN)

eco-frozen: $(ECO_FINAL)
	$(eco_require)
	$(eco_frozen)

eco-frozen-check: $(ECO_FINAL)
	$(eco_require)
	$(eco_frozen) --check

# hand-off views of the patched top, each timing view in a session with one corner loaded
ECO_LIB_VIEWS := $(foreach corner,ss tt ff,$(ECO)/$(TOP_DESIGN)_$(corner).lib)
ECO_HANDOFF := $(ECO)/$(TOP_DESIGN).lef $(ECO)/$(TOP_DESIGN).sdc

eco-views: $(ECO_LIB_VIEWS) $(ECO_HANDOFF) $(ECO_GDS)

$(ECO_LIB_VIEWS): $(ECO)/$(TOP_DESIGN)_%.lib: $(ECO)/stamps/11_views_%.md5
	$(call layout_stage,$(eco_env) CORNER=$*,flow/top/11_views.tcl,$(ECO)/logs/11_views_$*.log)

$(foreach corner,ss tt ff,$(ECO)/stamps/11_views_$(corner).md5): $(ECO)/stamps/11_views_%.md5: \
    $(ECO)/10_final.odb $(ECO)/$(TOP_DESIGN)_%.spef flow/top/11_views.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env) CORNER=$*)

$(ECO_HANDOFF) &: $(ECO)/stamps/11_handoff.md5
	$(call layout_stage,$(eco_env),flow/top/11_handoff.tcl,$(ECO)/logs/11_handoff.log)

$(ECO)/stamps/11_handoff.md5: $(ECO)/10_final.odb flow/top/11_handoff.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env))

# flat timing of the patched top over both levels, and the lane-port slack table of the release
ECO_FLAT := $(ECO)/flat
eco_flat_env = $(eco_require) $(top_flat_env) RESULTS=$(ECO_FLAT) TOP_NETLIST=$(ECO)/$(TOP_DESIGN).v \
    TOP_SS_SPEF=$(ECO)/$(TOP_DESIGN)_ss.spef TOP_FF_SPEF=$(ECO)/$(TOP_DESIGN)_ff.spef

$(ECO_FLAT)/flat_%.tcl: $(ECO_FINAL) $(TOP_LANE_NETLIST) $(LANE)/$(LANE_TOP)_%.spef scripts/flat_timing.tcl scripts/flat_procs.tcl \
    $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_LANE_BUDGETS)
	$(call layout_stage,$(eco_flat_env) CORNER=$*,scripts/flat_timing.tcl,$(ECO)/logs/flat_timing_$*.log)
	@grep -E '^flat: .*WNS' $(ECO)/logs/flat_timing_$*.log

eco-flat: $(ECO_FLAT)/flat_ss.tcl $(ECO_FLAT)/flat_ff.tcl
	tclsh scripts/lane_port_table.tcl $(TOP_PORT_TABLE) $^

# own checks on the patched top: scan shift, four-state reset, SLVT share and floorplan
eco_check_settings = CHECKS=$(BUILD)/checks_eco CHECK_TOP_NETLIST=$(ECO)/$(TOP_DESIGN).v \
    CHECK_TOP_LAYOUT=$(ECO)/10_final.def CHECK_TOP_RTL='$(ECO_RTL)'

eco-checks: $(ECO_FINAL) $(ECO_RTL_COPY)
	$(MAKE) --no-print-directory check-scan check-reset-x check-slvt $(eco_check_settings)
	$(MAKE) --no-print-directory lane-check-floorplan LANE_CHECK_INPUT=$(LANE)/11_final.odb
	$(MAKE) --no-print-directory eco-check-floorplan

eco-check-floorplan: $(ECO_FINAL)
	$(call layout_stage,$(eco_require) $(top_env) $(top_check_settings) CHECK_INPUT=$(ECO)/10_final.odb,scripts/check_floorplan.tcl,$(ECO)/logs/check_floorplan.log)

# sign-off of the patched top, with its frozen table checked against the layout first
signoff-eco: $(ECO_FINAL) $(ECO_GDS) $(ECO_DESIGN)
	$(eco_require_goals)
ifeq ($(ECO_METAL),)
	$(eco_frozen) --check
	$(MAKE) --no-print-directory eco-config
else
	$(MAKE) --no-print-directory eco-config-check
endif
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP_DESIGN)_eco
