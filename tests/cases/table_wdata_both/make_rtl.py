"""Copy of the limiter whose table write data registers both load at every
ring access to either table, for the test mode case's deliberate failure
(bench-cases-fault)."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = ("        if (ring_start && t == int'(ring_target)) begin\n"
          "          tab_wdata[t] <= ring_wdata;\n")
if text.count(anchor) != 1:
    sys.exit(f"make_rtl: the table write data load was not found once in {source}")
text = text.replace(anchor, "        if (ring_start) begin\n          tab_wdata[t] <= ring_wdata;\n")
open(target, "w").write(text)
