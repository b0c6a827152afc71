"""Puts the scan input of the flop after FLOP back on FLOP's own scan input,
as a change that adds FLOP to a chain but leaves its successor unmoved would.
FLOP then hangs off the chain, which is one flop shorter than counted."""
import re
import sys

source, target, flop = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def instance(name):
    """Start and end of the named instance's statement."""
    escaped = re.escape(name)
    found = re.search(r"(?:\\" + escaped + r"\s|\b" + escaped + r"\b)\s*\(", text)
    if not found:
        sys.exit(f"{source} has no instance {name}")
    return found.start(), text.index(");", found.end()) + 2


def pin(statement, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", statement)
    if not found:
        sys.exit(f"no pin {name} in {statement[:60]}")
    return found.group(1).strip()


start, end = instance(flop)
flop_text = text[start:end]
flop_in = pin(flop_text, "SCD")
flop_out = pin(flop_text, "Q")
successors = [m for m in re.finditer(r"\.SCD\(\s*" + re.escape(flop_out) + r"\s*\)", text)]
if len(successors) != 1:
    sys.exit(f"{len(successors)} scan inputs on {flop_out}, the output of {flop}")
link = successors[0]
open(target, "w").write(text[:link.start()] + f".SCD({flop_in})" + text[link.end():])
print(f"scan input on {flop_out} moved back to {flop_in}: {flop} is off its chain")
