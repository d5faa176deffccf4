# =============================================================================
# swap_chain_entries.py  Deliberate test bug: a flop listed in the wrong chain
# =============================================================================
# deliberate test bug: the last flip-flop of chain 3 is listed at the end of
# chain 4, so both chain lengths are wrong and the shift simulation must fail.

import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
chain3 = [index for index, line in enumerate(lines) if line.split()[:1] == ["3"]]
chain4 = [index for index, line in enumerate(lines) if line.split()[:1] == ["4"]]
moved = lines.pop(chain3[-1]).split()
last = lines[chain4[-1] - 1].split()
moved[0] = "4"
moved[1] = str(int(last[1]) + 1)
lines.insert(chain4[-1], "  ".join(moved))
open(path, "w").write("\n".join(lines) + "\n")
