"""Copy of the memory collar whose BIST command gate opens for the access
alone, for the bench's deliberate failure (collar-gate-fault)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
enable = re.compile(r"^  assign command_enable = .*?;\n", re.M | re.S)
if len(enable.findall(text)) != 1:
    sys.exit(f"make_rtl: the command gate's enable was not found once in {source}")
broken = enable.sub("  assign command_enable = bist_mode && bist_select && bist_ce && in_range;\n", text)
open(target, "w").write(broken)
