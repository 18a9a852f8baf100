# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_SNAPSHOT := $(HANDOFF_CHECK)/snapshot

# Where the views are taken from. By default these are the flows' own folders, so make remakes
# what is out of date first. Set both to the snapshot folders ($(HANDOFF_SNAPSHOT)/top and
# $(HANDOFF_SNAPSHOT)/lane) to build the hand-off from a frozen copy, where make has no rule that
# could start a layout stage.
# The top of an ECO is handed off with HANDOFF_TOP_BUILD=$(BUILD)/eco.
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_TOP_IN ?= $(HANDOFF_TOP_BUILD)
HANDOFF_LANE_IN ?= $(LANE)

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-snapshot handoff-check clean-handoff

# views copied under their own names

HANDOFF_TOP_VIEWS := $(TOP_DESIGN).gds $(TOP_DESIGN).lef $(TOP_DESIGN).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DESIGN)_$(corner).lib $(TOP_DESIGN)_$(corner).spef)
HANDOFF_LANE_VIEWS := $(LANE_TOP).gds $(LANE_TOP).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(LANE_TOP)_$(corner).lib $(LANE_TOP)_$(corner).spef)

# The logs that the manifest names, with the DEF that the pin tables read
HANDOFF_TOP_LOGS := logs/10_final.log logs/11_handoff.log logs/gds.log \
    $(foreach corner,$(HANDOFF_CORNERS),logs/11_views_$(corner).log)
HANDOFF_LANE_LOGS := logs/11_final.log logs/12_handoff.log logs/gds.log \
    $(foreach corner,$(HANDOFF_CORNERS),logs/12_views_$(corner).log)
HANDOFF_TOP_DEF := 10_final.def
HANDOFF_LANE_DEF := 11_final.def

# Copy the views, logs and final DEFs as they stand, with their dates, and with no prerequisite,
# so that taking a snapshot never starts a stage.
handoff-snapshot:
	@rm -rf $(HANDOFF_SNAPSHOT).part && mkdir -p $(HANDOFF_SNAPSHOT).part/top $(HANDOFF_SNAPSHOT).part/lane
	@echo "handoff: snapshot of $(HANDOFF_TOP_BUILD) and $(LANE)"
	cd $(HANDOFF_TOP_BUILD) && cp -p --parents $(HANDOFF_TOP_VIEWS) $(TOP_DESIGN).sdc $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_LOGS) \
	    $(abspath $(HANDOFF_SNAPSHOT).part)/top/
	cd $(LANE) && cp -p --parents $(HANDOFF_LANE_VIEWS) $(LANE_TOP)_routed.lef $(LANE_TOP).sdc $(HANDOFF_LANE_DEF) \
	    $(HANDOFF_LANE_LOGS) $(abspath $(HANDOFF_SNAPSHOT).part)/lane/
	@rm -rf $(HANDOFF_SNAPSHOT) && mv $(HANDOFF_SNAPSHOT).part $(HANDOFF_SNAPSHOT)
	@du -sh $(HANDOFF_SNAPSHOT)/top $(HANDOFF_SNAPSHOT)/lane

# hand-off folder

HANDOFF_TOP := $(HANDOFF)/top
HANDOFF_LANE := $(HANDOFF)/lane
HANDOFF_VARIANTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TOP_SDCS := $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_TOP)/$(TOP_DESIGN)_$(variant).sdc)
HANDOFF_LANE_SDCS := $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_LANE)/$(LANE_TOP)_$(variant).sdc)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEWS) $(TOP_DESIGN)_routed_func.sdc $(TOP_DESIGN)_pin_order.csv) \
    $(HANDOFF_TOP_SDCS)
HANDOFF_LANE_BUDGET_SDCS := $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_LANE)/$(LANE_TOP)_budgets_$(variant).sdc)
HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE)/,$(HANDOFF_LANE_VIEWS) $(LANE_TOP).lef $(LANE_TOP)_routed_func.sdc \
    $(LANE_TOP)_pin_order.csv) $(HANDOFF_LANE_SDCS) $(HANDOFF_LANE_BUDGET_SDCS)
HANDOFF_TABLES := runs/top_pin_order.csv runs/lane_pin_order.csv

handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF_TABLES)
	@ls -l $(HANDOFF_TOP) $(HANDOFF_LANE) | awk 'NF > 5 { printf "handoff: %12d  %s\n", $$5, $$NF }'

