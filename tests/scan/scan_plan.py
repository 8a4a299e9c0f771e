import argparse
import json
import re
import sys

CLOCK_PORTS = ("clk_core", "rx_clk_a", "rx_clk_b")
CHAIN_COUNT = 16
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq?_\d+")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*")
FLOP_DELAY = "0.1"


class PlanError(Exception):
    pass


def port_index(name, groups):
    match = re.fullmatch(r"(\w+)\[(\d)\]", name)
    if not match or match.group(1) not in groups:
        return None
    return 8 * groups.index(match.group(1)) + int(match.group(2))


# CHAIN TABLE
def read_table(path):
    chains = []
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            text = line.strip()
            if not text or re.fullmatch(r"chain\s+domain\s+scan_in\s+scan_out\s+length(\s+\S+)*", text):
                continue
            if re.fullmatch(r"flops \d+, stitched \d+", text):
                continue
            match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)(\s+\S+)*", text)
            if not match:
                raise PlanError(f"{path}:{line_number}: unparsed line '{text}'")
            number, domain, scan_in, scan_out, length = match.group(1, 2, 3, 4, 5)
            in_index = port_index(scan_in, ("rx_a_data", "rx_b_data"))
            out_index = port_index(scan_out, ("tx0_data", "tx1_data"))
            if in_index is None or out_index is None:
                raise PlanError(f"{path}:{line_number}: '{scan_in}' or '{scan_out}' is no scan port")
            if domain not in CLOCK_PORTS:
                raise PlanError(f"{path}:{line_number}: unknown domain '{domain}'")
            chains.append({"number": int(number), "domain": domain, "scan_in": scan_in,
                           "scan_out": scan_out, "length": int(length), "in_index": in_index,
                           "out_index": out_index, "notes": []})

    numbers = sorted(chain["number"] for chain in chains)
    if numbers != list(range(CHAIN_COUNT)):
        raise PlanError(f"{path}: chains {numbers}, expected 0 to {CHAIN_COUNT - 1}")
    for key in ("in_index", "out_index"):
        if len({chain[key] for chain in chains}) != len(chains):
            raise PlanError(f"{path}: two chains share a {key.split('_')[0]} port")
    return sorted(chains, key=lambda chain: chain["number"])


def read_order(path):
    order = {}
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\d+)\s+(\S+)", line.strip())
            if not match:
                raise PlanError(f"{path}:{line_number}: unparsed line '{line.strip()}'")
            # The database escapes brackets in instance names; the netlist writes them plain.
            order.setdefault(int(match.group(1)), []).append(re.sub(r"\\(.)", r"\1", match.group(2)))
    return order


# NETLIST
def plain(name):
    return name.strip().lstrip("\\").strip()


