# Top clock arrival, correlation and tree figures

# arrival CSVs, one session for each stage and corner
# Set TOP_ARRIVAL_DIR on the command line to measure a copy of another build's top instead. The
# lane's views and TOP_LANE_INSERTION still come from $(LANE), so they must be that build's too.
TOP_ARRIVAL := $(TOP)/clock
TOP_ARRIVAL_DIR ?= $(TOP)
TOP_ARRIVAL_STAGES := 7_cts 8_groute 9c_ports 10_final
TOP_ARRIVAL_CORNERS := ss ff
TOP_ARRIVAL_CSVS := $(foreach stage,$(TOP_ARRIVAL_STAGES),$(foreach corner,$(TOP_ARRIVAL_CORNERS),$(TOP_ARRIVAL)/$(stage)_$(corner).csv))

# The estimates are compared with extraction per register. The correlation fails where the 99th
# percentile of the absolute difference exceeds the bar, in ps, at any corner. The reference is the
# routed top before the skew trim (9c_ports), the tree that the estimates were made of: the trim
# then moves some leaves on purpose, by up to 13 ps (runs/top_skew_trim.rst).
TOP_ARRIVAL_ESTIMATES := 7_cts 8_groute
TOP_ARRIVAL_REFERENCE := 9c_ports
TOP_ARRIVAL_BAR := 10

# figures of the final top, and the tree's cells on these stages
TOP_ARRIVAL_FIGURES_STAGE := 10_final
TOP_ARRIVAL_FIGURES_CORNER := ss
TOP_ARRIVAL_CELL_STAGES := 7_cts 10_final
TOP_ARRIVAL_SIGNOFF := $(BUILD)/signoff/ime/report.json

# wires of each stage: none before routing, where the session estimates them
arrival_spef = $(if $(filter 10_final,$(1)),$(TOP_ARRIVAL_DIR)/$(TOP_DESIGN)_$(2).spef,$(if $(filter 9c_ports,$(1)),$(TOP_ARRIVAL_DIR)/9c_ports.spef,$(if \
    $(filter 8_groute,$(1)),$(TOP_ARRIVAL_DIR)/8_groute_$(2).spef)))

# The global route stage writes its SPEF files after its database, in the same session.
$(foreach corner,$(TOP_ARRIVAL_CORNERS),$(TOP)/8_groute_$(corner).spef): $(TOP)/8_groute.odb ;
# The lane-input sizing writes its extraction before its database, in the same session.
$(TOP)/9c_ports.spef: $(TOP)/9c_ports.odb ;

TOP_ARRIVAL_COMMON := flow/top/clock_arrival.tcl flow/common/stage.tcl flow/common/corners.tcl $(TOP_SDC) $(TOP_FUNC_SDC) \
    $(TOP_LANE_BUDGET_SDC)

define arrival_rule
$(TOP_ARRIVAL)/$(1)_$(2).csv: $(TOP_ARRIVAL_DIR)/$(1).odb $(call arrival_spef,$(1),$(2)) $(TOP_ARRIVAL_COMMON)
	@mkdir -p $$(@D)
	$$(call layout_stage,$$(top_late_env) RESULTS=$(TOP_ARRIVAL) CORNER=$(2) CLOCK_STAGE=$(1) CLOCK_DB=$(TOP_ARRIVAL_DIR)/$(1).odb \
	    CLOCK_SPEF=$(call arrival_spef,$(1),$(2)) CLOCK_CSV=$$@,flow/top/clock_arrival.tcl,$(TOP_ARRIVAL)/logs/$(1)_$(2).log)
	@grep -E '^clock:' $(TOP_ARRIVAL)/logs/$(1)_$(2).log
endef
$(foreach stage,$(TOP_ARRIVAL_STAGES),$(foreach corner,$(TOP_ARRIVAL_CORNERS),$(eval $(call arrival_rule,$(stage),$(corner)))))

$(TOP_ARRIVAL)/%_cells.csv: $(TOP_ARRIVAL_DIR)/%.odb flow/top/clock_cells.tcl
	@mkdir -p $(@D)
	$(call layout_stage,CLOCK_STAGE=$* CLOCK_DB=$< CLOCK_CELLS=$@,flow/top/clock_cells.tcl,$(TOP_ARRIVAL)/logs/$*_cells.log)
	@grep -E '^clock:' $(TOP_ARRIVAL)/logs/$*_cells.log

TOP_ARRIVAL_PAIRS := $(foreach stage,$(TOP_ARRIVAL_ESTIMATES),$(foreach corner,$(TOP_ARRIVAL_CORNERS), \
    --pair $(TOP_ARRIVAL)/$(stage)_$(corner).csv $(TOP_ARRIVAL)/$(TOP_ARRIVAL_REFERENCE)_$(corner).csv))
TOP_ARRIVAL_CELLS := $(foreach stage,$(TOP_ARRIVAL_CELL_STAGES),$(TOP_ARRIVAL)/$(stage)_cells.csv)

.PHONY: top-clock-arrival top-clock-cells top-clock-correlation top-clock-figures clock-correlation-test

top-clock-arrival: $(TOP_ARRIVAL_CSVS)

top-clock-cells: $(TOP_ARRIVAL_CELLS)

# The table is written before the verdict, so that it stays when the bar is missed.
top-clock-correlation: $(TOP_ARRIVAL_CSVS) scripts/clock_correlation.py
	python3 scripts/clock_correlation.py --bar $(TOP_ARRIVAL_BAR) --out $(TOP_ARRIVAL)/correlation.rst $(TOP_ARRIVAL_PAIRS)

# The lane's insertion is read from its slow-corner view report, so the figures are at SS alone.
top-clock-figures: $(TOP_ARRIVAL)/$(TOP_ARRIVAL_FIGURES_STAGE)_$(TOP_ARRIVAL_FIGURES_CORNER).csv $(TOP_ARRIVAL_CELLS) \
    scripts/clock_figures.py
	python3 scripts/clock_figures.py --arrival $< --lane-insertion $(TOP_LANE_INSERTION) \
	    --cells $(TOP_ARRIVAL_CELLS) --signoff $(TOP_ARRIVAL_SIGNOFF) --out $(TOP_ARRIVAL)/figures.rst

# The comparison must fail on an estimate with 2% of its registers 50 ps late, and pass on one
# within 3 ps of the reference.
clock-correlation-test: scripts/clock_correlation.py tests/clock_correlation_test.py
	python3 tests/clock_correlation_test.py --bar $(TOP_ARRIVAL_BAR) \
	    $(if $(wildcard $(TOP_ARRIVAL)/$(TOP_ARRIVAL_REFERENCE)_ss.csv),--reference $(TOP_ARRIVAL)/$(TOP_ARRIVAL_REFERENCE)_ss.csv)
