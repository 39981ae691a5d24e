"""Copy of the ring bridge whose held write data toggles while a request is
outstanding, for the bench's deliberate failure (bench-sim-fault)."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = "      held_wdata <= req_wdata;\n    end\n"
if text.count(anchor) != 1:
    sys.exit(f"make_rtl: the held request load was not found once in {source}")
broken = text.replace(anchor, anchor.replace("    end\n", "    end else if (outstanding) begin\n"
                                                   "      held_wdata <= ~held_wdata;\n    end\n"))
open(target, "w").write(broken)
