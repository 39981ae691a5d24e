"""Copy of the memory collar whose BIST command gate opens for the access
alone, for the bench's deliberate failure (collar-gate-fault)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
enable = re.compile(r"^  assign command_enable = .*?;\n", re.M | re.S)
if len(enable.findall(text)) != 1:
    sys.exit(f"make_rtl: the command gate's enable was not found once in {source}")
access = [term for term in re.findall(r"^ *bist_ce_q <= (.*?);$", text, re.M) if "&&" in term]
if len(access) != 1:
    sys.exit(f"make_rtl: the access term that bist_ce_q loads was not found once in {source}")
broken = enable.sub(f"  assign command_enable = {access[0]};\n", text)
open(target, "w").write(broken)
