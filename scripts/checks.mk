# Scan, reset and threshold checks

CHECKS := $(BUILD)/checks

# inputs, the latest of each level
# A check reads the final netlist where the level has been routed and the placed one before that,
# and the layout of the latest stage. Set these on the command line to check another copy.
CHECK_LANE_NETLIST ?= $(firstword $(wildcard $(LANE)/$(LANE_TOP).v) $(LANE)/7_dplace.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/$(TOP_DESIGN).v) $(TOP)/6b_spares.v)
CHECK_LANE_LAYOUT ?= $(firstword $(wildcard $(addprefix $(LANE)/,11_final.def 10_route.def 9_groute.def 8_cts.def)) \
    $(LANE)/7_dplace.def)
CHECK_TOP_LAYOUT ?= $(firstword $(wildcard $(addprefix $(TOP)/,10_final.def 9_route.def 8_groute.def 7_cts.def)) \
    $(TOP)/6b_spares.def)
CHECK_LANE_RTL ?= $(LANE_RTL)
CHECK_TOP_RTL ?= $(TOP_RTL)

# cell and macro models
# The kit has Verilog models of its RVT cells only. The simulations run on copies of the netlists
# in which every LVT and SLVT cell is renamed to its RVT twin, which has the same function.
CELL_MODELS := $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v
SRAM_MODELS := $(wildcard rtl/models/fakeram*.sv)
RTL_MODELS := $(wildcard rtl/models/*.sv)

.PHONY: checks check-scan check-scan-lane check-scan-top check-reset-x check-reset-x-rtl-lane \
    check-reset-x-rtl-top check-reset-x-lane check-reset-x-top check-slvt check-floorplan

checks: check-scan check-reset-x check-slvt check-floorplan

# scan shift through every chain

SCAN_SHIFT := python3 scripts/scan_shift/scan_shift.py
SCAN_BENCH := scripts/scan_shift/scan_bench.sv

# $(call scan_shift,FOLDER,TOP,CHAINS,MAX FLOPS,NETLISTS)
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(firstword $(5)) || { echo "FAIL: no netlist $(firstword $(5))"; exit 1; }
	$(SCAN_SHIFT) prepare --top $(2) --chains $(3) --max-flops $(4) $(foreach netlist,$(5),--netlist $(netlist)) \
	    --models '$(CELL_MODELS)' $(foreach model,$(SRAM_MODELS),--models $(model)) --bench $(SCAN_BENCH) --out $(1)
	$(call simulate,scan_bench,$(1)/files.f,$(1)/simulation.log,$(GATE_SIM_OPTIONS) \
	    $(call sim_define,SCAN_TOP=$(2)) $(call sim_define,SCAN_CHAINS=$(3)) \
	    +stimulus=$(1)/stimulus.txt +response=$(1)/response.txt +cycles=$$(cat $(1)/cycles))
	@$(SCAN_SHIFT) compare --out $(1) > $(1)/result.txt; status=$$?; cat $(1)/result.txt; exit $$status
endef

check-scan: check-scan-lane check-scan-top

check-scan-lane:
	$(call scan_shift,$(CHECKS)/scan_lane,$(LANE_TOP),$(LANE_SCAN_CHAINS),$(LANE_SCAN_MAX_FLOPS),$(CHECK_LANE_NETLIST))

check-scan-top:
	$(call scan_shift,$(CHECKS)/scan_top,$(TOP_DESIGN),$(TOP_SCAN_PORTS),$(TOP_SCAN_MAX_FLOPS),$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST))

# four-state reset run

RESET_BENCH := scripts/reset_xcheck/reset_bench.sv
RESET_WATCH_CYCLES := 40

# $(call reset_run,FOLDER,SOURCES,NETLISTS,OPTIONS)
# Each netlist is simulated from a copy with RVT names, next to the kit's cell models.
define reset_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(foreach netlist,$(3),test -f $(netlist) || { echo "FAIL: no netlist $(netlist)"; exit 1; }; \
	    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(netlist) > $(1)/$(notdir $(netlist));)
	@printf '%s\n' $(abspath $(RESET_BENCH) $(2) $(foreach netlist,$(3),$(1)/$(notdir $(netlist)))) > $(1)/files.f
	$(call simulate,reset_bench,$(1)/files.f,$(1)/simulation.log,$(4) +watch=$(RESET_WATCH_CYCLES))
endef

check-reset-x: check-reset-x-rtl-lane check-reset-x-rtl-top check-reset-x-lane check-reset-x-top

check-reset-x-rtl-lane:
	$(call reset_run,$(CHECKS)/reset_rtl_lane,$(CHECK_LANE_RTL) $(RTL_MODELS),,$(call sim_define,RESET_LANE))

check-reset-x-rtl-top:
	$(call reset_run,$(CHECKS)/reset_rtl_top,$(CHECK_TOP_RTL) $(RTL_MODELS),,)

check-reset-x-lane:
	$(call reset_run,$(CHECKS)/reset_lane,rtl/ime_pkg.sv $(wildcard $(CELL_MODELS)) $(SRAM_MODELS),$(CHECK_LANE_NETLIST),\
	    $(GATE_SIM_OPTIONS) $(call sim_define,RESET_LANE))

check-reset-x-top:
	$(call reset_run,$(CHECKS)/reset_top,rtl/ime_pkg.sv $(wildcard $(CELL_MODELS)) $(SRAM_MODELS),\
	    $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST),$(GATE_SIM_OPTIONS))

# SLVT share of the standard cells

SLVT_MAX_SHARE := 25

check-slvt:
	@mkdir -p $(CHECKS)
	@python3 scripts/slvt_share.py --lef '$(ASAP7_LEF)/*.lef' --layout $(CHECK_LANE_LAYOUT) --layout $(CHECK_TOP_LAYOUT) \
	    --max-share $(SLVT_MAX_SHARE) > $(CHECKS)/slvt.txt; status=$$?; cat $(CHECKS)/slvt.txt; exit $$status

# floorplan check of both final layouts
check-floorplan:
	$(MAKE) --no-print-directory lane-check-floorplan LANE_CHECK_INPUT=$(LANE)/11_final.odb
	$(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_INPUT=$(TOP)/10_final.odb
