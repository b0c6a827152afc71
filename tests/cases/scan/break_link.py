"""Ties the scan input of the middle scan flop of a netlist low, which breaks
its chain at that flop."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
links = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if not links:
    sys.exit(f"{source} has no scan flops")
link = links[len(links) // 2]
open(target, "w").write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
print(f"scan link {link.group(1).strip()} cut at flop {len(links) // 2} of {len(links)}")
