# ORFS settings, by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

export PLATFORM         = asap7
export DESIGN_NAME      = pmc
export DESIGN_NICKNAME  = pmc

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PMC_NETLIST)
export VERILOG_FILES       = $(PMC_NETLIST)
export SDC_FILE            = $(PMC_SDC)
export PMC_CONSTRAINTS     = $(PMC_SDC)

# Libraries: all three thresholds, timed at the slow and the fast corner
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER       ?= WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNERS        = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setRC.tcl

# Flip-flops without a scan twin stay out, and the scan cells are free
# for repair once the floorplan has swapped them in
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
                        DHLx*_ASAP7* DLLx*_ASAP7* ICG*

# Floorplan: outline from the synthesized area, then the scan swap
export PMC_UTILIZATION  ?= 52
export PMC_UTILIZATION_TOLERANCE ?= 1.0
# Ceiling of the 1.0 GHz grade at the first placement, from the utilization sweep of run 22
export PMC_UTILIZATION_CEILING ?= 58
export PMC_CELL_GROWTH  ?= 1.05

# Outline frozen at RTL freeze: 52.2 % at the first placement
export PMC_OUTLINE ?= 193.266 129.060
export PMC_ASPECT       ?= 1.5
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros, keep-outs and channels
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.08 0.54
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PMC_MOUTH_DEPTH     ?= 8
export PMC_MOUTH_DENSITY   ?= 30
export PMC_ROW_CHANNEL_DENSITY ?= 40

# Taps
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25

# Power grid and the M7 reservation
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_stacks.tcl
export PMC_M7_BAND_TRACKS ?= 48

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:*

# Outline, pins and M7 bands of release 1.1.1, which the floorplan check
# holds the layout to
export PMC_REFERENCE_PINS ?= $(FLOW_DIR)/reference/pmc-1.1.1.txt

# Routing layers for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Threshold mix: at most this share of SLVT logic cells
export PMC_SLVT_LIMIT = 32

# Placement
export PLACE_DENSITY ?= 0.60
export SKIP_REPORT_METRICS = 1

# Scan chains, stitched on the first global placement. The ring_clk chain
# leaves through scan_out on the ring node's input valid register, because
# the bridge's held words and toggles have crossings of their own and a
# register without a reset would leave scan_out unknown after reset.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PMC_SCAN_RING_END ?= u_ring_node.in_valid*

# Clock tree, routing and finish
include $(FLOW_DIR)/backend.mk
