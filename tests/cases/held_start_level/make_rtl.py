"""Copy of the BIST controller whose start detector takes the level of
bist_start instead of its rising edge, for the held start case's deliberate
failure (bench-cases-fault)."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = "assign start = bist_on && start_sample && !start_seen;\n"
if text.count(anchor) != 1:
    sys.exit(f"make_rtl: the start edge was not found once in {source}")
open(target, "w").write(text.replace(anchor, "assign start = bist_on && start_sample;\n"))
