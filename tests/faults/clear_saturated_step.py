#!/usr/bin/env python3
"""Copies the patched RTL of release 1.5 with the dropped count taking a drop
at the clearing edge even when it stands at 255, where the rule has a
saturated count take no increment and become 0."""
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])
path = patch(target, "control.sv",
             "      dropped_count <= {7'd0, dropped_step};\n",
             "      dropped_count <= {7'd0, report_push && report_full};\n",
             "the clearing load of the dropped count")
print("the dropped count takes a drop at the clear when saturated in %s" % path)
