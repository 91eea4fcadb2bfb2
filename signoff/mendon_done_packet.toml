include = "signoff/mendon.limits.toml"
design = "eco/done_packet.json"
# Gate simulation of about 80,000 cells and the decks take longer than the defaults allow.
patience = 3

[files]
synth = "build/eco/done_packet/synth/mendon.v"
def = "build/eco/done_packet/flow/final/final.def"
gds = "build/eco/done_packet/flow/final/final.gds"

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

[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.done_waiting$_DFFE_PP_"]
reason = "the DONE-waiting flag is the one flop that release 1.1 adds; it hangs on the existing clock leaf of the packet state registers, and no clock cell is added or moved"

[[goal]]
figure = "cells_moved"
max = 0

# The patched synthesis (1.0's script and settings) gives 70,236 cells against
# 69,890 for release 1.0, so the change is planned at 346 cells; make eco-plan
# checks that this goal is 1.5 times that count.
[[goal]]
figure = "cells_added"
max = 519

[[rebuilt]]
committed = "views/done_packet/mendon.lef"
built = "build/eco/done_packet/flow/views/mendon.lef"

[[rebuilt]]
committed = "views/done_packet/mendon_ss.lib"
built = "build/eco/done_packet/flow/views/mendon_ss.lib"

[[rebuilt]]
committed = "views/done_packet/mendon_ff.lib"
built = "build/eco/done_packet/flow/views/mendon_ff.lib"