# Copy rather than link, so that a later layout run cannot change a file under its checksum.
handoff_copy = @mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@ && echo "handoff: $@ from $(1)"

$(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEWS)): $(HANDOFF_TOP)/%: $(HANDOFF_TOP_IN)/%
	$(call handoff_copy,$<)

$(addprefix $(HANDOFF_LANE)/,$(HANDOFF_LANE_VIEWS)): $(HANDOFF_LANE)/%: $(HANDOFF_LANE_IN)/%
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/$(TOP_DESIGN)_routed_func.sdc: $(HANDOFF_TOP_IN)/$(TOP_DESIGN).sdc
	$(call handoff_copy,$<)

$(HANDOFF_LANE)/$(LANE_TOP)_routed_func.sdc: $(HANDOFF_LANE_IN)/$(LANE_TOP).sdc
	$(call handoff_copy,$<)

# The lane's abstract is the one written from the routed layout.
$(HANDOFF_LANE)/$(LANE_TOP).lef: $(HANDOFF_LANE_IN)/$(LANE_TOP)_routed.lef
	$(call handoff_copy,$<)

# constraints by mode and corner, each readable without a checkout
# The port budgets count from the mean clock arrival at the registers, which a reader cannot
# measure on the views. It is measured here on the routed netlist and its parasitics, at each
# corner with the mode's own constraints, and written into the constraints as a number.
HANDOFF_ARRIVAL := $(HANDOFF_CHECK)/arrival
handoff_variant_mode = $(firstword $(subst _, ,$(1)))
handoff_variant_corner = $(lastword $(subst _, ,$(1)))
handoff_top_libs = $(call corner_libs,$(call handoff_corner_tag,$(1)),$(TOP_VT)) $(TOP_SRAM_LIBS) $(HANDOFF_LANE_IN)/$(LANE_TOP)_$(1).lib
handoff_lane_libs = $(call corner_libs,$(call handoff_corner_tag,$(1)),$(LANE_VT)) $(SRAM_LIB)

# $(call handoff_arrival_env,DESIGN,SOURCE FOLDER,LIBRARIES,MODE_CORNER)
handoff_arrival_env = DESIGN=$(1) CORNER=$(call handoff_variant_corner,$(4)) MODE=$(call handoff_variant_mode,$(4)) \
    NETLIST=$(2)/$(1).v SPEF=$(2)/$(1)_$(call handoff_variant_corner,$(4)).spef \
    LIB_FILES='$(call $(3),$(call handoff_variant_corner,$(4)))' MODE_SDC=constraints/$(1)_$(call handoff_variant_mode,$(4)).sdc

$(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_ARRIVAL)/top_$(variant).log): $(HANDOFF_ARRIVAL)/top_%.log: \
    $(HANDOFF_TOP_IN)/$(TOP_DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_IN)/$(TOP_DESIGN)_$(corner).spef \
    $(HANDOFF_LANE_IN)/$(LANE_TOP)_$(corner).lib) $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) scripts/handoff_arrival.tcl
	$(call layout_stage,$(call handoff_arrival_env,$(TOP_DESIGN),$(HANDOFF_TOP_IN),handoff_top_libs,$*),scripts/handoff_arrival.tcl,$@)
	@grep '^arrival:' $@

$(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_ARRIVAL)/lane_$(variant).log): $(HANDOFF_ARRIVAL)/lane_%.log: \
    $(HANDOFF_LANE_IN)/$(LANE_TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_IN)/$(LANE_TOP)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(LANE_TOP)_$(mode).sdc) scripts/handoff_arrival.tcl
	$(call layout_stage,$(call handoff_arrival_env,$(LANE_TOP),$(HANDOFF_LANE_IN),handoff_lane_libs,$*),scripts/handoff_arrival.tcl,$@)
	@grep '^arrival:' $@

$(HANDOFF_TOP_SDCS): $(HANDOFF_TOP)/$(TOP_DESIGN)_%.sdc: $(HANDOFF_ARRIVAL)/top_%.log $(TOP_SDC) $(TOP_FUNC_SDC) \
    $(TOP_SHIFT_SDC) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_sdc.py constraints/$(TOP_DESIGN)_$(call handoff_variant_mode,$*).sdc --arrival $< --out $@

$(HANDOFF_LANE_SDCS): $(HANDOFF_LANE)/$(LANE_TOP)_%.sdc: $(HANDOFF_ARRIVAL)/lane_%.log \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(LANE_TOP)_$(mode).sdc) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_sdc.py constraints/$(LANE_TOP)_$(call handoff_variant_mode,$*).sdc --arrival $< --out $@

