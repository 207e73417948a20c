# Layout settings

export DESIGN_NAME = elmali_fec
export DESIGN_NICKNAME = elmali_fec
export PLATFORM = ihp-sg13g2

DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Netlist and constraints
export SYNTH_HIERARCHICAL = 0
# The functional constraints load with each stage; the repair hooks add the other modes
export SDC_FILE = $(DESIGN_HOME)/constraints/func.sdc
export DESIGN_HOME

# Corners, macro views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_HOME)/gds/$(macro).gds)

# Floorplan: the specified 62% of the area beside the macros, 1.3:1, a die of 6.69 mm2.
# Three floorplans at 62% had overflowed in global routing before the strips' fences
# were released (runs 09 and 10); run 24 routed it without a violation.
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/floorplan.tcl
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_ASPECT_RATIO = 1.3
export FLOORPLAN_MARGIN = 10
export MAKE_TRACKS = $(DESIGN_HOME)/flow/tracks.tcl

# Macros by region, with their keep-outs
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/macros.tcl
export MACRO_KEEPOUT = 4
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_ROW_GAP = 120
export CHANNEL_HEIGHT = 120

# Scan flops, then the grid
export PRE_PDN_TCL = $(DESIGN_HOME)/flow/scan_insert.tcl
export PDN_TCL = $(DESIGN_HOME)/flow/pdn.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/flow/power_taps.tcl

# Placement: port flops at the macro pins and at the symbol ports, the chains stitched
# after the first pass, pins by side, reset trees, and timing repair after legalization
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/flow/capture_flops.tcl
export CAPTURE_STRIP_ROWS = 10
export PORT_STRIP_WIDTH = 40
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/reset_trees.tcl
export RESET_TREE_MIN_LOADS = 200
# Release the strips' fences before legalization, so that no cell is evicted across a
# macro row
export PRE_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/release_strips.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/place_repair.tcl
# Longest unbuffered wire in placement repair (um); 0 for no limit. A limit of 1,400 um
# (run 15) routed 0.4 ns worse after the ECO than none (run 15a).
export MAX_WIRE_UM = 0
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Wire and via resistance: the platform's, with via cuts at the kit's LEF values
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/flow/set_rc.tcl
# Estimates forecast from the extraction rules with the sign-off's slow-corner wire
# capacitance, 12% over the rules; the ECO extracts with the same factor
export ESTIMATE_TCL = $(DESIGN_HOME)/tools/estimates.tcl
export SLOW_WIRE_CAPACITANCE = 1.12

# Routing layers: Metal1 carries the cell pins and rails, the router uses Metal2 to Metal5
export FASTROUTE_TCL = $(DESIGN_HOME)/flow/fastroute.tcl
# Global routing takes the capacity that detailed routing was seen to fill
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair: take out synthesis buffers at the floorplan instead of repairing an unplaced
# netlist, which chains buffers along the reset nets
export REMOVE_ABC_BUFFERS = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1

# Clock trees: the unit clock gates at the root, leaves of eight at most for the kit's
# fanout limit, then timing repair once the constraints are read with the tree built
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/clock_gates.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/flow/cts_repair.tcl
# How far ahead of its registers each macro is clocked, at the fast corner (ns)
export MACRO_CLOCK_LEAD = 0.4

# Routing with antenna repair after global and detailed routing. The repairs on global
# routes add buffers that the macro rows' passages have no tracks for, so they are left
# to the ECO stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO on the routed database in place of the density fill, which this kit does not use
export POST_DENSITY_FILL_TCL = $(DESIGN_HOME)/tools/eco.tcl
# Rounds of routed repair; margins over the extraction at the slow corner's capacitance,
# for the rerouted changes (setup) and the fast corner's lighter wires (hold); the share
# of area that 1% of the period is worth there
export ECO_ROUNDS = 6
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.15
export ECO_AREA_PER_PERIOD = 20
# Share of each slew and load limit kept in hand (percent)
export ECO_LIMIT_MARGIN = 12

# Fill with filler cells alone, since decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ECO_FILL_CELLS = $(FILL_CELLS)
export SKIP_REPORT_METRICS = 1
