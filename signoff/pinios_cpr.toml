include = "signoff/pinios_cpr.limits.toml"
design = "eco/reva.json"
patience = 4

[files]
synth = "build/reva/1_synth.v"
odb = "build/reva/layout/final.odb"
gds = "build/reva/layout/final.gds"

# HAND-OFF VIEWS
# The release's abstract and timing models are committed; each must equal the one just built.
[[rebuilt]]
committed = "views/pinios_cpr*.lib"
built = "build/reva/layout/views/pinios_cpr*.lib"

[[rebuilt]]
committed = "views/pinios_cpr.lef"
built = "build/reva/layout/views/pinios_cpr.lef"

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

# CLOCK-DOMAIN CROSSINGS
# The register block lives in ring_clk and the datapath in clk. Each transfer is a four-phase level
# handshake (Interface, "Configuration handshake" and "Status handshake"): request and acknowledge cross
# through two-flop synchronisers, and the word is held stable from before the request rises until the
# acknowledge is seen.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.config_ack", "u_control.config_needed", "u_control.status_request", "u_ring.config_request", "u_ring.status_ack"]
reason = "handshake levels between the ring and core domains, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_word"]
reason = "configuration word, held from before config_request rises until config_ack returns; the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_word"]
reason = "status word, held from before status_request rises until status_ack returns; the ring loads it on the synchronised request"

# Each reset pin is asynchronous and is released through a two-flop reset synchroniser in its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released by u_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, released by u_ring_reset_sync on ring_clk"

# SUPPLY DROP
# The block keeps half of the requirements' 2% static drop, and the chip, whose drop adds to it,
# keeps the other half. The included limits already set ir_drop_pct, so the tighter bar is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# METAL REVISION
# Revision A is the base layout with the reset gate on in_ready made through a spare cell in metal
# only. The base layers, the pins and the outline stay, and so do M6 to M9 with the vias above M5,
# so that only the lower masks are cut again.
[frozen]
start = "build/pinios_cpr/final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "metal-only change on the base layers that the chip freezes for the column"

# The change's own targets: no cell of the base added, removed, moved or resized, and no more nets
# routed than the patch touches (eco/reset/gates.tcl): its two new nets, the in_ready register's QN,
# the synchroniser's output, the former port-cell net and the cluster's low tie.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