# lane port budgets by mode and corner, for the top that places the lane
# They count from the mean clock arrival at the top's registers, as the top's own constraints do.
HANDOFF_LANE_BUDGETS := signoff/$(LANE_TOP).toml

$(HANDOFF_LANE_BUDGET_SDCS): $(HANDOFF_LANE)/$(LANE_TOP)_budgets_%.sdc: $(HANDOFF_ARRIVAL)/top_%.log $(HANDOFF_LANE_BUDGETS) \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(LANE_TOP)_$(mode).sdc) $(HANDOFF_LANE)/$(LANE_TOP).lef scripts/lane_budget_sdc.py
	@python3 scripts/lane_budget_sdc.py $(HANDOFF_LANE_BUDGETS) --mode $(call handoff_variant_mode,$*) \
	    --lef $(HANDOFF_LANE)/$(LANE_TOP).lef --design $(LANE_TOP) --arrival $< --out $@

# pin order of each routed layout
$(HANDOFF_TOP)/$(TOP_DESIGN)_pin_order.csv: $(HANDOFF_TOP_IN)/$(HANDOFF_TOP_DEF) scripts/pin_table.py scripts/pin_order.py
	@mkdir -p $(@D)
	@python3 scripts/pin_table.py $< --level top --out $@

$(HANDOFF_LANE)/$(LANE_TOP)_pin_order.csv: $(HANDOFF_LANE_IN)/$(HANDOFF_LANE_DEF) scripts/pin_table.py flow/lane/pin_order.tcl
	@mkdir -p $(@D)
	@python3 scripts/pin_table.py $< --level lane --out $@

# The documents quote these two, so they are kept in runs/.
runs/top_pin_order.csv: $(HANDOFF_TOP)/$(TOP_DESIGN)_pin_order.csv
	cp $< $@

runs/lane_pin_order.csv: $(HANDOFF_LANE)/$(LANE_TOP)_pin_order.csv
	cp $< $@

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_TOP_FILES) $(HANDOFF_LANE_FILES) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py $(HANDOFF) --level top $(TOP_DESIGN) $(HANDOFF_TOP_IN) \
	    --level lane $(LANE_TOP) $(HANDOFF_LANE_IN) --out $@

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_ARRIVAL) $(HANDOFF_READBACK)

# read-back of each level's views in a dummy parent, and of the lane budgets in the routed top
# Point HANDOFF_CHECK_IN and HANDOFF_CHECK_LANE_IN at other folders of views to check those instead.
HANDOFF_CHECK_IN ?= $(HANDOFF_TOP)
HANDOFF_CHECK_LANE_IN ?= $(HANDOFF_LANE)
HANDOFF_READBACK ?= $(HANDOFF_CHECK)/readback
HANDOFF_PARENT_MARGIN := 20
HANDOFF_PARENT_SITE := asap7sc7p5t
HANDOFF_LANE_PLACEMENTS := 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_TIMING_READBACKS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),timing_$(corner)_$(mode)))
HANDOFF_READBACKS := abstract gds $(HANDOFF_TIMING_READBACKS) $(addprefix lane_,$(HANDOFF_TIMING_READBACKS)) \
    $(addprefix budgets_,$(HANDOFF_VARIANTS))

handoff-check: $(foreach check,$(HANDOFF_READBACKS),$(HANDOFF_READBACK)/$(check).pass)
	@echo "handoff-check: $(words $^) read-backs of $(HANDOFF_CHECK_IN) and $(HANDOFF_CHECK_LANE_IN) passed"

handoff_readback_env = DESIGN=$(TOP_DESIGN) RESULTS=$(HANDOFF_READBACK) NETLIST=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN).v
handoff_readback_lines = @grep -E '^readback:' $(1)

