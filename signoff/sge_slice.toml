include = "signoff/sge_slice.limits.toml"
design = "designs/sge_slice.json"

[files]
synth = "build/flow/sge_slice/results/asap7/sge_slice/base/1_2_yosys.v"
odb = "build/flow/sge_slice/results/asap7/sge_slice/base/6_final.odb"
gds = "build/flow/sge_slice/results/asap7/sge_slice/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sge_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sge_slice/mbist.sdc"]

# PORT BUDGETS
# Every slice input but pt_in comes from a spine-lane register beside the
# slice, and every output but scan_out goes to one. The derivation is in the
# implementation plan, Budgets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ln_*", "rd_*", "rst_n", "ctl_slice*", "bist_sel", "bist_start"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["ro_*", "bist_done", "bist_fail*", "pt_out*"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["pt_in*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

# MACROS
# The power check adds each macro's power from power.macro_mw, so it reads
# the flow's copies of the macro views, whose internal power is removed.
# With the kit's views it counted every macro twice.
[[macro]]
name = "fakeregfile_128x64"
lib = "build/flow/lib/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

# The top's bench exercises the slice where it stands, so the top's macro
# needs its model here too.
[[macro]]
name = "fakeram7_64x256"
lib = "build/flow/lib/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into two chains after synthesis"
