#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
EDGES = ("west", "south", "east", "north")
SUPPLY_USE = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "pad ring supply", "IOVSS": "pad ring ground"}

# One line per pad cell and per bond pad, with the net and port on its pad pin
DUMP_TCL = r"""
read_db $::env(PAD_LIST_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDefUnits])}]
puts "DIE\t[expr {[$die xMin] / $unit}]\t[expr {[$die yMin] / $unit}]\t[expr {[$die xMax] / $unit}]\t[expr {[$die yMax] / $unit}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "PAD_SPACER" || !([string match PAD* $type] || [string match bondpad* [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  set net -
  set port -
  set direction -
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set net [[$pin getNet] getName]
    foreach bterm [[$pin getNet] getBTerms] {
      set port [$bterm getName]
      set direction [$bterm getIoType]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set direction SUPPLY
      }
    }
  }
  puts [join [list INST [$inst getName] [$master getName] $type \
    [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}] \
    $net $port $direction] \t]
}
"""


class PadListError(Exception):
    pass


# EXPECTED ORDER
# The interface note's pad table: one row per edge, with ranges written as ``x[0]`` to ``x[3]``.
def expand(item, source):
    names = re.findall(r"``([^`]+)``", item)
    if re.fullmatch(r"``[^`]+``", item.strip()):
        return names
    match = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``", item.strip())
    if not match or match.group(1) != match.group(3):
        raise PadListError(f"{source}: pad table item not parsed: '{item.strip()}'")
    first, last = int(match.group(2)), int(match.group(4))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{index}]" for index in range(first, last + step, step)]


