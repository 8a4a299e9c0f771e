#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

PORTS = ("A", "B")
CONTROLS = ("CLK", "MEN", "WEN", "REN")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Accesses of the SRAM macros in a gate-level activity dump, and their power from the Liberty.")
    parser.add_argument("vcd", help="activity dump with the macro pins by name, as power_ratio.py writes it")
    parser.add_argument("period", type=float, help="clk_core period of the run in ns")
    parser.add_argument("liberty", help="Liberty of the SRAM macro")
    parser.add_argument("--cell", default=os.environ.get("SRAM_NAME", "RM_IHPSG13_2P_1024x32_c2_bm_bist"),
                        help="SRAM cell in the Liberty (SRAM_NAME, else RM_IHPSG13_2P_1024x32_c2_bm_bist)")
    return parser.parse_args()


# LIBERTY
# Internal power groups of the cell as {pin: [(when, rise energy, fall energy)]}, in pJ
def read_liberty(path, cell):
    if not Path(path).is_file():
        raise Failure(f"Liberty is missing: {path}")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", "")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or '"1V"' not in text:
        raise Failure(f"{path}: units are not 1 pF and 1 V, so internal power is not in pJ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?|(\w+)\s*\(([^)]*)\)\s*;')
    groups = {}
    stack = []
    in_cell = False
    for match in token.finditer(text):
        if match.group(1):
            stack.append([match.group(1), match.group(2).strip(), {}])
            in_cell |= stack[-1][:2] == ["cell", cell]
        elif match.group(0) == "}":
            kind, name, attributes = stack.pop()
            if kind in ("rise_power", "fall_power") and stack:
                if name != '"scalar"':
                    raise Failure(f"{path}: {kind} table {name} where a scalar energy is expected")
                stack[-1][2][kind] = float(attributes["values"].strip('"'))
            elif kind == "internal_power" and in_cell:
                pin = next((group[1] for group in reversed(stack) if group[0] == "pin"), None)
                if pin is None or "related_pin" in attributes:
                    raise Failure(f"{path}: internal power group outside an input pin or with a related pin")
                entry = (attributes.get("when", "").strip('"'), attributes.get("rise_power", 0.0),
                         attributes.get("fall_power", 0.0))
                for bit in expand(pin):
                    groups.setdefault(bit, []).append(entry)
            elif kind == "cell" and name == cell:
                in_cell = False
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip()
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6)
    for port in PORTS:
        if not groups.get(f"{port}_CLK"):
            raise Failure(f"{path}: no internal power on {port}_CLK of {cell}")
    return groups


def expand(pin):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
    if not match:
        return [pin]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


# A 'when' condition as a Python expression over the pin values
def condition(when):
    if not when:
        return None, ()
    if not re.fullmatch(r"[\w\s!&|()]+", when):
        raise Failure(f"'when' condition is not parsed: {when}")
    names = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", when))))
    source = when.replace("!", " not ").replace("&", " and ").replace("|", " or ").strip()
    return compile(source, when, "eval"), names


# DUMP
def read_dump(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"activity dump is missing or empty: {path}")
    pin_name = re.compile(r"(.+)/([AB]_\w+(?:\[\d+\])?)$")
    macros = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$timescale"):
                if "$end" not in line:
                    line += next(handle, "")
                match = re.search(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)\b", line)
                if not match:
                    raise Failure(f"{path}: timescale is not parsed")
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                               "fs": 1e-6}[match.group(2)]
            elif line.startswith("$var"):
                fields = line.split()
                match = pin_name.match(fields[4].replace("\\", ""))
                if match:
                    macros.setdefault(match.group(1), {})[match.group(2)] = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        else:
            raise Failure(f"{path}: no $enddefinitions, the dump is empty or cut short")
        macros = {name: pins for name, pins in macros.items()
                  if all(f"{port}_{control}" in pins for port in PORTS for control in CONTROLS)}
        if not macros or scale is None:
            raise Failure(f"{path}: no instance with the SRAM's A/B CLK, MEN, WEN and REN pins, or no timescale")
        yield macros, scale

        # body, one time step at a time as (time, [(code, value)])
        time = None
        changes = []
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if time is not None:
                    yield time * scale, changes
                time, changes = int(line[1:]), []
            elif line[0] in "01xzXZ" and len(line) > 1 and time is not None:
                changes.append((line[1:], line[0].lower()))
            else:
                raise Failure(f"{path}: body line {number} is not parsed: {line[:60]}")
        if time is None:
            raise Failure(f"{path}: the dump has no time step")
        yield time * scale, changes


