#!/usr/bin/env python3
"""Writes a copy of the metal-only change's sign-off configuration that judges the patched database before
routing: files.odb is replaced by ODB, and nothing else changes.

Usage: mapping_config.py CONFIG.toml ODB OUT.toml
"""
import re
import sys

if len(sys.argv) != 4:
    print(__doc__.strip().splitlines()[-1])
    sys.exit(1)
config, odb, out = sys.argv[1:]
text = open(config).read()
text, count = re.subn(r'(?m)^odb = "[^"]*"$', f'odb = "{odb}"', text)
if count != 1:
    print(f"mapping_config: {config} has {count} odb lines, expected one")
    sys.exit(1)
open(out, "w").write(text)
