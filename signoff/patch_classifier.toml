include = ["signoff/patch_classifier.limits.toml", "signoff/coverage-$revision.toml"]
name = "patch_classifier-$revision"
design = "designs/$revision.json"

[vars]
revision = "base"

[files]
synth = "build/$revision/synth/1_synth.v"
odb = "build/$revision/final.odb"
gds = "build/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Project models: plain overwrite, read data in the cycle after the read
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"

# Coverage exclusions of both revisions
[[coverage.exclude]]
module = "reorder_queue"
text = ["if (|(view_job_choice[0] & late_write)) begin"]
reason = "A front entry takes the late bus in the cycle after its insertion, and the registered job offer can name it two cycles after insertion at the earliest. Only the rear entry of a front and a rear inserted together takes the late bus a cycle later, which the rear branch handles."
