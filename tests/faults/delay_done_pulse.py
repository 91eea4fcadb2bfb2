#!/usr/bin/env python3
"""Copies the RTL and delays the combiner's handover-done pulse by one clock,
as one more stage ahead of the combiner's take would move it against the
stimulus, for the trace check that must then find a pulse in an enabled
cycle."""
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])
patch(target, "combiner.sv", "    ho_done <= en && !rst && active && reached;\n",
      "    ho_done_early <= en && !rst && active && reached;\n    ho_done <= ho_done_early;\n",
      "the handover-done register")
path = patch(target, "combiner.sv", "  logic take;\n", "  logic take;\n  logic ho_done_early;\n",
             "a place for the new register")
print("delayed ho_done by one clock in %s" % path)
