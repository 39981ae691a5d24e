"""Copy of an RTL folder in which the register file's write gate no longer
opens for reset, for the deliberate failure of the gating proof."""
import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
unit = "pmc_registers.sv"
gate = "u_write_gate"

if not (source / unit).is_file():
    sys.exit(f"make_rtl: no {unit} in {source}")
text = (source / unit).read_text()

# The gate's enable, either written on the instance or through one
# assigned signal
instance = re.search(r"pmc_clock_gate\s+" + gate + r"\s*\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"make_rtl: no clock gate {gate} in {source / unit}")
enable = re.search(r"\.enable\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", instance.group(1))
if not enable:
    sys.exit(f"make_rtl: {gate} has no enable connection in {source / unit}")
start, end = instance.start(1) + enable.start(1), instance.start(1) + enable.end(1)
expression = enable.group(1)
if re.fullmatch(r"\s*\w+\s*", expression):
    name = expression.strip()
    assigns = list(re.finditer(r"assign\s+" + name + r"\s*=(.*?);", text, re.S))
    if len(assigns) != 1:
        sys.exit(f"make_rtl: {name}, the enable of {gate}, is not assigned once in {source / unit}")
    start, end = assigns[0].start(1), assigns[0].end(1)
    expression = assigns[0].group(1)

# Drop the reset term, which must be there once
terms = list(re.finditer(r"\s*\|\|\s*!rst_n\b|!rst_n\s*\|\|\s*", expression))
if len(terms) != 1:
    sys.exit(f"make_rtl: the enable of {gate} ({' '.join(expression.split())}) has no single '|| !rst_n' term")
broken = expression[:terms[0].start()] + expression[terms[0].end():]

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
(target / unit).write_text(text[:start] + broken + text[end:])
print(f"make_rtl: the enable of {gate} ({' '.join(expression.split())}) is now ({' '.join(broken.split())}) "
      f"in {target / unit}")
