# Blackcap-RMS physical flow: register cloning to hand-off views
#
# Each target X runs its stages after the ones before it; do-X runs only
# its own stages, from the databases that are there.

# Threads: fixed, so that routing repeats from run to run
POST_THREADS ?= 8
# Detailed routing and the routed ECO run on 14 of the machine's 15 cores
DRT_THREADS ?= 14

# Corners after placement: sign-off checks hold and clock slew at typical too
FLOW_CORNERS := slow typ fast
POST_OPENROAD := env FLOW_CORNERS="$(FLOW_CORNERS)" openroad -no_init -no_splash -exit -threads $(POST_THREADS)
DRT_OPENROAD := env FLOW_CORNERS="$(FLOW_CORNERS)" openroad -no_init -no_splash -exit -threads $(DRT_THREADS)

# Register cloning
export CLONE_SPAN_UM ?= 700
export CLONE_MIN_LOADS ?= 4
export CLONE_MAX_LOADS ?= 64
export CLONE_MAX_COPIES ?= 24
# issue_row_addr[0] to [2] had 0.68 to 0.92 ns at placement in release 1.0
# and were left to a chain of eight buffers into the outer bank (stage s1)
export CLONE_MIN_INPUT_SLACK ?= 0.6
export CLONE_FANOUT ?= 8
# The copies of a gated register get a gate copy for at most this many
export CLONE_GATE_SINKS ?= 5
export CLONE_TRUNK_BUFFER ?= sg13g2_buf_8
export CLONE_LEAF_BUFFER ?= sg13g2_buf_4
export CLONE_LEAF_INVERTER ?= sg13g2_inv_4

# Clock distribution: a trunk from the pin to the middle of the core, a
# spine halved until it has one tap for each of CTS_REGIONS regions, with
# repeaters no more than CTS_TRUNK_STEP um apart
export CTS_REGIONS ?= 8
export CTS_TRUNK_BUFFER ?= sg13g2_buf_16
export CTS_TRUNK_STEP ?= 450
# Leaf trees from each tap: leaves of at most 8 sinks, the Liberty fanout limit
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_BUFFERS ?= sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 200
export CTS_MAX_CLOCK_SLEW ?= 0.150
# A leaf net with a load over CTS_LEAF_SPLIT_SLEW at typical (ns, placement
# parasitics, 30 ps below the limit since sign-off read up to a third more
# pins over it in trial t3) is split in groups of this half perimeter (um)
export CTS_LEAF_SPLIT_SLEW ?= 0.120
export CTS_LEAF_SPLIT_SPAN ?= 120
# A clock gate drives at most this many registers within the clock slew
# limit at typical; a gate with more is copied at its register groups.
# Trial t3's sign-off at typical read at most 113 ps on five registers
# within 60 um, and up to 188 ps on seven (runs/gating-first.rst). Build
# r13's sign-off read 151.5, 153.2 and 159.1 ps on three gates of five
# registers in the pair search (sg13g2_slgcp_1, 37.6 fF on the worst), so
# a gate takes at most four.
export CTS_GATE_FANOUT ?= 4
# The clone stage's gate copies span at most this half perimeter (um)
export CTS_LEAF_SPAN ?= 150
# Macros are clocked this much before the register mean at slow (ns)
export CTS_MACRO_ADVANCE ?= 0.3
export CTS_MACRO_BUFFER ?= sg13g2_buf_8

# Repair after the tree
export HOLD_SLACK_MARGIN ?= 0.05
export REPAIR_TNS_PERCENT ?= 100
export REPAIR_MAX_PASSES ?= 200

# Routing
export GRT_LAYER_ADJUSTMENTS ?= Metal2 0.40 Metal3 0.30 Metal4 0.10 Metal5 0.10
export GRT_CONGESTION_ITERATIONS ?= 30
export GRT_ALLOW_CONGESTION ?= 0
export GRT_REPAIR ?= 1
export GRT_SLEW_MARGIN ?= 10
export GRT_CAP_MARGIN ?= 10
export GRT_SETUP_MARGIN ?= 0.10
export GRT_ANTENNA_ITERATIONS ?= 5
export GRT_ANTENNA_MARGIN ?= 30
export DRT_END_ITERATION ?= 64
export DRT_ANTENNA_ROUNDS ?= 1
export ECO_ANTENNA_ROUNDS ?= 4
# Rounds after the ECO while check_antennas finds a net over the limit
export FINAL_ANTENNA_ROUNDS ?= 4

