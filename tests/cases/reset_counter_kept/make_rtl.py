"""Copies of the event counters and the top in which the gate of counter 4
of domain 3 no longer opens for reset, for the reset case's deliberate
failure (bench-cases-fault)."""
import sys

counters_source, top_source, counters_target, top_target = sys.argv[1:5]


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"make_rtl: {old.strip()!r} was not found once in {name}")
    return text.replace(old, new)


text = open(counters_source).read()
text = replace_once(text, "module pmc_event_counters\n  import pmc_pkg::*;\n(",
                    "module pmc_event_counters\n  import pmc_pkg::*;\n#(\n  parameter bit KEEP_COUNTER_4 = 1'b0\n) (",
                    counters_source)
text = replace_once(text, "    assign counter_enable = !rst_n || ",
                    "    assign counter_enable = (!rst_n && !(KEEP_COUNTER_4 && j == 4)) || ",
                    counters_source)
open(counters_target, "w").write(text)

text = open(top_source).read()
text = replace_once(text, "    pmc_event_counters u_counters (",
                    "    pmc_event_counters #(.KEEP_COUNTER_4(d == 3)) u_counters (", top_source)
open(top_target, "w").write(text)
