# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export PLACE_SITE = unithd

# Synthesis bars the enable and asynchronous flops, so that every register
# maps to a plain flop with a scan twin of the same drive.
export DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* \
  sky130_fd_sc_hd__dfrt* sky130_fd_sc_hd__dfrb* sky130_fd_sc_hd__dfst* \
  sky130_fd_sc_hd__dfsb* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*

# The kit's cells whose layout breaks its rules beside some neighbours
export EXCLUDED_CELLS ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
DONT_USE += $(shell cat $(EXCLUDED_CELLS))

# CORNERS
export CORNERS = slow fast
SLOW_SC_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_SC_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SYNTHESIS
export SYNTH_EFFORT ?= medium
export SYNTH_KEEP ?=

# FLOORPLAN
# The outline of release 2.0, from its synthesis by flow/outline.py: 45%
# starting utilization at 1.3 to 1, with scan flops and SRAMs.
export CORE_WIDTH = 2816.58
export CORE_HEIGHT = 2167.84
export CORE_MARGIN = 10.12 10.88
export MACRO_CHANNEL = 60
export MACRO_HALO = 4
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8
export SAMPLE_COLUMN_X = 150
export CFG_STRIP_WIDTH = 240
export RESIDUAL_EAST_OF_CENTRE = 100
export CLOCK_STRIP_HALF_WIDTH = 90
export TAPCELL_DISTANCE = 14
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PIN_PITCH_TRACKS = 6
export CLOCK_PIN_SPACING = 20

# POWER GRID
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 55.2
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 82.8

# SCAN
export SCAN_CHAINS = 8
export SCAN_CORE_CHAINS = 6
export SCAN_BAND_HEIGHT = 27.2
export SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_2
export SCAN_SWAP = sky130_fd_sc_hd__dfxtp_1:sky130_fd_sc_hd__sdfxtp_1 \
  sky130_fd_sc_hd__dfxtp_2:sky130_fd_sc_hd__sdfxtp_2 \
  sky130_fd_sc_hd__dfxtp_4:sky130_fd_sc_hd__sdfxtp_4 \
  sky130_fd_sc_hd__dfxbp_1:sky130_fd_sc_hd__sdfxbp_1 \
  sky130_fd_sc_hd__dfxbp_2:sky130_fd_sc_hd__sdfxbp_2

# PLACEMENT
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED = 1

# CLOCK TREE
# Trunks, branches and the upper tree levels span hundreds of microns, so
# they are held to the clock layers, where the wire has a fifth of the
# resistance of met1 and met2.
export CLOCK_LONG_NETS = *_trunk_* branch_* sram_root_* *_L1_* *_L2_* *_L3_*
export CTS_EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CLOCK_SCHEDULE = constraints/clock_schedule.csv
export CLOCK_BASE_LATENCY = 2.50
export CLOCK_CAPTURE_MARGIN = 0.20
# A gated SRAM pin trails its capture registers by this much more at ss,
# because the port gate shrinks about 2.9 times from ss to ff against 2.3
# for the pad cells. The capture registers aim earlier by as much.
export CLOCK_GATE_CAPTURE_MARGIN = 0.10
# Read-back registers of clk_cfg stand this far ahead of the register target.
export CLOCK_OTHER_CAPTURE_LEAD = 0.20
export CLOCK_PAD_MASTERS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 \
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s15_2 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2

# PLACEMENT REPAIR
export SRAM_INPUT_DRIVER = sky130_fd_sc_hd__buf_4

# SPARE CELLS
# Each group holds the gates below, by kind, and a tie cell whose low output
# holds every spare input. Some groups also hold a flop. The mix and the
# reach are derived in the plan.
export SPARE_GATES = inv:sky130_fd_sc_hd__inv_2:2 nand2:sky130_fd_sc_hd__nand2_2:1 \
  nor2:sky130_fd_sc_hd__nor2_2:1 and2:sky130_fd_sc_hd__and2_2:1 or2:sky130_fd_sc_hd__or2_2:1 \
  xor2:sky130_fd_sc_hd__xor2_2:1 mux2:sky130_fd_sc_hd__mux2_2:1 aoi21:sky130_fd_sc_hd__a21oi_2:1 \
  oai21:sky130_fd_sc_hd__o21ai_2:1 buf:sky130_fd_sc_hd__buf_4:1
export SPARE_FLOP = sky130_fd_sc_hd__sdfxtp_1
export SPARE_TIE = sky130_fd_sc_hd__conb_1
export SPARE_KINDS = $(foreach gate,$(SPARE_GATES),$(firstword $(subst :, ,$(gate)))) flop
export SPARE_REACH_UM = 150
export SPARE_FLOP_REACH_UM = 300
# Groups are placed for a smaller reach than the limit, since legalization
# spreads a group's cells over about 10 um. Cells that the lattice leaves
# beyond the patch reach get groups of their own.
export SPARE_COVER_UM = 134
export SPARE_PATCH_UM = 138
export SPARE_FLOP_COVER_UM = 270
export SPARE_READ_KEEPOUT_UM = 20
# The clock multiplexers, gates and trunk buffers stand in the first 300 um
# of the strip north of the clock ports.
export SPARE_CORRIDOR_UM = 300
export SPARE_CONTROL = u_cfg_regs u_formatter u_ingest u_sequencer
export SPARE_CONTROL_GROUPS = 1
export SPARE_CONTROL_COVER_UM = 60
# Revisions 0x02 and 0x03 took their spares beside the register block, so
# every cell of these units has two groups and two flops within reach.
export SPARE_SECOND_COVER = u_cfg_regs

# REPAIR
export SETUP_SLACK_MARGIN = 0.0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