$(HANDOFF_READBACK)/abstract.pass: $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).lef $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).v \
    scripts/readback_lef.tcl FORCE
	@rm -f $@
	$(call layout_stage,$(handoff_readback_env) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(call cell_lefs,$(firstword $(TOP_VT)))' \
	    ABSTRACT_LEF=$< SITE=$(HANDOFF_PARENT_SITE) PARENT_MARGIN=$(HANDOFF_PARENT_MARGIN),scripts/readback_lef.tcl,$(@:.pass=.log))
	$(call handoff_readback_lines,$(@:.pass=.log))
	@touch $@

# Each corner's view is read alone, as it was written, with the cells of that corner for the
# driving cell and the SRAMs for the derates that the constraints name. The session has no
# sign-off procedures, and a line of the constraints that names nothing fails the read-back.
handoff_corner = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))
handoff_corner_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# $(call handoff_timing,DESIGN,VIEW FOLDER,RESULTS,CELL FLAVOUR,SRAM LIBRARIES)
define handoff_timing
	@rm -f $@
	$(call layout_stage,DESIGN=$(1) RESULTS=$(3) NETLIST=$(2)/$(1).v CORNER=$(call handoff_corner,$*) MODE=$(call handoff_mode,$*) \
	    CELL_LIBS='$(call corner_libs,$(call handoff_corner_tag,$(call handoff_corner,$*)),$(4)) $(5)' \
	    VIEW_LIB=$(2)/$(1)_$(call handoff_corner,$*).lib MODE_SDC=$(2)/$(1)_$(call handoff_mode,$*)_$(call handoff_corner,$*).sdc \
	    CLOCK_PORT=clk,scripts/readback_timing.tcl,$(@:.pass=.log))
	$(call handoff_readback_lines,$(@:.pass=.log))
	$(call refuse_unmatched,$(@:.pass=.log))
	@touch $@
endef

$(HANDOFF_READBACK)/timing_%.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(corner).lib) \
    $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(variant).sdc) scripts/readback_timing.tcl FORCE
	$(call handoff_timing,$(TOP_DESIGN),$(HANDOFF_CHECK_IN),$(HANDOFF_READBACK),$(firstword $(TOP_VT)),$(TOP_SRAM_LIBS))

$(HANDOFF_READBACK)/lane_timing_%.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_$(corner).lib) \
    $(foreach variant,$(HANDOFF_VARIANTS),$(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_$(variant).sdc) scripts/readback_timing.tcl FORCE
	$(call handoff_timing,$(LANE_TOP),$(HANDOFF_CHECK_LANE_IN),$(HANDOFF_READBACK)/lane,$(firstword $(LANE_VT)),$(SRAM_LIB))

$(HANDOFF_READBACK)/gds.pass: $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).gds $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).lef scripts/readback_gds.py FORCE
	@rm -f $@
	@mkdir -p $(@D)
	@echo "readback: $(HANDOFF_PYTHON) scripts/readback_gds.py"
	@$(HANDOFF_PYTHON) scripts/readback_gds.py --gds $< --lef $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).lef --design $(TOP_DESIGN) \
	    --block $(LANE_TOP):$(HANDOFF_LANE_PLACEMENTS) --margin $(HANDOFF_PARENT_MARGIN) --out $(HANDOFF_READBACK)/parent.gds \
	    > $(@:.pass=.log) 2>&1 || { cat $(@:.pass=.log); exit 1; }
	$(call handoff_readback_lines,$(@:.pass=.log))
	@touch $@

# Each budget file is read into the routed top at its own corner, with the top's parasitics, the
# lane as its timing view and the mode file of the same corner. As in the timing read-backs, the
# session has no sign-off procedures and a line that names nothing fails.
handoff_budget_libs = $(call corner_libs,$(call handoff_corner_tag,$(1)),$(TOP_VT)) $(TOP_SRAM_LIBS) \
    $(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_$(1).lib

$(HANDOFF_READBACK)/budgets_%.pass: $(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_budgets_%.sdc $(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_%.sdc \
    $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(corner).spef \
    $(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_$(corner).lib) scripts/readback_budgets.tcl FORCE
	@rm -f $@
	$(call layout_stage,DESIGN=$(TOP_DESIGN) RESULTS=$(HANDOFF_READBACK)/budgets_$* NETLIST=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN).v \
	    CORNER=$(call handoff_variant_corner,$*) MODE=$(call handoff_variant_mode,$*) \
	    SPEF=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(call handoff_variant_corner,$*).spef \
	    LIB_FILES='$(call handoff_budget_libs,$(call handoff_variant_corner,$*))' \
	    MODE_SDC=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$*.sdc BUDGET_SDC=$< LANE_DESIGN=$(LANE_TOP),scripts/readback_budgets.tcl,$(@:.pass=.log))
	$(call handoff_readback_lines,$(@:.pass=.log))
	$(call refuse_unmatched,$(@:.pass=.log))
	@touch $@
