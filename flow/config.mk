# Blackcap-RMS flow settings

# Design
export DESIGN_NAME = blackcap_rms
export DESIGN_NICKNAME = blackcap_rms
export PLATFORM = ihp-sg13g2
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/bc_pkg.sv $(filter-out %/bc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/blackcap_rms_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Corners: timing is closed at the slow corner, hold also at the fast one
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis with ORFS: keep the module hierarchy so that register names survive
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8700
export REMOVE_ABC_BUFFERS = 1

# Floorplan: the starting utilization fixes the outline at RTL freeze
export CORE_UTILIZATION ?= 52
# The die fixed at RTL freeze: 52% and 4:1 from the synthesis of 4d23da2
export DIE_WIDTH ?= 3592.64
export DIE_HEIGHT ?= 915.86
export CORE_ASPECT = 4
export CORE_MARGIN = 10
export MACRO_HALO = 10
export MACRO_GAP = 50
export STACK_CHANNEL = 80
# First-stage cells of the stacked macros' pins placed in the channel (runs/stack-channel.rst)
export STACK_FIRST_STAGES ?= 0
export FALLBACK_CELL_AREA = 450000

# Pins
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# Scan: eight chains on trig_clk, one on ring_clk
export SCAN_CHAINS_TRIG = 8
export SCAN_CHAINS_RING = 1

# Placement and routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SETUP_SLACK_MARGIN = 0.0

# Fanout trees are buffered by gain
export REPAIR_BUFFER_GAIN = 4.0

# Setup repair runs only when the worst path misses by less than this (ns)
export REPAIR_TIMING_MAX_MISS = 12.0

# Placed timing target: 5% of the 8.70 ns period
export PLACED_SLACK_LIMIT = -0.44
