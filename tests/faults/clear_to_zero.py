#!/usr/bin/env python3
"""Copies the patched RTL of release 1.5 with each count loading zero at the
clearing edge instead of the increment of that cycle, so that an event in
the clearing cycle is counted in no read value (R23, R26)."""
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])
for count in ("malformed", "refused", "dropped"):
    path = patch(target, "control.sv",
                 "      %s_count <= {7'd0, %s_step};\n" % (count, count),
                 "      %s_count <= '0;\n" % count,
                 "the clearing load of the %s count" % count)
print("the counts load zero at the clear in %s" % path)