def list_tables(text, heading):
    match = re.search(rf"^{re.escape(heading)}\n[-^]+\n(.*?)(?=^\S[^\n]*\n[-=^]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise PadListError(f"section '{heading}' not found")
    tables = []
    for block in re.split(r"^\.\. list-table::.*$", match.group(1), flags=re.M)[1:]:
        block = re.split(r"^\S", block, maxsplit=1, flags=re.M)[0]
        rows = []
        for row in re.split(r"^   \* - ", block, flags=re.M)[1:]:
            cells = re.split(r"\n     - ?", row.rstrip("\n"))
            rows.append([" ".join(cell.split()) for cell in cells])
        tables.append(rows)
    return tables


def read_interface(path):
    text = path.read_text()
    tables = list_tables(text, "Pads")
    if len(tables) < 2:
        raise PadListError(f"{path}: the Pads section has {len(tables)} tables, 2 expected")
    order_table, port_table = tables[0], tables[1]
    if order_table[0] != ["edge", "pads in order"]:
        raise PadListError(f"{path}: pad order table header is {order_table[0]}")
    expected = {}
    for edge, items in order_table[1:]:
        if edge not in EDGES or edge in expected:
            raise PadListError(f"{path}: pad order row '{edge}' is no edge or comes twice")
        expected[edge] = [name for item in items.split(", ") for name in expand(item, path)]
    if sorted(expected) != sorted(EDGES):
        raise PadListError(f"{path}: pad order rows for {sorted(expected)}, four edges expected")

    if port_table[0] != ["port", "direction", "pad cell", "function"]:
        raise PadListError(f"{path}: port table header is {port_table[0]}")
    ports = {}
    for port_cell, direction, cell_cell, function in port_table[1:]:
        names = []
        for name in re.findall(r"``([^`]+)``", port_cell):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                names += [f"{bus.group(1)}[{index}]" for index in range(low, high + 1)]
            else:
                names.append(name)
        cells = re.findall(r"``([^`]+)``", cell_cell)
        cells = [cells[0]] + [cell if cell.startswith("sg13g2_") else "sg13g2_IOPad" + cell for cell in cells[1:]]
        if len(cells) == 1:
            cells *= len(names)
        if len(cells) != len(names) or direction not in ("in", "out", "supply"):
            raise PadListError(f"{path}: port table row '{port_cell}' not parsed")
        for name, cell in zip(names, cells):
            ports[name] = {"direction": direction, "cell": cell, "function": function}
    return expected, ports


# SCAN CHAINS
# The specification's scan table writes ``rx_a_data[0]``, ``[2]`` for two pins of one bus.
def bus_list(cell):
    names, base = [], None
    for name in re.findall(r"``([^`]+)``", cell):
        match = re.fullmatch(r"(\w+)?\[(\d+)\]", name)
        if not match or (match.group(1) is None and base is None):
            raise PadListError(f"scan table: '{name}' not parsed")
        base = match.group(1) or base
        names.append(f"{base}[{match.group(2)}]")
    return names


def read_specification_chains(path, section):
    text = path.read_text()
    tables = list_tables(text, section)
    if not tables or tables[0][0] != ["chains", "domain", "scan inputs", "scan outputs", "flops per chain"]:
        raise PadListError(f"{path}: scan table not found")
    chains = {}
    for span, domain, inputs, outputs, lengths in tables[0][1:]:
        match = re.fullmatch(r"(\d+) to (\d+)", span)
        if not match:
            raise PadListError(f"{path}: scan table row '{span}' not parsed")
        numbers = list(range(int(match.group(1)), int(match.group(2)) + 1))
        inputs, outputs = bus_list(inputs), bus_list(outputs)
        override = re.fullmatch(r"(\d+) \(chain (\d+): (\d+)\)", lengths)
        if override:
            counts = [int(override.group(3)) if number == int(override.group(2)) else int(override.group(1))
                      for number in numbers]
        elif re.fullmatch(r"\d+(, \d+)*", lengths):
            counts = [int(value) for value in lengths.split(", ")]
            counts = counts * len(numbers) if len(counts) == 1 else counts
        else:
            raise PadListError(f"{path}: scan table lengths '{lengths}' not parsed")
        if not (len(inputs) == len(outputs) == len(counts) == len(numbers)):
            raise PadListError(f"{path}: scan table row '{span}' has {len(inputs)} inputs, {len(outputs)} outputs "
                               f"and {len(counts)} lengths for {len(numbers)} chains")
        for number, scan_in, scan_out, length in zip(numbers, inputs, outputs, counts):
            chains[number] = (domain.strip("`"), scan_in, scan_out, length)
    return chains


def read_chain_table(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or re.fullmatch(r"chain\s+domain\s+scan_in\s+scan_out\s+length(\s+\S+)*", text) \
                or re.fullmatch(r"flops \d+, stitched \d+", text):
            continue
        match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)(\s+\S+)*", text)
        if not match:
            raise PadListError(f"{path}:{number}: unparsed line '{text}'")
        chains[int(match.group(1))] = (match.group(2), match.group(3), match.group(4), int(match.group(5)))
    if not chains:
        raise PadListError(f"{path}: no chains")
    return chains


# DATABASE
def read_database(database, build, timeout):
    build.mkdir(parents=True, exist_ok=True)
    script = build / "pad_dump.tcl"
    script.write_text(DUMP_TCL)
    log = build / "pad_dump.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                env={**os.environ, "PAD_LIST_DB": str(database)},
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise PadListError("openroad not found")
    except subprocess.TimeoutExpired:
        raise PadListError(f"openroad: time-out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise PadListError(f"openroad exited with {result.returncode}, see {log}")
    die, cells, bonds = None, {}, {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "DIE":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "INST":
            name, master, kind = fields[1:4]
            box = [float(value) for value in fields[4:8]]
            entry = {"name": name, "master": master, "box": box, "net": fields[8], "port": fields[9],
                     "direction": fields[10]}
            (bonds if kind == "COVER" else cells)[name] = entry
    if die is None or not cells:
        raise PadListError(f"{database}: no die area or no pad cell in the dump, see {log}")
    return die, cells, bonds


def place_pads(die, cells, bonds):
    pads = {edge: [] for edge in EDGES}
    errors = []
    unused = set(bonds)
    for name, cell in cells.items():
        bond = bonds.get("IO_BOND_" + name)
        if bond is None:
            errors.append(f"{name}: no bond pad IO_BOND_{name}")
            continue
        unused.discard(bond["name"])
        x = (cell["box"][0] + cell["box"][2]) / 2
        y = (cell["box"][1] + cell["box"][3]) / 2
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        bond_x = (bond["box"][0] + bond["box"][2]) / 2
        bond_y = (bond["box"][1] + bond["box"][3]) / 2
        along, bond_along = (x, bond_x) if edge in ("north", "south") else (y, bond_y)
        if abs(along - bond_along) > 0.001:
            errors.append(f"{name}: bond pad centre {bond_along:.3f} um along the {edge} edge, pad cell {along:.3f} um")
        if cell["net"] not in ("-", bond["net"]):
            errors.append(f"{name}: pad pin on {cell['net']}, its bond pad on {bond['net']}")
        if bond["port"] == "-":
            errors.append(f"{name}: its bond pad is on net {bond['net']}, which has no port")
            continue
        pads[edge].append({"cell": cell["master"], "instance": name, "signal": bond["port"],
                           "direction": bond["direction"], "x": bond_x, "y": bond_y, "along": along})
    for name in sorted(unused):
        errors.append(f"{name}: bond pad without a pad cell")
    for edge in EDGES:
        pads[edge].sort(key=lambda pad: pad["along"])
    return pads, errors


# USE IN EACH MODE
def functional_use(signal, ports):
    function = ports[signal]["function"] if signal in ports else ""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", signal)
    if bit and bit.group(1) in ("rx_a_data", "rx_b_data"):
        lane = "A" if bit.group(1) == "rx_a_data" else "B"
        link = int(bit.group(2)) + (0 if lane == "A" else 8)
        return f"lane {lane} data, link {link}"
    if bit and bit.group(1) in ("tx0_data", "tx1_data"):
        lane = int(bit.group(1)[2])
        return f"output lane {lane}, half-word bit {int(bit.group(2)) + 8 * lane}"
    fixed = {"rx_clk_a": "lane A clock, 40 MHz", "rx_clk_b": "lane B clock, 40 MHz",
             "tx_fclk0": "output lane 0 forwarded clock", "tx_fclk1": "output lane 1 forwarded clock",
             "clk_core": "core clock, 100 MHz", "rst_n": "reset, active low", "cmd_in": "command line, idle high",
             "cmd_phase": "command sampling phase", "scan_en": "held low"}
    if signal in fixed:
        return fixed[signal]
    if signal in SUPPLY_USE:
        return SUPPLY_USE[signal]
    raise PadListError(f"no functional use known for {signal} ({function})")


def shift_use(signal, chains):
    for number, (domain, scan_in, scan_out, length) in sorted(chains.items()):
        if signal == scan_in:
            return f"scan in, chain {number}, ``{domain}``"
        if signal == scan_out:
            return f"scan out, chain {number}, ``{domain}``"
    fixed = {"clk_core": "shift clock, 25 MHz", "rx_clk_a": "shift clock, 25 MHz", "rx_clk_b": "shift clock, 25 MHz",
             "tx_fclk0": "clk_core inverted", "tx_fclk1": "clk_core inverted", "rst_n": "held high",
             "cmd_in": "held high", "cmd_phase": "not a scan output", "scan_en": "held high"}
    if signal in fixed:
        return fixed[signal]
    if signal in SUPPLY_USE:
        return SUPPLY_USE[signal]
    raise PadListError(f"no shift use known for {signal}")


# COMPARISON
def compare(pads, expected, ports, chains, plan):
    errors = []
    for edge in EDGES:
        found = [pad["signal"] for pad in pads[edge]]
        if found != expected[edge]:
            for index in range(max(len(found), len(expected[edge]))):
                have = found[index] if index < len(found) else "nothing"
                want = expected[edge][index] if index < len(expected[edge]) else "nothing"
                if have != want:
                    errors.append(f"{edge} edge, pad {index + 1}: {have} in the database, {want} in the interface note")
    for edge in EDGES:
        for pad in pads[edge]:
            port = ports.get(pad["signal"])
            direction = {"INPUT": "in", "OUTPUT": "out", "SUPPLY": "supply"}.get(pad["direction"], pad["direction"])
            if port is None:
                errors.append(f"{pad['signal']}: not in the interface note's port table")
            elif port["cell"] != pad["cell"] or port["direction"] != direction:
                errors.append(f"{pad['signal']}: {pad['cell']}, {direction} in the database, "
                              f"{port['cell']}, {port['direction']} in the interface note")
    for number in sorted(set(plan) | set(chains)):
        if plan.get(number) != chains.get(number):
            errors.append(f"scan chain {number}: {chains.get(number)} in the chain table, "
                          f"{plan.get(number)} in the specification")
    return errors


# DOCUMENT
def write_document(path, pads, chains, args):
    rows = []
    for edge in EDGES:
        for order, pad in enumerate(pads[edge], 1):
            rows.append([edge, str(order), f"``{pad['cell']}``", f"{pad['x']:.1f}", f"{pad['y']:.1f}",
                         f"``{pad['signal']}``",
                         {"INPUT": "in", "OUTPUT": "out", "SUPPLY": "supply"}[pad["direction"]],
                         pad["func"], pad["shift"]])
    counts = {}
    for edge in EDGES:
        for pad in pads[edge]:
            counts[pad["cell"]] = counts.get(pad["cell"], 0) + 1
    source = args.database.name
    lines = [
        args.title,
        "=" * len(args.title),
        "",
        f"This file is generated by ``flow/scripts/pad_list.py`` from ``{source}`` of run {args.run} "
        f"(commit ``{args.commit}``). Do not edit it by hand: run ``{args.command}``.",
        "",
        f"``dcc_chip`` has {sum(len(pads[edge]) for edge in EDGES)} pads, "
        + ", ".join(f"{count} ``{cell}``" for cell, count in sorted(counts.items())) + ". "
        "North and south pads are numbered from west to east, east and west pads from south to north, "
        "as in the interface note (Pads). Coordinates are the centre of each 70 um bond pad in um, "
        "from the lower left corner of the die. The shift column follows the chain table of the scan stage "
        f"({len(chains)} chains), which agrees with the specification ({args.scan_citation}).",
        "",
        "The script reads the pad order from the interface note's pad table, the pad cells from its port table "
        "and the chains from the specification's scan table, and exits with an error where the database "
        "differs from any of them.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["edge", "order", "pad cell", "x", "y", "signal", "direction", "func", "shift"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]

    lines += ["", "Bond pad centres along each edge (um):", "", ".. list-table::", "   :header-rows: 1", ""]
    summary = [["edge", "pads", "first", "last", "pitch"]]
    for edge in EDGES:
        along = [pad["x"] if edge in ("north", "south") else pad["y"] for pad in pads[edge]]
        steps = sorted({round(second - first, 1) for first, second in zip(along, along[1:])})
        pitch = f"{steps[0]:.1f}" if len(steps) == 1 else f"{steps[0]:.1f} to {steps[-1]:.1f}"
        summary.append([edge, str(len(along)), f"{along[0]:.1f}", f"{along[-1]:.1f}", pitch])
    for row in summary:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pad list of dcc_chip from its database")
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--chains", type=pathlib.Path, help="default: reports/scan_chains.txt beside the database")
    parser.add_argument("--interface", type=pathlib.Path, default=ROOT / "doc/interface.rst")
    parser.add_argument("--specification", type=pathlib.Path, default=ROOT / "doc/specification.rst")
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "doc/pad_list.rst")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/pad_list")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--title", default="Pad list")
    parser.add_argument("--scan-section", default="Scan", help="section of the specification with the scan table")
    parser.add_argument("--scan-citation", default="Scan", help="how the document cites that section")
    parser.add_argument("--command", default="make pad-list", help="the command that rewrites the document")
    args = parser.parse_args()
    chains_path = args.chains or args.database.parent / "reports" / "scan_chains.txt"

    try:
        for path in (args.database, chains_path, args.interface, args.specification):
            if not path.is_file() or path.stat().st_size == 0:
                raise PadListError(f"{path} is missing or empty")
        expected, ports = read_interface(args.interface)
        plan = read_specification_chains(args.specification, args.scan_section)
        chains = read_chain_table(chains_path)
        die, cells, bonds = read_database(args.database.resolve(), args.build, args.timeout)
        pads, errors = place_pads(die, cells, bonds)
        errors += compare(pads, expected, ports, chains, plan)
        if errors:
            for error in errors:
                print(f"MISMATCH: {error}")
            raise PadListError(f"{len(errors)} differences between {args.database} and the documents")
        for edge in EDGES:
            for pad in pads[edge]:
                pad["func"] = functional_use(pad["signal"], ports)
                pad["shift"] = shift_use(pad["signal"], chains)
        write_document(args.output, pads, chains, args)
    except PadListError as error:
        print(f"PAD LIST FAIL: {error}")
        return 1

    total = sum(len(pads[edge]) for edge in EDGES)
    print(", ".join(f"{edge} {len(pads[edge])}" for edge in EDGES) + f" pads; {len(chains)} scan chains")
    print(f"PAD LIST PASS: {total} pads in the order of the interface note, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
