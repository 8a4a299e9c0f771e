#!/usr/bin/env python3
"""Flop clock load of a synthesized netlist, by clock root, for the idle power estimate."""
import re
import sys
from collections import Counter

CLOCK_RATES_MHZ = {"core_clk_core": 100.0, "core_rx_clk_a": 40.0, "core_rx_clk_b": 40.0}

# Gates that stay open under the sustained workload; all gated branches are closed in idle.
OPEN_UNDER_WORKLOAD = ("u_lane_a.u_gate", "u_lane_b.u_gate", "u_read_gate", "u_pack_path.u_clock_gate", "u_out_framer.u_clock_gate")

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)

driver = {}
flops = []
for master, name, body in cells:
    pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", body))
    if master.startswith("sg13g2_slgcp"):
        driver[pins["GCLK"]] = ("gate", name, pins["CLK"])
    elif master.startswith(("sg13g2_inv", "sg13g2_buf")):
        out = pins.get("Y", pins.get("X"))
        driver[out] = ("pass", name, pins["A"])
    elif master.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
        flops.append((name, pins["CLK"]))


def root(net):
    gate = None
    while net in driver:
        kind, name, source = driver[net]
        if kind == "gate" and gate is None:
            gate = name
        net = source
    return net, gate


load = Counter()
for name, clock in flops:
    net, gate = root(clock)
    load[(net, gate)] += 1

idle = 0.0
full = 0.0
rows = []
for (net, gate), count in sorted(load.items(), key=lambda item: str(item[0])):
    rate = CLOCK_RATES_MHZ.get(net)
    if rate is None:
        sys.exit(f"flop clock root {net} is not a known clock")
    weight = count * rate
    if gate is None:
        idle += weight
        full += weight
    elif any(part in gate for part in OPEN_UNDER_WORKLOAD):
        full += weight
    rows.append((net, gate or "ungated", count))

by_branch = Counter()
for net, gate, count in rows:
    branch = re.sub(r"\[\d+\]", "[*]", gate)
    by_branch[(net, branch)] += count
print(f"{'clock':16} {'branch':60} {'flops':>6}")
for (net, branch), count in sorted(by_branch.items()):
    print(f"{net:16} {branch:60} {count:6d}")
print(f"flops {len(flops)}")
print(f"idle flop clock load {idle:.0f} flop-MHz, workload {full:.0f} flop-MHz, ratio {100 * idle / full:.1f}%")
