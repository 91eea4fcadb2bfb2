include = "signoff/mendon.limits.toml"
design = "design.json"
# Gate simulation of about 80,000 cells and the decks take longer than the defaults allow.
patience = 3

# A trial's build folders stand in for these with -D synth=... -D flow=...
[vars]
synth = "build/synth"
flow = "build/flow"

[files]
synth = "$synth/mendon.v"
def = "$flow/final/final.def"
gds = "$flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; the RTL ties scan_out low"

[[rebuilt]]
committed = "views/mendon.lef"
built = "$flow/views/mendon.lef"

[[rebuilt]]
committed = "views/mendon_ss.lib"
built = "$flow/views/mendon_ss.lib"

[[rebuilt]]
committed = "views/mendon_ff.lib"
built = "$flow/views/mendon_ff.lib"

# Release 1.2 recovers the power of 1.1 (149.4 mW in the same workload).
[[goal]]
figure = "power_mw"
max = 100