# Instances as name: (master, pins), and assigns as lhs: rhs
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("", "module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if match:
                assigns[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PlanError(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", connections)}
        instances[plain(name)] = (master, pins)
    return instances, assigns


def driver_map(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers


# Clock pad and edge of a flop, through buffers, inverters and clock gates
def clock_of(flop, instances, drivers, assigns):
    net = instances[flop][1].get("CLK")
    inverted = False
    for _ in range(100):
        if net is None:
            break
        if net not in drivers and net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            break
        master, pins = instances[drivers[net]]
        if master.startswith("sg13g2_IOPadIn"):
            if pins.get("pad") in CLOCK_PORTS:
                return pins["pad"], "fall" if inverted else "rise"
            break
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = pins.get("A")
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins.get("A")
        elif master.startswith("sg13g2_slgcp"):
            net = pins.get("CLK")
        else:
            raise PlanError(f"clock of {flop} passes {drivers[net]} ({master})")
    raise PlanError(f"clock of {flop} reaches no clock pad")


# Cycles from a scan-in change after a rising edge to the strobe that sees it, before a later rising
# edge. Counted in half cycles, each flop captures at the first edge of its own kind after the flop
# before it, so a falling-edge flop between rising ones adds no cycle.
def shift_cycles(edges):
    count = 0
    for edge in edges:
        count += 1
        if count % 2 != (edge == "fall"):
            count += 1
    return count // 2


# START STATE
# Forces on the kit model's mux output and delayed clock load each flop on one clock edge of the
# testbench's own, independent of the clock tree.
def write_start_state(instances, path):
    flops = []
    for name, (master, pins) in sorted(instances.items()):
        if SCAN_FLOPS.fullmatch(master):
            flops.append(name)
        elif SEQUENTIAL.fullmatch(master) and not name.startswith("spare_"):
            raise PlanError(f"{name} ({master}) is a storage cell with no start state")
    if not flops:
        raise PlanError("the netlist has no scan flops")
    with open(path, "w") as output:
        output.write(f"localparam int FLOPS = {len(flops)};\n")
        output.write("logic [FLOPS-1:0] start_bits;\nlogic start_clock = 1'b0;\n\n")
        output.write("task force_start;\n")
        for index, name in enumerate(flops):
            output.write(f"  force dut.\\{name} .int_fwire_d = start_bits[{index}];\n")
            output.write(f"  force dut.\\{name} .delayed_CLK = start_clock;\n")
        output.write("endtask\n\ntask release_start;\n")
        for name in flops:
            output.write(f"  release dut.\\{name} .delayed_CLK;\n")
            output.write(f"  release dut.\\{name} .int_fwire_d;\n")
        output.write("endtask\n\ntask count_start_misses(output int misses);\n  misses = 0;\n")
        for index, name in enumerate(flops):
            output.write(f"  misses += int'(dut.\\{name} .Q !== start_bits[{index}]);\n")
        output.write("endtask\n")


# PLAN
def plan(arguments):
    chains = read_table(arguments.table)
    order = read_order(arguments.order)
    instances, assigns = read_netlist(arguments.netlist)
    drivers = driver_map(instances)

    for chain in chains:
        flops = order.get(chain["number"], [])
        edges = []
        missing = []
        strangers = []
        for flop in flops:
            if flop not in instances:
                missing.append(flop)
                edges.append("rise")
                continue
            domain, edge = clock_of(flop, instances, drivers, assigns)
            if domain != chain["domain"]:
                strangers.append(f"{flop} ({domain})")
            edges.append(edge)
        if missing:
            chain["notes"].append(f"{len(missing)} flops of the order file are not in the netlist, first {missing[0]}")
        if strangers:
            chain["notes"].append(f"{len(strangers)} flops in another clock domain, first {strangers[0]}")
        if len(flops) != chain["length"]:
            chain["notes"].append(f"the order file lists {len(flops)} flops")

        # A chain led by falling-edge flops shifts in one cycle less than its length, because the first
        # of them takes its bit half a cycle after the scan input changes.
        chain["latency"] = chain["length"] - (len(flops) - shift_cycles(edges))

    write_start_state(instances, arguments.start_state)

    with open(arguments.plan + ".json", "w") as output:
        json.dump(chains, output, indent=1)
    with open(arguments.plan + ".txt", "w") as output:
        for chain in chains:
            output.write(f"{chain['number']} {chain['in_index']} {chain['out_index']} {chain['latency']}\n")


# CELL MODELS
# The kit's flops switch with no delay, so in a zero-delay netlist a flop behind more clock buffers
# would take its neighbour's new bit in the same edge. A copy of the kit's models delays every flop
# output by 100 ps, after the whole clock tree has settled in zero time.
def cells(arguments):
    with open(arguments.kit) as kit:
        text = kit.read()
    blocks = re.split(r"(?=^module\s)", text, flags=re.M)
    flops = 0
    for index, block in enumerate(blocks):
        if not re.search(r"^\s*ihp_dff", block, re.M):
            continue
        block, count = re.subn(r"^(\s*)buf\s*\((\s*Q(?:_N)?\s*),", rf"\1buf #{FLOP_DELAY} (\2,", block, flags=re.M)
        if count == 0:
            name = re.match(r"module\s+(\w+)", block)
            raise PlanError(f"{arguments.kit}: no output buffer in {name.group(1) if name else 'a module'}")
        blocks[index] = block
        flops += 1
    if flops == 0:
        raise PlanError(f"{arguments.kit}: no flop models")
    with open(arguments.output, "w") as output:
        output.write("".join(blocks))


# REPORT
def report(arguments):
    with open(arguments.plan + ".json") as plan_file:
        chains = json.load(plan_file)
    results = {}
    for label, path in zip(arguments.labels.split(","), arguments.logs):
        with open(path) as log:
            lines = log.read().splitlines()
        if not any(re.fullmatch(rf"shifted \d+ cycles from the {label} start", line) for line in lines):
            results.setdefault(None, []).append(f"{label} start: simulation did not finish")

        for line in lines:
            match = re.fullmatch(r"start state missed in (\d+) of (\d+) flops", line)
            if match and match.group(1) != "0":
                results.setdefault(None, []).append(f"{label} start: {line}")
        if label != "X" and not any(line.startswith("start state missed") for line in lines):
            results.setdefault(None, []).append(f"{label} start: no start state reported")

        # A zero start unloads only zeros, a random one a known mix and an X start nothing known,
        # or the start state was not applied.
        for line in lines:
            match = re.fullmatch(r"unloaded (\d+) ones and (\d+) unknown of (\d+) bits", line)
            if match:
                ones, unknown, bits = (int(group) for group in match.groups())
                expected = {"zero": ones == 0 and unknown == 0,
                            "random": 0 < ones < bits and unknown == 0,
                            "X": unknown == bits}
                if not expected.get(label, False):
                    results.setdefault(None, []).append(
                        f"{label} start: {ones} ones and {unknown} unknown unloaded from {bits} starting bits")
        for line in lines:
            match = re.fullmatch(r"chain (\d+) (PASS|MISS)(?: (.*))?", line)
            if match:
                results.setdefault(int(match.group(1)), []).append(
                    (label, match.group(2), match.group(3)))

    passed = 0
    for chain in chains:
        notes = list(chain["notes"])
        runs = results.get(chain["number"], [])
        if len(runs) != len(arguments.logs):
            notes.append("no result from every run")
        for label, verdict, detail in runs:
            if verdict != "PASS":
                notes.append(f"{label} start: {detail}")
        verdict = "MISS" if notes else "PASS"
        passed += not notes
        print(f"chain {chain['number']:2d}  {chain['domain']:8s}  {chain['scan_in']:12s} -> "
              f"{chain['scan_out']:12s}  length {chain['length']:4d}  shift {chain['latency']:4d}  {verdict}"
              + (f"  ({'; '.join(notes)})" if notes else ""))
    for message in results.get(None, []):
        print(message)

    failed = len(chains) - passed + (1 if None in results else 0)
    flops = sum(chain["length"] for chain in chains)
    labels = arguments.labels.split(",")
    starts = " and ".join(filter(None, [", ".join(labels[:-1]), labels[-1]]))
    print(f"{len(chains)} chains, {flops} flops, {len(arguments.logs)} runs ({starts} starts)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("netlist")
    plan_parser.add_argument("table")
    plan_parser.add_argument("order")
    plan_parser.add_argument("plan", help="output path without extension")
    plan_parser.add_argument("start_state", help="testbench include to write")
    cells_parser = commands.add_parser("cells")
    cells_parser.add_argument("kit", help="the kit's standard cell Verilog")
    cells_parser.add_argument("output")
    report_parser = commands.add_parser("report")
    report_parser.add_argument("plan")
    report_parser.add_argument("labels")
    report_parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "plan":
            plan(arguments)
            return 0
        if arguments.command == "cells":
            cells(arguments)
            return 0
        return report(arguments)
    except (PlanError, OSError) as error:
        print(error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