# ECO, extraction and fill
# Margins (%) of the ECO's slew and capacitance repair, and the buffer
# put at a driver that is still over its capacitance limit after it, with
# the slow corner's capacitance raised by ECO_CAP_CHECK_MARGIN (%)
export ECO_SLEW_MARGIN ?= 10
export ECO_CAP_MARGIN ?= 10
export ECO_CAP_BUFFER ?= sg13g2_buf_4
export ECO_CAP_CHECK_MARGIN ?= 20
# Buffers that the ECO's slew and capacitance repair does not use
export ECO_WEAK_REPEATERS ?= sg13g2_buf_1 sg13g2_buf_2
export RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_SETUP_MAX_MISS ?= 2.0
# Setup is repaired to this margin on the ECO's own timing
export ECO_SETUP_MARGIN ?= 0.10
export ECO_HOLD_MARGIN ?= 0.05
# New nets of the ECO are timed with this wire capacitance (fF per um of
# half perimeter), for at most ECO_ESTIMATE_ROUNDS rounds of repair
export ECO_WIRE_CAP ?= 0.21
export ECO_ESTIMATE_ROUNDS ?= 3
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Finish from the ECO's database after its last antenna rounds;
# FINISH_FROM=7_2_detail_route leaves the ECO out
export FINISH_FROM ?= 8_2_antennas

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
GDS_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
KLAYOUT_TECH := $(FLOW_BUILD)/klayout.lyt
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

POST_COMMON := $(COMMON_TCL) $(FLOW_DIR)/blackcap_rms_func.sdc
POST_THREAD_SETTING := POST_THREADS=$(POST_THREADS)
VIEWS := $(FLOW_BUILD)/views

.PHONY: clone cts route eco finish views stages gds gds-routed
.PHONY: do-clone do-cts do-route do-eco do-finish do-views do-stages

# Clone broadcast and high-fanout registers by location
define clone_stage
@$(STAGE) clone $(FLOW_BUILD)/5_3_clone.odb \
  "$(FLOW_BUILD)/5_2_detail_place.odb $(FLOW_DIR)/clone.tcl $(POST_COMMON)" \
  "$(call settings,CLONE_SPAN_UM CLONE_MIN_LOADS CLONE_MAX_LOADS CLONE_MAX_COPIES CLONE_MIN_INPUT_SLACK CLONE_FANOUT CLONE_GATE_SINKS CTS_LEAF_SPAN CLONE_TRUNK_BUFFER CLONE_LEAF_BUFFER CLONE_LEAF_INVERTER SETUP_SLACK_MARGIN REPAIR_TIMING_MAX_MISS REPAIR_TNS_PERCENT REPAIR_MAX_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER) $(POST_THREAD_SETTING)" \
  $(POST_OPENROAD) $(FLOW_DIR)/clone.tcl
endef

# Build the clock tree, then repair with the constraints read again
define cts_stage
@$(STAGE) cts $(FLOW_BUILD)/6_1_cts.odb \
  "$(FLOW_BUILD)/5_3_clone.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/corners.tcl $(POST_COMMON)" \
  "$(call settings,CTS_REGIONS CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MAX_CLOCK_SLEW CTS_LEAF_SPLIT_SLEW CTS_LEAF_SPLIT_SPAN CTS_GATE_FANOUT CTS_MACRO_ADVANCE CTS_MACRO_BUFFER MACRO_HALO) $(POST_THREAD_SETTING)" \
  $(POST_OPENROAD) $(FLOW_DIR)/cts.tcl
@$(STAGE) cts_repair $(FLOW_BUILD)/6_2_cts_repair.odb \
  "$(FLOW_BUILD)/6_1_cts.odb $(FLOW_DIR)/cts_repair.tcl $(POST_COMMON)" \
  "$(call settings,HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN REPAIR_TIMING_MAX_MISS REPAIR_TNS_PERCENT REPAIR_MAX_PASSES) $(POST_THREAD_SETTING)" \
  $(POST_OPENROAD) $(FLOW_DIR)/cts_repair.tcl
endef

# Route globally, then in detail
define route_stage
@$(STAGE) global_route $(FLOW_BUILD)/7_1_global_route.odb \
  "$(FLOW_BUILD)/6_2_cts_repair.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/macro_diodes.tcl $(POST_COMMON)" \
  "$(call settings,MACRO_HALO GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_ALLOW_CONGESTION GRT_REPAIR GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_SETUP_MARGIN GRT_ANTENNA_ITERATIONS GRT_ANTENNA_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN REPAIR_TIMING_MAX_MISS REPAIR_TNS_PERCENT REPAIR_MAX_PASSES) $(POST_THREAD_SETTING)" \
  $(POST_OPENROAD) $(FLOW_DIR)/global_route.tcl
