#!/usr/bin/env python3
# ============================================================================
# mode_sdc.py
# SDC files of one sign-off mode
# ============================================================================

import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: mode_sdc.py CONFIGURATION MODE")
configuration, mode = sys.argv[1:]

with open(configuration, "rb") as stream:
    modes = tomllib.load(stream).get("mode", [])

files = [entry.get("sdc", []) for entry in modes if entry.get("name") == mode]
if len(files) != 1 or not files[0]:
    sys.exit(f"{configuration} has no single mode {mode} with SDC files")
print(" ".join(files[0]))
