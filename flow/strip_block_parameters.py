#!/usr/bin/env python3
# ============================================================================
# strip_block_parameters.py
# Drop parameter lists from hardened block instances
# ============================================================================
# The timer's netlist reader takes no parameters on instances, and the
# partitions are hardened at their defaults.
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"\bbsr_part\s+#\(.*?\)\s*(\\?u_part\d)", r"bsr_part \1", text, flags=re.S)
open(path, "w").write(text)
print(f"strip_block_parameters.py: {count} instances")