@$(STAGE) detail_route $(FLOW_BUILD)/7_2_detail_route.odb \
  "$(FLOW_BUILD)/7_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(POST_COMMON)" \
  "$(call settings,DRT_END_ITERATION DRT_ANTENNA_ROUNDS GRT_ANTENNA_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER) DRT_THREADS=$(DRT_THREADS)" \
  $(DRT_OPENROAD) $(FLOW_DIR)/detail_route.tcl
endef

# Extract the routed database, then fix what is left, in two passes
# Pass 1 reads the routed database and pass 2 what pass 1 wrote, so that
# pass 2 reads pass 1's new wires extracted (flow/eco.tcl).
# eco_pass(PASS, INPUT, OUTPUT)
define eco_pass
@$(STAGE) eco$(1)_extract $(FLOW_BUILD)/eco/pass$(1)/slow.spef \
  "$(FLOW_BUILD)/$(2).odb $(FLOW_DIR)/eco.tcl $(POST_COMMON) $(RCX_RULES)" \
  "$(POST_THREAD_SETTING)" \
  env ECO_STEP=extract ECO_PASS=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(POST_OPENROAD) $(FLOW_DIR)/eco.tcl
@$(STAGE) eco$(1) $(FLOW_BUILD)/$(3).odb \
  "$(FLOW_BUILD)/$(2).odb $(FLOW_BUILD)/eco/pass$(1)/slow.spef $(FLOW_BUILD)/eco/pass$(1)/typ.spef $(FLOW_BUILD)/eco/pass$(1)/fast.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(POST_COMMON)" \
  "$(call settings,MACRO_HALO ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_CAP_BUFFER ECO_CAP_CHECK_MARGIN ECO_WEAK_REPEATERS ECO_SETUP_MAX_MISS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_WIRE_CAP ECO_ESTIMATE_ROUNDS REPAIR_TNS_PERCENT REPAIR_MAX_PASSES DRT_END_ITERATION ECO_ANTENNA_ROUNDS GRT_ANTENNA_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER) DRT_THREADS=$(DRT_THREADS)" \
  env ECO_STEP=repair ECO_PASS=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(DRT_OPENROAD) $(FLOW_DIR)/eco.tcl
endef
define eco_stage
$(call eco_pass,1,7_2_detail_route,8_1_eco)
$(call eco_pass,2,8_1_eco,8_eco)
@$(STAGE) eco_antennas $(FLOW_BUILD)/8_2_antennas.odb \
  "$(FLOW_BUILD)/8_eco.odb $(FLOW_DIR)/eco_antennas.tcl $(FLOW_DIR)/macro_diodes.tcl $(POST_COMMON)" \
  "$(call settings,FINAL_ANTENNA_ROUNDS GRT_ANTENNA_MARGIN DRT_END_ITERATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER) DRT_THREADS=$(DRT_THREADS)" \
  $(DRT_OPENROAD) $(FLOW_DIR)/eco_antennas.tcl
endef

# Fill, write the final database and DEF, and stream the GDS with KLayout
define finish_stage
@$(STAGE) finish $(FLOW_BUILD)/final.def \
  "$(FLOW_BUILD)/$(FINISH_FROM).odb $(FLOW_DIR)/finish.tcl $(POST_COMMON)" \
  "$(call settings,FILL_CELLS FINISH_FROM) $(POST_THREAD_SETTING)" \
  $(POST_OPENROAD) $(FLOW_DIR)/finish.tcl
