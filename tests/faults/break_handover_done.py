#!/usr/bin/env python3
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

# Control takes the handover-done pulse only with its own enable again, so a
# pulse in an enable gap is lost and handover busy stays set.
control = target / "control.sv"
text = control.read_text()
original = "      if (ho_done) begin\n"
if text.count(original) != 1:
    sys.exit("the handover-done condition was not found in %s" % control)
control.write_text(text.replace(original, "      if (en && ho_done) begin\n"))
print("qualified ho_done with en in %s" % control)
