include = "signoff/ftm.limits.toml"
design = "design.json"

# A run may judge a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/ftm/flow"

[files]
synth = "build/ftm/synth/ftm.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ftm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftm.shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains' ends are plain south-edge ports in functional mode, with the budgets of
# rst_n and of the west outputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
# REGISTER NAMES
# Once ABC has settled its first reading of the RTL, the rtl check reads the RTL a second
# time, and that reading names the registers of an array of three or more dimensions, the
# packed one included, with two indices (u_rot.sine[1][94] for the netlist's
# u_rot.sine[1][5][14]). They find no partner, and what they feed reads as different.
# Synthesis keeps every register under its own name. make equiv-final proves the routed
# netlist equal to the RTL, these registers included, with no random part.
[[retimed]]
registers = ["u_rot.homography*", "u_rot.extrinsic*", "u_rot.sine*", "u_rot.cosine*",
  "u_corr.tmpl_q*", "u_corr.prod_q*", "u_warp.corner*"]
reason = "arrays of three or more dimensions, the packed one included, which the rtl check's second reading of the RTL names with two indices; make equiv-final proves these registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# FAULTS
# Each is a case of the second design review (doc/design_review.rst), planted in a copy of
# the RTL; the bench must fail on it.
[[fault]]
patch = "tests/faults/template_scale_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_parity_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_room_ignores_pipeline.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/outside_never_set.patch"
fails = "bench"

# POWER
# Release 1.2 is a power revision: the workload at TT must draw at most 71.0 mW, 15% below
# release 1.1's 83.8 mW (runs/power-1.1.rst).
[[goal]]
figure = "power_mw"
max = 71.0