@$(STAGE) stream $(FLOW_BUILD)/final.gds \
  "$(FLOW_BUILD)/final.def $(GDS_INPUTS) $(GDS_LAYER_MAP) $(PLATFORM_DIR)/sg13g2.lyt" \
  "$(call settings,GDS_ALLOW_EMPTY)" \
  bash -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
    --output $(KLAYOUT_TECH) --reference-dir $(FLOW_BUILD) --map-files $(GDS_LAYER_MAP) \
    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
    && klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/final.def \
      -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd out_file=$(FLOW_BUILD)/final.gds \
      -rd tech_file=$(KLAYOUT_TECH) -rd layer_map=$(GDS_LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py'
@$(STAGE) routed_image $(FLOW_BUILD)/routed.png \
  "$(FLOW_BUILD)/final.gds $(FLOW_DIR)/routed_image.py" "" \
  klayout -zz -r $(FLOW_DIR)/routed_image.py -rd gds=$(FLOW_BUILD)/final.gds -rd out=$(FLOW_BUILD)/routed.png
endef

# Write the hand-off views, one session for each view
define views_stage
@$(STAGE) views_abstract $(VIEWS)/$(DESIGN_NAME).lef \
  "$(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl $(POST_COMMON)" "$(POST_THREAD_SETTING)" \
  env VIEW=abstract $(POST_OPENROAD) $(FLOW_DIR)/views.tcl
@$(STAGE) views_func $(VIEWS)/$(DESIGN_NAME)_func.sdc \
  "$(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl $(POST_COMMON)" "$(POST_THREAD_SETTING)" \
  env VIEW=func $(POST_OPENROAD) $(FLOW_DIR)/views.tcl
@$(STAGE) views_shift $(VIEWS)/$(DESIGN_NAME)_shift.sdc \
  "$(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl $(POST_COMMON) $(FLOW_DIR)/blackcap_rms_shift.sdc" "$(POST_THREAD_SETTING)" \
  env VIEW=shift $(POST_OPENROAD) $(FLOW_DIR)/views.tcl
@$(STAGE) views_slow $(VIEWS)/$(DESIGN_NAME)_slow.lib \
  "$(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl $(POST_COMMON) $(RCX_RULES)" "$(POST_THREAD_SETTING)" \
  env VIEW=slow $(POST_OPENROAD) $(FLOW_DIR)/views.tcl
@$(STAGE) views_fast $(VIEWS)/$(DESIGN_NAME)_fast.lib \
  "$(FLOW_BUILD)/final.odb $(FLOW_DIR)/views.tcl $(POST_COMMON) $(RCX_RULES)" "$(POST_THREAD_SETTING)" \
  env VIEW=fast $(POST_OPENROAD) $(FLOW_DIR)/views.tcl
endef

# Count the nets with wire that the views' SPEF leaves without parasitics,
# read with the views' netlist and with the final database
.PHONY: check-views
check-views:
	CHECK_SOURCE=netlist VIEWS_DIR=$(VIEWS) $(POST_OPENROAD) $(PROJECT_DIR)/scripts/check_view_parasitics.tcl
	CHECK_SOURCE=database VIEWS_DIR=$(VIEWS) $(POST_OPENROAD) $(PROJECT_DIR)/scripts/check_view_parasitics.tcl

# Report the engine pipeline stage by stage
define stages_stage
@$(STAGE) stages $(FLOW_BUILD)/reports/engine_stages.txt \
  "$(FLOW_BUILD)/final.odb $(FLOW_DIR)/per_stage.tcl $(POST_COMMON) $(RCX_RULES)" "$(POST_THREAD_SETTING)" \
  $(POST_OPENROAD) $(FLOW_DIR)/per_stage.tcl
@cat $(FLOW_BUILD)/reports/engine_stages.txt | sed -n '1,16p'
endef

clone: place
	$(clone_stage)
cts: clone
	$(cts_stage)
route: cts
	$(route_stage)
eco: route
	$(eco_stage)
finish: eco
	$(finish_stage)
views: finish
	$(views_stage)
stages: finish
	$(stages_stage)

# Run everything after placement
gds: views stages

# Finish, views and stage report from the routed database, without the ECO
gds-routed: FINISH_FROM = 7_2_detail_route
gds-routed: route
	$(finish_stage)
	$(views_stage)
	$(stages_stage)

do-clone:
	$(clone_stage)
do-cts:
	$(cts_stage)
do-route:
	$(route_stage)
do-eco:
	$(eco_stage)
do-finish:
	$(finish_stage)
do-views:
	$(views_stage)
do-stages:
	$(stages_stage)

# List each cloned register of the final database with its loads
# CLONED_REGISTERS_SPEF names a SPEF for the wire capacitance; without
# it the wires are estimated from placement.
.PHONY: cloned-registers do-cloned-registers
define cloned_registers_stage
@$(STAGE) cloned_registers $(FLOW_BUILD)/reports/cloned_registers_final.txt \
  "$(FLOW_BUILD)/final.odb $(PROJECT_DIR)/scripts/cloned_registers.tcl $(POST_COMMON) $(CLONED_REGISTERS_SPEF)" \
  "$(call settings,CLONED_REGISTERS_DB CLONED_REGISTERS_SPEF)" \
  $(POST_OPENROAD) $(PROJECT_DIR)/scripts/cloned_registers.tcl
@sed -n '1,8p' $(FLOW_BUILD)/reports/cloned_registers_final.txt
endef

cloned-registers: finish
	$(cloned_registers_stage)
do-cloned-registers:
	$(cloned_registers_stage)
