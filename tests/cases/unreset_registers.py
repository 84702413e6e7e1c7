# ============================================================================
# unreset_registers.py    Netlist whose registers lose their reset
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Every register's reset pin is tied inactive, so registers start unknown
text, count = re.subn(r"\.RESET_B\(([^()]*)\)", ".RESET_B(1'b1)", text)
if count == 0:
    sys.exit(f"no reset pin found in {source}")
open(target, "w").write(text)