# COUNTING
def count(path, groups):
    steps = read_dump(path)
    macros, _scale = next(steps)
    conditions = {pin: [(when, condition(when)[0], rise, fall) for when, rise, fall in entries]
                  for pin, entries in groups.items()}
    readers = {}
    for macro, pins in macros.items():
        for pin, code in pins.items():
            readers.setdefault(code, []).append((macro, pin))
    values = dict.fromkeys(readers, "x")
    since = {}
    stats = {macro: {"toggles": dict.fromkeys(pins, 0), "rises": dict.fromkeys(pins, 0),
                     "high": dict.fromkeys(pins, 0.0), "energy": 0.0, "edges": {}, "unknown": 0}
             for macro, pins in macros.items()}

    start = time = None
    for time, changes in steps:
        if start is None:
            start = time
            for code, value in changes:
                if code in values:
                    values[code] = value
            since = dict.fromkeys(values, start)
            continue

        # The macro samples its enables before the clock edge, and the zero-delay dump changes them in the
        # edge's own time step, so every condition is taken on the values before this step.
        state = {}
        for code, value in changes:
            if code not in readers or values[code] == value:
                continue
            for macro, pin in readers[code]:
                record = stats[macro]
                record["toggles"][pin] += 1
                if values[code] == "1":
                    record["high"][pin] += time - since[code]
                if value not in "01" or values[code] not in "01":
                    record["unknown"] += 1
                    continue
                if macro not in state:
                    state[macro] = {name: values[macros[macro][name]] == "1" for name in macros[macro]}
                rise = value == "1"
                record["rises"][pin] += rise
                for when, compiled, rise_energy, fall_energy in conditions.get(pin, ()):
                    if compiled is None or eval(compiled, {"__builtins__": {}}, state[macro]):
                        record["energy"] += rise_energy if rise else fall_energy
                        if rise and pin.endswith("_CLK"):
                            record["edges"][pin, when] = record["edges"].get((pin, when), 0) + 1
        for code, value in changes:
            if code in values and values[code] != value:
                values[code] = value
                since[code] = time
    if start is None or time <= start:
        raise Failure(f"{path}: the dump spans no time")
    for code, value in values.items():
        if value == "1":
            for macro, pin in readers[code]:
                stats[macro]["high"][pin] += time - since[code]
    return macros, stats, time - start


# The timer's view: each group's mean of rise and fall energy, times the pin's transition density,
# times the probability of its condition from the pins' duties taken as independent.
def timer_power(pins, record, window, groups):
    duty = {pin: record["high"][pin] / window for pin in pins}
    power = 0.0
    for pin, entries in groups.items():
        if pin not in pins:
            continue
        density = record["toggles"][pin] / window
        for when, rise, fall in entries:
            compiled, names = condition(when)
            probability = 1.0
            if compiled is not None:
                probability = 0.0
                for levels in itertools.product((False, True), repeat=len(names)):
                    state = dict(zip(names, levels))
                    if eval(compiled, {"__builtins__": {}}, state):
                        weight = 1.0
                        for name, level in state.items():
                            weight *= duty[name] if level else 1.0 - duty[name]
                        probability += weight
            power += 0.5 * (rise + fall) * density * probability
    return power  # pJ/ns = mW


def accesses(record, port):
    writes = reads = 0
    for (pin, when), number in record["edges"].items():
        asserted = set(re.findall(r"(?<!!)\b\w+", when))
        if pin == f"{port}_CLK" and {f"{port}_MEN", f"{port}_WEN"} <= asserted:
            writes += number
        if pin == f"{port}_CLK" and {f"{port}_MEN", f"{port}_REN"} <= asserted:
            reads += number
    return writes, reads


def main():
    args = parse_arguments()
    try:
        groups = read_liberty(args.liberty, args.cell)
        macros, stats, window = count(args.vcd, groups)
    except (Failure, OSError, SyntaxError) as failure:
        print(f"FAIL: {failure}")
        return 1
    for macro, record in stats.items():
        if record["unknown"]:
            print(f"FAIL: {macro}: {record['unknown']} transitions from or to x or z")
            return 1

    print(f"window {window:.1f} ns, {window / args.period:.1f} clk_core cycles at {args.period:g} ns, "
          f"{len(macros)} SRAM macros, {Path(args.liberty).name}")
    print("\t".join(("macro", "A_CLK rises", "A writes", "A reads", "A_MEN toggles", "A_MEN duty", "B_CLK rises",
                     "B writes", "B reads", "B_MEN toggles", "B_MEN duty", "events mW", "timer mW")))
    totals = {"writes": 0, "reads": 0, "events": 0.0, "timer": 0.0}
    for macro in sorted(macros):
        record = stats[macro]
        row = [macro]
        for port in PORTS:
            writes, reads = accesses(record, port)
            totals["writes"] += writes
            totals["reads"] += reads
            row += [record["rises"][f"{port}_CLK"], writes, reads, record["toggles"][f"{port}_MEN"],
                    f"{record['high'][f'{port}_MEN'] / window:.4f}"]
        power = record["energy"] / window
        timer = timer_power(macros[macro], record, window, groups)
        totals["events"] += power
        totals["timer"] += timer
        print("\t".join(str(value) for value in row + [f"{power:.4f}", f"{timer:.4f}"]))

    # CLOCK EDGES BY CONDITION
    energies = {(pin, when): rise for pin, entries in groups.items() for when, rise, _fall in entries}
    edges = {}
    for record in stats.values():
        for key, number in record["edges"].items():
            edges[key] = edges.get(key, 0) + number
    clock_power = 0.0
    for (pin, when), number in sorted(edges.items()):
        power = number * energies[pin, when] / window
        clock_power += power
        print(f"{pin} rises with {when}: {number}, {energies[pin, when]:.4f} pJ each, {power:.4f} mW")

    rate = 1e3 / window  # per ns to M/s
    print(f"writes {totals['writes']} ({totals['writes'] * rate:.2f} M/s), "
          f"reads {totals['reads']} ({totals['reads'] * rate:.2f} M/s)")
    print(f"internal power from the Liberty energies on the dumped events: {totals['events']:.4f} mW "
          f"({clock_power:.4f} mW of it on clock edges)")
    print(f"internal power as the timer weighs it, with the pins' duties taken as independent: "
          f"{totals['timer']:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
