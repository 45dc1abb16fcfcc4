include = "signoff/slc_slice.limits.toml"
design = "designs/slc_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/slc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slc_slice.sdc"]

# The build folder of the slice's flow. A run in another folder (make
# FLOW_BUILD=build/NAME) is signed off with -D slice_dir=build/NAME/slc_slice.
[vars]
slice_dir = "build/slc_slice"

[files]
synth = "$slice_dir/1_synth.v"
odb = "$slice_dir/final.odb"
gds = "$slice_dir/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

# The bench tests the slice where it stands, inside the top, so the top's
# buffer register files need their model here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# The slice's own port budgets, derived from the top's floorplan in the
# constraints document.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains on the placed database, after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_old_base[0]", "cfg_old_base[1]"]
reason = "a class's base is a multiple of its size, which is at least four sets, so the two low bits of the old base are always zero and the walker starts from base >> 2"

# COVERAGE
[[coverage.exclude]]
module = "slc_lookup"
text = ["default: begin"]
reason = "scrub_state holds three named codes in two bits, and no input leads to the fourth, so its default arm cannot be reached"
