#!/usr/bin/env python3
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

# The dump window closes two shifts early, so the last sum that the estimator
# waits for is never shifted to it.
correlator = target / "correlator.sv"
text = correlator.read_text()
original = "      open_left <= 7'(LAGS);\n"
if text.count(original) != 1:
    sys.exit("the dump window's count was not found in %s" % correlator)
correlator.write_text(text.replace(original, "      open_left <= 7'(LAGS - 2);\n"))
print("shortened the dump window by two cycles in %s" % correlator)
