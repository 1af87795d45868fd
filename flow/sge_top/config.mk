export DESIGN_NAME = sge_top
export DESIGN_NICKNAME = sge_top
include $(SGE_ROOT)/flow/common/common.mk

# DESIGN
# Packages first. The slice is read as a macro, so its RTL is left out.
export VERILOG_FILES = $(SGE_ROOT)/rtl/sge_pkg.sv $(SGE_ROOT)/rtl/sge_types_pkg.sv \
  $(filter-out %/sge_pkg.sv %/sge_types_pkg.sv %/sge_slice.sv %/sge_slice_wr.sv %/sge_slice_rd.sv %/sge_pt_stage.sv,\
  $(sort $(wildcard $(SGE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(SGE_BUILD)/sge_top/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(SGE_BUILD)/sge_slice/views/sge_slice.lef
export ADDITIONAL_LIBS = $(SGE_BUILD)/lib/fakeregfile_128x64.lib $(SGE_BUILD)/lib/fakeram7_64x256.lib \
  $(SGE_BUILD)/sge_slice/views/sge_slice_slow.lib
export MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
export MACRO_FAST_LIBS = $(SGE_BUILD)/lib/fakeregfile_128x64.lib $(SGE_BUILD)/lib/fakeram7_64x256.lib \
  $(SGE_BUILD)/sge_slice/views/sge_slice_fast.lib
export SYNTH_BLACKBOXES = sge_slice
export ADDITIONAL_GDS = $(SGE_BUILD)/sge_slice/results/asap7/sge_slice/base/6_final.gds

# FLOORPLAN
# West block 150.3 um wide, then four slices at a pitch of 127.9 um (plain
# channels of 5.83 um) over a 43.2 um spine band, and a strip of 12 rows
# (3.24 um) between the slices and the north edge for the pt_in port
# buffers. The core is inset by a site and a row, so that the rails end
# inside the die.
#
# The strip's rows, from the north edge down:
# - 1 row of core inset.
# - 7 rows for cells, 102.60 to 104.49 um. A slice's 128 pt_in pins lie
#   0.384 um apart in a band of 48.5 um, and 128 BUFx2 (0.27 um) fill 71%
#   of one row of that band, so two rows hold them at about 36% with the
#   tap cells. The other five leave room for hold cells on the same nets
#   and take the core grid's M6 pair at 103.24 to 103.91 um, the strip's
#   only tie from its M5 straps and rails to the grid.
# - 4 rows of the 1 um row halo above the slices.
# A port, its buffer and the slice pin share one M5 track, port net above
# the buffer and slice net below it, and pins 8 tracks apart leave room
# for the jogs to the buffer's pins. Over the pin bands the grid's M5
# straps are left out of the strip (pdn_post.tcl), since a strap pair is
# as wide as the gap between two pins.
export SGE_WEST_WIDTH = 150.336
export SGE_SLICE_PITCH = 127.872
export DIE_AREA = 0 0 655.992 104.760
export CORE_AREA = 0.216 0.270 655.776 104.490
# Rows are cut 2.7 um from every macro, so that no row is left in the
# 5.83 um channels between the slices.
export MACRO_ROWS_HALO_X = 2.7
export FOOTPRINT_TCL = $(SGE_ROOT)/flow/sge_top/floorplan.tcl
export PDN_TCL = $(SGE_ROOT)/flow/sge_top/pdn.tcl
export POST_PDN_TCL = $(SGE_ROOT)/flow/sge_top/pdn_post.tcl
export SGE_SUPPLY_PIN_LAYER = M9
export POST_FLOORPLAN_TCL = $(SGE_ROOT)/flow/scan/insert.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top is filled to about a quarter, but at 0.60 the logic of the west
# block and the lower band was packed at 60 to 77% (run 21), and most of
# detailed routing's violations were shorts and end-of-line spacing on M2
# beside those cells. At 0.45 it spreads east along the band.
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(SGE_ROOT)/flow/sge_top/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(SGE_ROOT)/flow/sge_top/place.tcl

# Repair buffers that land on a slice or an SRAM can be more than 100 rows
# from a free row outside the spine fences.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 300}

# SCAN
# Chain k runs through chain k mod 2 of slice k/2, which the RTL feeds from
# scan_in[k], and then through the top's own flops.
export SGE_SCAN_CHAINS = 8
export SGE_SCAN_HEADS = $(foreach k,0 1 2 3 4 5 6 7,u_slice$(shell echo $$(($(k) / 2)))/scan_out[$(shell echo $$(($(k) % 2)))])
export SGE_SCAN_TAILS = $(foreach k,0 1 2 3 4 5 6 7,scan_out[$(k)])
export SGE_SCAN_EXCLUDE = u_rst_sync/* u_tap/* u_sync_bist_sel/meta* u_sync_bist_start/meta*

# CLOCK TREE
# The tree's own settings are in the hook, so that a change to them reruns
# the tree step alone.
export PRE_CTS_TCL = $(SGE_ROOT)/flow/sge_top/cts_pre.tcl

# REPAIR MARGINS
# Run 27 lost 16 ps of setup and 20 ps of hold between global and detailed
# routing, and left 905 pins over the slew limit at SS on the extracted
# wires, so the top's repair aims past each limit by about that much.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
