include = ["signoff/llc_top.limits.toml", "signoff/llc_top.bumps.toml"]
design = "designs/llc_top.json"

# The build folders of the top and of the slice whose views it reads, and the
# slice's own sign-off report; other builds of the same flow can be judged
# with -D top=FOLDER, -D slice=FOLDER and -D slice_report=FILE
[vars]
top = "build/llc_top"
slice = "build/llc_slice"
slice_report = "build/signoff/llc_slice/report.json"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# The hardened slice, by the views written from its routed database
[[macro]]
name = "llc_slice"
lef = "$slice/llc_slice.lef"
gds = "$slice/final.gds"
report = "$slice_report"
lib = { slow = "$slice/llc_slice_slow.lib", fast = "$slice/llc_slice_fast.lib", typical = "$slice/llc_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/llc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement, with the project's own odb script"

# Constant slice outputs
# The slice's view has no arc for its constant outputs, so the top takes them
# for asynchronous inputs
[[crossing]]
scheme = "static"
from = ["u_slice_*.fb_req_id[0]", "u_slice_*.fb_req_id[1]"]
to = ["u_fabric_request.middle_fields"]
reason = "the entry bits of a slice's fabric request id are constant zero with FB_LINES = 1 (listed as constant outputs in the slice's own structure check)"
