#!/usr/bin/env python3
"""Copies the RTL with the surviving mutant of release 1.3's sign-off: the
parser leaves a READ on the response's last word whether or not that word
could be queued ('response_done && push' with push stuck at 1)."""
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])
path = patch(target, "control.sv", "      if (response_done && push) begin\n",
             "      if (response_done && 1'b1) begin\n", "the READ exit condition")
print("put push at 1 in the READ exit of %s" % path)
