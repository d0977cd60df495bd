"""Logic cells of a Yosys stat report: every cell but buffers, ties and macros."""

import re
import sys
from collections import Counter


def count(path):
    cells = Counter()
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$", line)
        if match:
            cells[match.group(2)] += int(match.group(1))
    logic = sum(n for name, n in cells.items() if not name.startswith(("sg13g2_buf_", "sg13g2_tie")))
    flops = sum(n for name, n in cells.items() if name.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")))
    return logic, flops


if __name__ == "__main__":
    for path in sys.argv[1:]:
        logic, flops = count(path)
        print(f"{logic:8d} logic cells {flops:6d} flops  {path}")
