#!/usr/bin/env python3
import pathlib
import re
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

# The combiner's fill bits lose their reset, so out_valid starts unknown.
combiner = target / "combiner.sv"
text = combiner.read_text()
broken, count = re.subn(r"\n\s*fill_[123] <= 1'b0;", "", text)
if count != 3:
    sys.exit("the reset of the fill bits was not found in %s" % combiner)
combiner.write_text(broken)
print("removed the reset of fill_1 to fill_3 in %s" % combiner)
