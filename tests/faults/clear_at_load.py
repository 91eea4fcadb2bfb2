#!/usr/bin/env python3
"""Copies the patched RTL of release 1.5 with the counts cleared while the
COUNTS word of a READ response waits to be queued, not at the edge at which
it is queued: the clear loses 'push' (R23's fault). With pkt_out_ready low,
the counts are then cleared in every stalled cycle, and the events of those
cycles are lost."""
import sys

from rtl_copy import copy_rtl, patch

target = copy_rtl(sys.argv[1], sys.argv[2])
path = patch(target, "control.sv",
             "  assign counts_clear = push && send_state == SEND_RESPONSE && read_address == 5'h02;\n",
             "  assign counts_clear = send_state == SEND_RESPONSE && read_address == 5'h02;\n",
             "the clear of the counts")
print("took push out of the clear of the counts in %s" % path)
