export DESIGN_NAME = sge_slice
export DESIGN_NICKNAME = sge_slice
include $(SGE_ROOT)/flow/common/common.mk

# DESIGN
export VERILOG_FILES = $(addprefix $(SGE_ROOT)/rtl/,sge_pkg.sv sge_cg.sv sge_rf_128x64.sv \
  sge_mbist.sv sge_slice_wr.sv sge_slice_rd.sv sge_pt_stage.sv sge_slice.sv)
export SDC_FILE = $(SGE_BUILD)/sge_slice/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SGE_BUILD)/lib/fakeregfile_128x64.lib
export MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
export MACRO_FAST_LIBS = $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is inset by a site and a row, so that the rails end inside the
# die and only the M6 straps become supply pins.
export DIE_AREA = 0 0 122.040 58.320
export CORE_AREA = 0.216 0.270 121.824 58.050
export FOOTPRINT_TCL = $(SGE_ROOT)/flow/sge_slice/floorplan.tcl
export PDN_TCL = $(SGE_ROOT)/flow/sge_slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(SGE_ROOT)/flow/scan/insert.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SGE_ROOT)/flow/scan/stitch.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(SGE_ROOT)/flow/sge_slice/cts_pre.tcl

# SCAN
export SGE_SCAN_CHAINS = 2
export SGE_SCAN_HEADS = scan_in[0] scan_in[1]
export SGE_SCAN_TAILS = scan_out[0] scan_out[1]
