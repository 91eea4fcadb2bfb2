#!/usr/bin/env python3
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])

# The combiner's fill bits lose their reset, so out_valid starts unknown.
path = patch(target, "combiner.sv", r"\n\s*fill_[123] <= 1'b0;", "", "the reset of the fill bits", count=3,
             regex=True)
print("removed the reset of fill_1 to fill_3 in %s" % path)
