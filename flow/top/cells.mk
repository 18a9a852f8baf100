# Cells by kind and stage, of the top and the lane

# Each stage database and each synthesized netlist gets a census of its instances, and the record
# compares them stage by stage. Set CELLS_TOP_DIR and CELLS_LANE_DIR on the command line to count
# a copy of the results instead, such as one kept from an earlier run.
CELLS := $(BUILD)/cells
CELLS_TOP_DIR ?= $(TOP)
CELLS_LANE_DIR ?= $(LANE)
CELLS_RECORD := runs/top_cells.rst

CELLS_TOP_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_gplace 5_scan_stitch 6_place 6b_spares 7_cts 8_groute 9_route \
    9b_eco 9c_ports 9d_skew 10_final
CELLS_LANE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_gplace 5_scan_stitch 6_place 6b_spares 7_dplace 8_cts 9_groute \
    10_route 11_final
CELLS_TOP_CENSUS := $(foreach stage,synth $(CELLS_TOP_STAGES),$(CELLS)/top/$(stage).txt)
CELLS_LANE_CENSUS := $(foreach stage,synth $(CELLS_LANE_STAGES),$(CELLS)/lane/$(stage).txt)

.PHONY: top-cells

top-cells: $(CELLS_RECORD)

$(CELLS_RECORD): $(CELLS_TOP_CENSUS) $(CELLS_LANE_CENSUS) scripts/cell_kinds.tcl
	$(call layout_stage,CELLS_RECORD=$@ CELLS_TOP='$(CELLS_TOP_CENSUS)' CELLS_LANE='$(CELLS_LANE_CENSUS)',scripts/cell_kinds.tcl,$(CELLS)/logs/record.log)
	@grep -E '^cells: wrote' $(CELLS)/logs/record.log

# census of a stage database
$(CELLS)/top/%.txt: $(CELLS_TOP_DIR)/%.odb scripts/cell_kinds.tcl
	@mkdir -p $(@D)
	$(call layout_stage,CELLS_DB=$< CELLS_CENSUS=$@,scripts/cell_kinds.tcl,$(CELLS)/logs/top_$*.log)

$(CELLS)/lane/%.txt: $(CELLS_LANE_DIR)/%.odb scripts/cell_kinds.tcl
	@mkdir -p $(@D)
	$(call layout_stage,CELLS_DB=$< CELLS_CENSUS=$@,scripts/cell_kinds.tcl,$(CELLS)/logs/lane_$*.log)

# census of a synthesized netlist, linked against the cell and macro abstracts alone
$(CELLS)/top/synth.txt: $(CELLS_TOP_DIR)/synth/$(TOP_DESIGN).v scripts/cell_kinds.tcl
	@mkdir -p $(@D)
	$(call layout_stage,$(top_env) NETLIST=$< CELLS_CENSUS=$@,scripts/cell_kinds.tcl,$(CELLS)/logs/top_synth.log)

$(CELLS)/lane/synth.txt: $(CELLS_LANE_DIR)/synth/$(LANE_TOP).v scripts/cell_kinds.tcl
	@mkdir -p $(@D)
	$(call layout_stage,$(lane_env) NETLIST=$< CELLS_CENSUS=$@,scripts/cell_kinds.tcl,$(CELLS)/logs/lane_synth.log)

# Hold buffers of the top by the path they serve, against the census of release 1.2
HOLD_CENSUS := $(CELLS)/top/hold_census.txt
HOLD_CENSUS_BEFORE ?= runs/top_hold_buffers_r12.csv
HOLD_RECORD := runs/top_hold_buffers.rst
HOLD_STAGES := 7_cts 8_groute 9b_eco 10_final

.PHONY: top-hold-census

top-hold-census: $(HOLD_RECORD)

$(HOLD_RECORD): $(HOLD_CENSUS_BEFORE) $(HOLD_CENSUS) scripts/hold_census.py
	python3 scripts/hold_census.py --out $@ $(HOLD_CENSUS_BEFORE) $(HOLD_CENSUS)

$(HOLD_CENSUS): $(foreach stage,$(HOLD_STAGES),$(CELLS_TOP_DIR)/$(stage).odb) scripts/hold_census.tcl
	@mkdir -p $(@D)
	$(call layout_stage,CENSUS_RESULTS=$(CELLS_TOP_DIR) CENSUS_OUT=$@ CENSUS_BUFFERS=$(CELLS)/top/hold_buffers.txt,scripts/hold_census.tcl,$(CELLS)/logs/hold_census.log)
	@grep -E '^census:' $(CELLS)/logs/hold_census.log
