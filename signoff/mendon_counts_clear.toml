include = "signoff/mendon.limits.toml"
design = "eco/counts_clear.json"
# Gate simulation of about 80,000 cells and the decks take longer than the defaults allow.
patience = 3

[vars]
eco = "build/eco/counts_clear"
base = "build/flow"

[files]
synth = "$eco/synth/mendon.v"
def = "$eco/flow/final/final.def"
gds = "$eco/flow/final/final.gds"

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

# Release 1.5 changes metal alone on the routed layout of release 1.4, and
# its new wires stay below M6, so the masks from V5 up are those of 1.4.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = []
reason = "the clear of COUNTS and version 3 of the ID are made from spare cells and one tie of release 1.4 by new connections"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit list changes 53 nets: 24 new ones, on the outputs of the spare
# cells, and 29 that lose or gain a pin (make eco-spares counts them).
[[goal]]
figure = "nets_rerouted"
max = 53

[[rebuilt]]
committed = "views/counts_clear/mendon.lef"
built = "$eco/flow/views/mendon.lef"

[[rebuilt]]
committed = "views/counts_clear/mendon_ss.lib"
built = "$eco/flow/views/mendon_ss.lib"

[[rebuilt]]
committed = "views/counts_clear/mendon_ff.lib"
built = "$eco/flow/views/mendon_ff.lib"

# Release 1.2 recovers the power of 1.1 (149.4 mW in the same workload).
[[goal]]
figure = "power_mw"
max = 100
