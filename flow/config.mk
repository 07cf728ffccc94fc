# ORFS design configuration for dse

DSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dse
export DESIGN_NICKNAME = dse
export PLATFORM = ihp-sg13g2

# SRAM views from the PDK, since the platform ships no 256x32 macro
SRAM_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIBS)_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIBS)_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIBS)_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Map against the slow corner, so that ABC's delay target means the sign-off corner.
export LIB_FILES = $(SLOW_LIB_FILES)

# Estimate wires at each corner's sign-off RC, from placement on
export LAYER_PARASITICS_FILE = $(DSE_ROOT)/flow/layer_rc.tcl

# Keep the smallest buffer out of repair. Fanout repair sizes a buffer at
# the estimated load, and run 10's ECO left a sg13g2_buf_1 that drove 129 fF
# in 0.79 ns once routed, on the worst path. Synthesis leaves no buffers.
export DONT_USE_CELLS += sg13g2_buf_1

#-----------------------------------------------------------------------------
# Synthesis
#-----------------------------------------------------------------------------
export VERILOG_FILES ?= $(sort $(wildcard $(DSE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DSE_ROOT)/constraints/dse_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7520

# Register arrays such as the strain fitter's history map to flip-flops on
# purpose; the buffers and seeds are SRAM macros.
export SYNTH_MEMORY_MAX_BITS = 16384

# The delay script left paths of this size 1.25 ns slower than the area script,
# which maps for delay itself.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# The stock Kogge-Stone adder map stays. Booth multipliers (SYNTH_OPERATIONS_ARGS
# = -booth) saved 11% of the logic cells but lost 0.47 ns of setup at placement.

#-----------------------------------------------------------------------------
# Floorplan
#-----------------------------------------------------------------------------
# Outline and core from 52% utilization at the floorplan database (see the
# floorplan guide). The die is exactly twice as wide as tall.
export DIE_AREA = 0 0 2689.44 1344.72
export CORE_AREA = 4.80 3.78 2684.64 1341.90

export MAKE_TRACKS = $(DSE_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(DSE_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DSE_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DSE_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(DSE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DSE_ROOT)/flow/pdn.tcl

# Macros are placed by script; the halo only sizes the rows cut around them.
export MACRO_PLACE_HALO = 0 0

# Ties are grouped by flow/tie_cells.tcl, up to 8 loads a tie, in place of
# one tie for every load.
export SKIP_REPAIR_TIE_FANOUT = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

#-----------------------------------------------------------------------------
# Placement
#-----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# Repair slew and load with 20% to spare, because routed wires load the
# SRAM pins more than the estimates do (run 07: 0.68 ns on an A_DIN pin
# against its 0.595 ns limit, 65 fF on an A_DOUT pin against 64 fF).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(DSE_ROOT)/flow/post_place.tcl

#-----------------------------------------------------------------------------
# Clock tree
#-----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# Size the tree's buffers for their loads. Left to itself the tree builder put
# an sg13g2_buf_16 at every level, and the clk_dsp tree drew 64.7 mW of the
# release's 141.0 mW. A leaf of 8 flip-flops takes an sg13g2_buf_2 (110 ps of
# clock-pin slew at the typical corner after the tree), the trunk
# sg13g2_buf_8 every 200 um. Balancing loads are left out: on the release's
# placement the tree without them gave the same setup and hold after repair.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-buf_list "$(CTS_BUF_LIST)" -root_buf sg13g2_buf_8 \
	-sink_buffer_max_cap_derate 1.0 -dont_use_dummy_load
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export DSE_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DSE_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(DSE_ROOT)/flow/post_cts.tcl

#-----------------------------------------------------------------------------
# Routing
#-----------------------------------------------------------------------------
# Before routing, an antenna diode beside each SRAM input and each input
# that an SRAM drives (flow/macro_diodes.tcl); after the stage's repairs,
# one more for each such pin that lost its diode to a new buffer
export PRE_GLOBAL_ROUTE_TCL = $(DSE_ROOT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DSE_ROOT)/flow/global_route_post.tcl

#-----------------------------------------------------------------------------
# Finishing
#-----------------------------------------------------------------------------
# Fill without decap cells, which break the kit's Metal1 rule M1.b here.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(DSE_ROOT)/flow/pre_final.tcl

# Clock gates that make clock-lift lifts one level up the routed tree. The
# stage is not part of make signoff's build, and this gate comes from the
# tree of commit 9a0b948 (flow/clock_lift.tcl gives the reason)
export CLOCK_LIFT_GATES ?= u_cf_estimator1.u_block_energy_gate.u_cell
