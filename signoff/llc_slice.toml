include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

# The slice's build folder; another build of the same flow can be judged with
# -D slice=FOLDER
[vars]
slice = "build/llc_slice"

[files]
synth = "$slice/synth.v"
odb = "$slice/final.odb"
gds = "$slice/final.gds"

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

# Slice port budgets, the same for all eight placements and both orientations,
# as frozen in the slice's functional constraints after the first flat timing
# (written by scripts/rebudget.tcl). The "*" entry holds the smallest budget
# of each direction, and each port with a larger one has an entry of its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5520]
output_ns = [0.0, 0.5000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cl_req_addr*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "cl_req_crd*"
modes = ["func"]
output_ns = [0.0, 0.7250]

[[timing.port]]
name = "cl_req_data*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "cl_req_id*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "cl_req_last*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "cl_req_opcode*"
modes = ["func"]
input_ns = [0.0, 0.7110]

[[timing.port]]
name = "cl_req_src*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "cl_req_valid*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "cl_rsp_data*"
modes = ["func"]
output_ns = [0.0, 0.6660]

[[timing.port]]
name = "cl_rsp_gnt*"
modes = ["func"]
input_ns = [0.0, 0.6440]

[[timing.port]]
name = "cl_rsp_last*"
modes = ["func"]
output_ns = [0.0, 0.5120]

[[timing.port]]
name = "cl_rsp_len*"
modes = ["func"]
output_ns = [0.0, 0.6700]

[[timing.port]]
name = "cl_rsp_opcode*"
modes = ["func"]
output_ns = [0.0, 0.5130]

[[timing.port]]
name = "cl_rsp_req*"
modes = ["func"]
output_ns = [0.0, 0.7050]

[[timing.port]]
name = "cl_rsp_src*"
modes = ["func"]
output_ns = [0.0, 0.5030]

[[timing.port]]
name = "cl_rsp_valid*"
modes = ["func"]
output_ns = [0.0, 0.5250]

[[timing.port]]
name = "fb_req_addr*"
modes = ["func"]
output_ns = [0.0, 0.5980]

[[timing.port]]
name = "fb_req_data*"
modes = ["func"]
output_ns = [0.0, 0.6670]

[[timing.port]]
name = "fb_req_gnt*"
modes = ["func"]
input_ns = [0.0, 0.6590]

[[timing.port]]
name = "fb_req_id*"
modes = ["func"]
output_ns = [0.0, 0.6170]

[[timing.port]]
name = "fb_req_last*"
modes = ["func"]
output_ns = [0.0, 0.5520]

[[timing.port]]
name = "fb_req_len*"
modes = ["func"]
output_ns = [0.0, 0.7110]

[[timing.port]]
name = "fb_req_opcode*"
modes = ["func"]
output_ns = [0.0, 0.5660]

[[timing.port]]
name = "fb_req_req*"
modes = ["func"]
output_ns = [0.0, 0.7030]

[[timing.port]]
name = "fb_req_valid*"
modes = ["func"]
output_ns = [0.0, 0.6670]

[[timing.port]]
name = "fb_rsp_data*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "fb_rsp_id*"
modes = ["func"]
input_ns = [0.0, 0.7210]

[[timing.port]]
name = "fb_rsp_last*"
modes = ["func"]
input_ns = [0.0, 0.7180]

[[timing.port]]
name = "fb_rsp_opcode*"
modes = ["func"]
input_ns = [0.0, 0.7300]

[[timing.port]]
name = "rst_n*"
modes = ["func"]
input_ns = [0.0, 0.7070]

[[timing.port]]
name = "scan_en*"
modes = ["func"]
input_ns = [0.0, 0.7073]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7073]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6601]

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.7073]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
