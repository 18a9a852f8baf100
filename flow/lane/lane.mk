# Lane settings by stage

LANE := $(BUILD)/lane
LANE_TOP := ime_lane
LANE_RTL := rtl/ime_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

# synthesis
# LVT joins RVT because RVT alone left the key read into the round register 84 ps short.
LANE_VT := RVT LVT
LANE_SDC := constraints/ime_lane_func.sdc
LANE_SHIFT_SDC := constraints/ime_lane_shift.sdc

# floorplan
# The rows give 86.4 um, the 84 um key SRAM and 1.2 um above and below it. The width is frozen for
# the top at the value that the first synthesis gave for the utilisation target; clear it to have
# the floorplan size the core again. Growth covers taps and repair buffers.
LANE_CORE_ROWS := 320
LANE_CORE_WIDTH := 72.36
LANE_CORE_UTILISATION := 0.65
LANE_CELL_GROWTH := 0.03
LANE_CORE_MARGIN := 0.81
LANE_MACRO_HALO := 2.0
LANE_TAP_DISTANCE := 25
# pin pitch on each of M5 and M3, which alternate
LANE_PIN_PITCH := 0.144

# scan
LANE_SCAN_CHAINS := 12
LANE_SCAN_MAX_FLOPS := 300

# placement
LANE_PLACE_DENSITY := 0.72
LANE_ROUTING_LAYERS := M2-M6

# checks of the placed lane
# The lane has no utilisation target of its own and is sized to route. Its spare clusters (about
# 0.6 points of the core) took it to 70.0 to 70.3% from 69.1%, and it routes clean there, so its
# band ends at 71%.
lane_check_settings = CHECK_UTILISATION='60 71' CHECK_HALO=$(LANE_MACRO_HALO) CHECK_PIN_SIDES='*:south' \
    CHECK_MACRO_ORIENT=R0 CHECK_CHAINS=$(LANE_SCAN_CHAINS) CHECK_CHAIN_MAX=$(LANE_SCAN_MAX_FLOPS) \
    CHECK_TOP_LAYER=M6 CHECK_SLVT_MAX=25 CHECK_SPARE_MIX='$(SPARE_MIX)' CHECK_SPARE_SHARE=2.0 \
    CHECK_SPARE_DISTANCE='$(LANE_SPARE_REACH)'

lane_floorplan_settings = CORE_ROWS=$(LANE_CORE_ROWS) CORE_WIDTH=$(LANE_CORE_WIDTH) \
    CORE_UTILISATION=$(LANE_CORE_UTILISATION) CELL_GROWTH=$(LANE_CELL_GROWTH) CORE_MARGIN=$(LANE_CORE_MARGIN) \
    MACRO_HALO=$(LANE_MACRO_HALO) TAP_DISTANCE=$(LANE_TAP_DISTANCE) PIN_PITCH=$(LANE_PIN_PITCH)
lane_scan_settings = SCAN_CHAINS=$(LANE_SCAN_CHAINS) SCAN_MAX_FLOPS=$(LANE_SCAN_MAX_FLOPS)
lane_place_settings = PLACE_DENSITY=$(LANE_PLACE_DENSITY) ROUTING_LAYERS=$(LANE_ROUTING_LAYERS)

# spare cells (plan, section Spare cells): lattice pitch and the reach of every register in um, how
# far a cluster may stand from its lattice point, and the gap between its cells
LANE_SPARE_DISTANCE := 15.0
LANE_SPARE_SEARCH := 7.0
LANE_SPARE_GAP := 0.054
# reach that the floorplan check holds every register to, worst and 99th percentile, in um
LANE_SPARE_REACH := 17 15
lane_spare_settings = SPARE_MIX='$(SPARE_MIX)' SPARE_TIE=$(SPARE_TIE) SPARE_CLOCK=clk \
    SPARE_SHARE=2.0 SPARE_GRID_DIVISOR=4 SPARE_DISTANCE=$(LANE_SPARE_DISTANCE) SPARE_SEARCH=$(LANE_SPARE_SEARCH) SPARE_GAP=$(LANE_SPARE_GAP)

# clock tree
# LVT buffers keep the insertion delay, and with it the derated part of each path, short. Clock
# wires are priced on M5, where the trunks run, and the skew bound keeps the port registers near
# the mean arrival that the budgets count from.
LANE_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
LANE_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
LANE_CTS_MAX_SKEW := 30
LANE_CTS_MAX_SLEW := 60
LANE_CLOCK_WIRE_LAYER := M5
LANE_CLOCK_LAYERS := M4-M6

# repair after the tree and after global routing, both corners, in ps
LANE_SETUP_MARGIN := 10
LANE_HOLD_MARGIN := 8
LANE_INPUT_HOLD_MARGIN := 12
LANE_SCAN_HOLD_MARGIN := 5
# Delay cell that hold repair adds in place of buffers
LANE_HOLD_CELLS := HB4xp67_ASAP7_75t_R

lane_cts_settings = CTS_BUFFERS='$(LANE_CTS_BUFFERS)' CTS_ROOT_BUFFER=$(LANE_CTS_ROOT_BUFFER) \
    CTS_MAX_SKEW=$(LANE_CTS_MAX_SKEW) CTS_MAX_SLEW=$(LANE_CTS_MAX_SLEW) \
    CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
    SETUP_MARGIN=$(LANE_SETUP_MARGIN) HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
    INPUT_HOLD_MARGIN=$(LANE_INPUT_HOLD_MARGIN) SCAN_HOLD_MARGIN=$(LANE_SCAN_HOLD_MARGIN) \
    HOLD_CELLS='$(LANE_HOLD_CELLS)'

# routing
# The router keeps a quarter of each layer's tracks in reserve, as the platform does.
LANE_ROUTING_ADJUSTMENT := 0.25
LANE_ROUTE_ITERATIONS := 64
LANE_ROUTE_THREADS := 8

# fill
LANE_FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

lane_route_settings = ROUTING_ADJUSTMENT=$(LANE_ROUTING_ADJUSTMENT) ROUTE_ITERATIONS=$(LANE_ROUTE_ITERATIONS) \
    FILL_CELLS='$(LANE_FILL_CELLS)'

# stream
# ASAP7's layer map puts pins on datatype 251 and the metal that the rule deck reads on 0.
LANE_GDS_EMPTY := fakeram.*
LANE_GDS_PIN_DATATYPE := 251
LANE_GDS_DRAWN_DATATYPE := 0

# picture, um a pixel
LANE_PICTURE_RESOLUTION := 0.22
