#!/usr/bin/env python3
import re
import sys

# The last global route must leave no gcell edge short of tracks. The last column of the router's final
# Total row counts the edges over the capacity left after the 5% that groute.tcl books for the detailed
# router. Such an edge passes only where laypnr's closing lines say that it still has free tracks
# (GRT-9010 "all have free tracks" and GRT-9038 "0 edges short of tracks"); anything else fails.
text = open(sys.argv[1]).read()
totals = re.findall(r"^Total\s.*?(\d+)\s*$", text, re.MULTILINE)
shorts = re.findall(r"GRT-9038\].*?(\d+) edges short of tracks", text)
frees = re.findall(r"GRT-9010\].*", text)
if not totals:
    print("global route: FAIL, no Total row in the router's log")
    sys.exit(1)
over = int(totals[-1])
if over == 0:
    print("global route: no overflow")
    sys.exit(0)
if shorts and int(shorts[-1]) == 0 and frees and "all have free tracks" in frees[-1]:
    print(f"global route: {over} gcell edges over the booked capacity, each with free tracks, none short")
    sys.exit(0)
print(f"global route: FAIL, {over} gcell edges over capacity, "
      f"{shorts[-1] if shorts else 'an unknown number'} short of tracks")
sys.exit(1)
