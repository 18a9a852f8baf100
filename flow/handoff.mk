# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_SNAPSHOT := $(HANDOFF_CHECK)/snapshot

# Where the views are taken from. By default these are the flows' own folders, so make remakes
# what is out of date first. Set both to the snapshot folders ($(HANDOFF_SNAPSHOT)/top and
# $(HANDOFF_SNAPSHOT)/lane) to build the hand-off from a frozen copy, where make has no rule that
# could start a layout stage.
HANDOFF_TOP_IN ?= $(TOP)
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
	@echo "handoff: snapshot of $(TOP) and $(LANE)"
	cd $(TOP) && cp -p --parents $(HANDOFF_TOP_VIEWS) $(TOP_DESIGN).sdc $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_LOGS) \
	    $(abspath $(HANDOFF_SNAPSHOT).part)/top/
	cd $(LANE) && cp -p --parents $(HANDOFF_LANE_VIEWS) $(LANE_TOP)_routed.lef $(LANE_TOP).sdc $(HANDOFF_LANE_DEF) \
	    $(HANDOFF_LANE_LOGS) $(abspath $(HANDOFF_SNAPSHOT).part)/lane/
	@rm -rf $(HANDOFF_SNAPSHOT) && mv $(HANDOFF_SNAPSHOT).part $(HANDOFF_SNAPSHOT)
	@du -sh $(HANDOFF_SNAPSHOT)/top $(HANDOFF_SNAPSHOT)/lane

# hand-off folder

HANDOFF_TOP := $(HANDOFF)/top
HANDOFF_LANE := $(HANDOFF)/lane
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEWS) $(TOP_DESIGN)_routed_func.sdc \
    $(foreach mode,$(HANDOFF_MODES),$(TOP_DESIGN)_$(mode).sdc) $(TOP_DESIGN)_pin_order.csv)
HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE)/,$(HANDOFF_LANE_VIEWS) $(LANE_TOP).lef $(LANE_TOP)_routed_func.sdc \
    $(foreach mode,$(HANDOFF_MODES),$(LANE_TOP)_$(mode).sdc $(LANE_TOP)_budgets_$(mode).sdc) $(LANE_TOP)_pin_order.csv)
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

# constraints by mode, each readable without a checkout
$(HANDOFF_TOP)/$(TOP_DESIGN)_%.sdc: constraints/$(TOP_DESIGN)_%.sdc $(TOP_SDC) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_sdc.py $< --out $@

$(HANDOFF_LANE)/$(LANE_TOP)_%.sdc: constraints/$(LANE_TOP)_%.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_sdc.py $< --out $@

# lane port budgets, for the top that places the lane
HANDOFF_LANE_BUDGETS := signoff/$(LANE_TOP).toml

$(HANDOFF_LANE)/$(LANE_TOP)_budgets_%.sdc: $(HANDOFF_LANE_BUDGETS) constraints/$(LANE_TOP)_%.sdc \
    $(HANDOFF_LANE)/$(LANE_TOP).lef scripts/lane_budget_sdc.py
	@python3 scripts/lane_budget_sdc.py $(HANDOFF_LANE_BUDGETS) --mode $* --lef $(HANDOFF_LANE)/$(LANE_TOP).lef \
	    --design $(LANE_TOP) --out $@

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
	rm -rf $(HANDOFF) $(HANDOFF_READBACK)

# read-back of the top's views in a dummy parent, and of the lane budgets in the routed top
# Point HANDOFF_CHECK_IN at another folder of top views to check those instead.
HANDOFF_CHECK_IN ?= $(HANDOFF_TOP)
HANDOFF_CHECK_LANE_IN ?= $(HANDOFF_LANE)
HANDOFF_READBACK ?= $(HANDOFF_CHECK)/readback
HANDOFF_PARENT_MARGIN := 20
HANDOFF_PARENT_SITE := asap7sc7p5t
HANDOFF_LANE_PLACEMENTS := 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_READBACKS := abstract gds $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),timing_$(corner)_$(mode))) \
    $(foreach mode,$(HANDOFF_MODES),budgets_$(mode))

handoff-check: $(foreach check,$(HANDOFF_READBACKS),$(HANDOFF_READBACK)/$(check).pass)
	@echo "handoff-check: $(words $^) read-backs of $(HANDOFF_CHECK_IN) passed"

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
# driving cell that the constraints name.
handoff_corner = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))
handoff_corner_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

$(HANDOFF_READBACK)/timing_%.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(mode).sdc) scripts/readback_timing.tcl FORCE
	@rm -f $@
	$(call layout_stage,$(handoff_readback_env) CORNER=$(call handoff_corner,$*) MODE=$(call handoff_mode,$*) \
	    CELL_LIBS='$(call corner_libs,$(call handoff_corner_tag,$(call handoff_corner,$*)),$(firstword $(TOP_VT)))' \
	    VIEW_LIB=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(call handoff_corner,$*).lib \
	    MODE_SDC=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$(call handoff_mode,$*).sdc CLOCK_PORT=clk,scripts/readback_timing.tcl,$(@:.pass=.log))
	$(call handoff_readback_lines,$(@:.pass=.log))
	@touch $@

$(HANDOFF_READBACK)/gds.pass: $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).gds $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).lef scripts/readback_gds.py FORCE
	@rm -f $@
	@mkdir -p $(@D)
	@echo "readback: $(HANDOFF_PYTHON) scripts/readback_gds.py"
	@$(HANDOFF_PYTHON) scripts/readback_gds.py --gds $< --lef $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).lef --design $(TOP_DESIGN) \
	    --block $(LANE_TOP):$(HANDOFF_LANE_PLACEMENTS) --margin $(HANDOFF_PARENT_MARGIN) --out $(HANDOFF_READBACK)/parent.gds \
	    > $(@:.pass=.log) 2>&1 || { cat $(@:.pass=.log); exit 1; }
	$(call handoff_readback_lines,$(@:.pass=.log))
	@touch $@

# The lane budgets are read into the routed top at SS, with the lane as its timing view.
$(HANDOFF_READBACK)/budgets_%.pass: $(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_budgets_%.sdc $(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_ss.lib \
    $(HANDOFF_CHECK_IN)/$(TOP_DESIGN).v $(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_%.sdc scripts/readback_budgets.tcl FORCE
	@rm -f $@
	$(call layout_stage,DESIGN=$(TOP_DESIGN) RESULTS=$(HANDOFF_READBACK)/budgets_$* NETLIST=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN).v \
	    LIB_FILES='$(call ss_libs,$(TOP_VT)) $(TOP_SRAM_LIBS) $(HANDOFF_CHECK_LANE_IN)/$(LANE_TOP)_ss.lib' \
	    MODE_SDC=$(HANDOFF_CHECK_IN)/$(TOP_DESIGN)_$*.sdc BUDGET_SDC=$< LANE_DESIGN=$(LANE_TOP),scripts/readback_budgets.tcl,$(@:.pass=.log))
	$(call handoff_readback_lines,$(@:.pass=.log))
	@touch $@
