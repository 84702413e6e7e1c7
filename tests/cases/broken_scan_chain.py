# ============================================================================
# broken_scan_chain.py    Netlist with one scan link tied low
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The scan input of the first scan flop in the file is tied low, which cuts
# its chain there
text, count = re.subn(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"no scan input found in {source}")
open(target, "w").write(text)
