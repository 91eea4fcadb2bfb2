include = "signoff/mendon_1600.limits.toml"
design = "design_1600.json"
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
sdc = ["constraints/func_1600.sdc"]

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

# The 1.6 GHz grade of release 1.3: the power of 1.2 (91.9 mW at 1.44 GHz)
# with its dynamic part scaled by 1.11 and the additions of 1.3 (at most
# 8.1 mW at 1.44 GHz), as the specification's power budget gives.
[[goal]]
figure = "power_mw"
max = 106
