"""Copy of the command logic in which the accepted code gate of domain 7
takes rst_n instead of its inverse, for the reset case's deliberate failure
(bench-cases-fault)."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = "    assign accepted_enable = !rst_n || accepted_now;\n"
if text.count(anchor) != 1:
    sys.exit(f"make_rtl: the accepted code gate enable was not found once in {source}")
text = text.replace(anchor, "    assign accepted_enable = ((d == 7) ? rst_n : !rst_n) || accepted_now;\n")
open(target, "w").write(text)
