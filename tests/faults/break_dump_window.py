#!/usr/bin/env python3
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])

# The dump window closes two shifts early, so the last sum that the estimator
# waits for is never shifted to it.
path = patch(target, "correlator.sv", "      open_left <= 7'(LAGS);\n", "      open_left <= 7'(LAGS - 2);\n",
             "the dump window's count")
print("shortened the dump window by two cycles in %s" % path)
