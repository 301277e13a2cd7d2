include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

[files]
synth = "build/llc_slice/synth.v"
odb = "build/llc_slice/final.odb"
gds = "build/llc_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement, with the project's own odb script"


# Ports that the slice does not use
[[allow]]
what = "unread_input"
names = ["cl_req_addr[6]", "cl_req_addr[7]", "cl_req_addr[8]"]
reason = "line address bits 8:6 follow from the slice index and the tag, since the top's hash of the page number selects the slice, so the tag leaves them out"

[[allow]]
what = "constant_output"
names = ["fb_req_id[0]", "fb_req_id[1]"]
reason = "with FB_LINES = 1 the fill and eviction buffers have one entry each, so the entry bits of a fabric request's id are always zero"

# Slice port budgets, the same for all eight placements and both orientations.
# The top takes 75% of the period before a slice input and 70% after an output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7073]
output_ns = [0.0, 0.6601]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
