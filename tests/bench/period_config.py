#!/usr/bin/env python3
"""Write a copy of a sign-off configuration and of its design file in which clk_core has another period.

Only the bench runs are taken from the copy: signoff run OUT/bench.toml --only design,bench.
"""
import argparse
import json
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("period_ns", type=float)
parser.add_argument("out")
args = parser.parse_args()

config = pathlib.Path(args.config).read_text()
match = re.search(r'^design\s*=\s*"([^"]+)"\s*$', config, re.MULTILINE)
if not match:
    raise SystemExit(f"{args.config}: no design line")

design = json.loads(pathlib.Path(match.group(1)).read_text())
core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    raise SystemExit(f"{match.group(1)}: no single clk_core clock")
core[0]["period_ns"] = args.period_ns
core[0]["target_ns"] = args.period_ns

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
config = config[:match.start(1)] + str(out / "design.json") + config[match.end(1):]
(out / "bench.toml").write_text(config)
print(f"{out / 'bench.toml'}: {match.group(1)} with clk_core at {args.period_ns} ns")
