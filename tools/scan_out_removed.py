#!/usr/bin/env python3
"""Copy a netlist of bbrx with scan_out turned from a port into a wire, for the equivalence check."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:end])
body, count = re.subn(r"^(\s*)output\s+(\[11:0\]\s+)?scan_out\s*;", r"\1wire \2scan_out;", text[end:], flags=re.M)
if count != 1:
    sys.exit(f"scan_out_removed: no scan_out output in {source}")
open(target, "w").write(header + body)
