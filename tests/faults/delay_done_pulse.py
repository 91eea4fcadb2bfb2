#!/usr/bin/env python3
"""Copies the RTL and delays the combiner's handover-done pulse by one clock,
as one more stage ahead of the combiner's take would move it against the
stimulus, for the trace check that must then find a pulse in an enabled
cycle."""
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

combiner = target / "combiner.sv"
text = combiner.read_text()
original = "    ho_done <= en && !rst && active && reached;\n"
if text.count(original) != 1:
    sys.exit("the handover-done register was not found in %s" % combiner)
text = text.replace(original, "    ho_done_early <= en && !rst && active && reached;\n    ho_done <= ho_done_early;\n")
declaration = "  logic take;\n"
if text.count(declaration) != 1:
    sys.exit("no place for the new register in %s" % combiner)
text = text.replace(declaration, declaration + "  logic ho_done_early;\n")
combiner.write_text(text)
print("delayed ho_done by one clock in %s" % combiner)
