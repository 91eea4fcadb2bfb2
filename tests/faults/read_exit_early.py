#!/usr/bin/env python3
"""Copies the RTL with the surviving mutant of release 1.3's sign-off: the
parser leaves a READ on the response's last word whether or not that word
could be queued ('response_done && push' with push stuck at 1)."""
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

control = target / "control.sv"
text = control.read_text()
original = "      if (response_done && push) begin\n"
if text.count(original) != 1:
    sys.exit("the READ exit condition was not found in %s" % control)
control.write_text(text.replace(original, "      if (response_done && 1'b1) begin\n"))
print("put push at 1 in the READ exit of %s" % control)
