#!/usr/bin/env python3
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])

# Control takes the handover-done pulse only with its own enable again, so a
# pulse in an enable gap is lost and handover busy stays set.
path = patch(target, "control.sv", "      if (ho_done) begin\n", "      if (en && ho_done) begin\n",
             "the handover-done condition")
print("qualified ho_done with en in %s" % path)
