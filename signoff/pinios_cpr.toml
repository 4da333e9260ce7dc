include = "signoff/pinios_cpr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pinios_cpr/1_synth.v"
odb = "build/pinios_cpr/final.odb"
gds = "build/pinios_cpr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pinios_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pinios_cpr.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis by the flow's own script"
