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

# Scan ports in the functional mode. Chains 0 to 6 run on clk and chain 7 on ring_clk, and a site's scan_out
# drives the next site's scan_in by abutment, so they take the budgets of the neighbours on the same clock,
# with the same hold allowance as the ring.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [-0.06, 0.355]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [-0.06, 2.5]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 2.5]
