# Configuration-lock ECO on the routed top of release 1.3

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/cfglock_rtl.patch
ECO_TB_PATCH := eco/cfglock_tb.patch
ECO_DESIGN := $(ECO)/design.json

.PHONY: eco-src eco-bench eco-function

# patched copies of the frozen sources: the RTL alone for synthesis, the testbench beside it
ECO_RTL_COPY := $(ECO_SRC)/rtl.done

eco-src: $(ECO_DESIGN)

$(ECO_RTL_COPY): $(ECO_RTL_PATCH) $(TOP_RTL)
	@rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	@cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_RTL_PATCH)
	@touch $@

$(ECO_DESIGN): $(ECO_RTL_COPY) $(ECO_TB_PATCH) $(wildcard tb/*.sv) design.json scripts/eco_design.py
	@rm -rf $(ECO_SRC)/tb
	@cp -r tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_TB_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

eco-bench: $(ECO_DESIGN)
	signoff run signoff/ime_cfglock.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_cfglock_bench

eco-function: $(ECO_DESIGN)
	signoff run signoff/ime_cfglock.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_cfglock_function

# synthesis of the patched top, with the top's own script and settings
ECO_NETLIST := $(ECO)/synth/$(TOP_DESIGN).v
ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(TOP_RTL))
eco_synth_env = $(top_synth_env) SYNTH_FILE_LIST=$(ECO)/synth/rtl.f SYNTH_NETLIST=$(ECO_NETLIST) \
    SYNTH_STAGES=$(ECO)/synth/stages SYNTH_REPORTS=$(ECO)/synth

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO)/stamps/synth.md5
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL) > $(ECO)/synth/rtl.f
	$(call synthesize,$(eco_synth_env),$(ECO)/synth/synth.log)
	$(call refuse_unmatched,$(ECO)/synth/synth.log)

$(ECO)/stamps/synth.md5: $(ECO_RTL_COPY) $(ECO_RTL_PATCH) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LIB) FORCE
	$(call stamp,$(TOP_LIBS) $(DONT_USE))

# the patch: logic that differs, copied into the routed netlist, as edits of the database
ECO_EDITS := $(ECO)/patch/edits.tcl
ECO_PATCH_REPORT := $(ECO)/patch/patch.json

$(ECO_EDITS) $(ECO_PATCH_REPORT) &: $(ECO)/stamps/patch.md5
	@mkdir -p $(ECO)/patch $(ECO)/logs
	@echo "eco: $(ECO_EDITS)"
	@python3 scripts/eco_patch.py --routed $(TOP)/$(TOP_DESIGN).v --new $(ECO_NETLIST) --top $(TOP_DESIGN) \
	    --lib $(call ss_libs,$(TOP_VT)) --def-file $(TOP)/10_final.def --tcl $(ECO_EDITS) \
	    --report $(ECO_PATCH_REPORT) > $(ECO)/logs/patch.log 2>&1 || { tail -20 $(ECO)/logs/patch.log; exit 1; }
	@grep -E '^eco: ([0-9]+|patched|round)' $(ECO)/logs/patch.log

$(ECO)/stamps/patch.md5: $(TOP)/$(TOP_DESIGN).v $(TOP)/10_final.def $(ECO_NETLIST) scripts/eco_patch.py FORCE
	$(call stamp,$(TOP_VT))

# layout stages on the routed top of the release
eco_env = $(top_late_env) RESULTS=$(ECO) START_DB=$(TOP)/10_final.odb ECO_EDITS=$(ECO_EDITS)

$(ECO)/1_patch.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/1_patch.odb: $(ECO)/stamps/1_patch.md5
	$(call layout_stage,$(eco_env),flow/eco/1_patch.tcl,$(ECO)/logs/1_patch.log)
	$(call top_summary,$(ECO)/logs/1_patch.log)

$(ECO)/stamps/1_patch.md5: $(TOP)/10_final.odb $(ECO_EDITS) flow/eco/1_patch.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env) $(TOP_ROUTE_THREADS))

.PHONY: eco-patch eco-layout
eco-patch: $(ECO)/1_patch.odb

$(ECO)/2_repair.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(ECO)/2_repair.odb: $(ECO)/stamps/2_repair.md5
	$(call layout_stage,$(eco_env),flow/eco/2_repair.tcl,$(ECO)/logs/2_repair.log)
	$(call top_summary,$(ECO)/logs/2_repair.log)

$(ECO)/stamps/2_repair.md5: $(ECO)/1_patch.odb flow/eco/2_repair.tcl flow/top/eco_route.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env) $(TOP_ROUTE_THREADS))

ECO_FINAL := $(ECO)/10_final.odb $(ECO)/10_final.def $(ECO)/$(TOP_DESIGN).v \
    $(foreach corner,ss tt ff,$(ECO)/$(TOP_DESIGN)_$(corner).spef)

$(ECO_FINAL) &: $(ECO)/stamps/10_final.md5
	$(call layout_stage,$(eco_env),flow/eco/3_final.tcl,$(ECO)/logs/3_final.log)
	$(call top_summary,$(ECO)/logs/3_final.log)

$(ECO)/stamps/10_final.md5: $(ECO)/2_repair.odb flow/eco/3_final.tcl $(TOP_LATE_COMMON) FORCE
	$(call stamp,$(eco_env))

ECO_GDS := $(ECO)/$(TOP_DESIGN).gds

$(ECO_GDS): $(ECO)/stamps/gds.md5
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
