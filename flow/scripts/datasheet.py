#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CORNERS = ("slow", "fast")
SUPPLY_PADS = {"VDD": "pads_vdd", "VSS": "pads_vss", "IOVDD": "pads_iovdd", "IOVSS": "pads_iovss"}


class DatasheetError(Exception):
    pass


def need_file(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise DatasheetError(f"{path} is missing or empty")
    return path


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise DatasheetError(f"{what}: '{text}' is not a number")


# PAD TIMING
# datasheet.tcl in one OpenROAD session per corner, with that corner's SPEF
def pad_timing(args):
    figures = {}
    for corner in CORNERS:
        spef = need_file(getattr(args, f"spef_{corner}"))
        output = args.build / f"figures_{corner}.tsv"
        log = args.build / f"datasheet_{corner}.log"
        output.unlink(missing_ok=True)
        environment = {**os.environ, "FLOW_SCRIPTS": str(ROOT / "flow/scripts"), "CORNER": corner,
                       "DATASHEET_DB": str(need_file(args.flow / "6_final.odb").resolve()),
                       "DATASHEET_SPEF": str(spef.resolve()), "DATASHEET_FIGURES": str(output.resolve()),
                       "SDC_FUNC": str(args.sdc.resolve())}
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(ROOT / "flow/scripts/datasheet.tcl")]
        try:
            with open(log, "w") as stream:
                result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except FileNotFoundError:
            raise DatasheetError("openroad not found")
        except subprocess.TimeoutExpired:
            raise DatasheetError(f"{corner} corner: time-out after {args.timeout} s, see {log}")
        if result.returncode != 0:
            tail = log.read_text().strip().splitlines()[-1:]
            raise DatasheetError(f"{corner} corner: openroad exited with {result.returncode} ({' '.join(tail)}), "
                                 f"see {log}")
        values = {}
        for line in need_file(output).read_text().splitlines():
            key, _, value = line.partition("\t")
            if not value:
                raise DatasheetError(f"{output}: line not parsed: '{line}'")
            values[key] = value
        figures[corner] = values
    return figures


# The SDC's bound on rst_n and on the crossings
def sdc_bound(path):
    match = re.search(r"^set crossing_bound (\S+)", need_file(path).read_text(), re.MULTILINE)
    if not match:
        raise DatasheetError(f"{path}: no crossing_bound")
    return number(match.group(1), f"{path}: crossing_bound")


def timing(figures, corner, key):
    if key not in figures[corner]:
        raise DatasheetError(f"{corner} corner: datasheet.tcl gave no {key}")
    return figures[corner][key]


# CLOCK CHECK
# The insertion reports of make clock-check, with or without the clk_core pair rows. A line this parser does
# not know stops the data sheet, so that a new figure of the clock check is noticed and added.
NUMBER = r"(-?[\d.]+)"
GROUPS = ("clk_core", "a", "b", "0", "1")
OUTPUT_MEASURES = ("both data edges, late arrival spread", "both data edges, derated, less CRPR")


def clock_check(args):
    reports = {}
    for corner in CORNERS:
        path = need_file(args.flow / "reports" / f"6_final_insertion_{corner}.txt")
        clocks, groups, pair = {}, {}, {}
        in_table = False
        for line in path.read_text().splitlines():
            text = line.strip()
            words = text.split()
            if not text or re.fullmatch(r"\S+, \w+ corner, arrivals in ns", text):
                continue
            if words[:2] == ["clock", "pins"]:
                continue
            if words[:2] in (["lane", "measure"], ["group", "measure"]):
                in_table = True
                continue
            match = re.fullmatch(rf"(\w+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(.+)", text)
            if not in_table and match and match.group(1) in ("clk_core", "rx_clk_a", "rx_clk_b"):
                clocks[match.group(1)] = {"pins": int(match.group(2)), "min": match.group(3),
                                          "mean": match.group(4), "max": match.group(5),
                                          "spread": match.group(6), "state": match.group(7)}
                continue
            match = re.fullmatch(rf"(\w+)\s+(.+?)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\w+)", text)
            if in_table and match and match.group(1) in GROUPS:
                groups[(match.group(1), match.group(2))] = {"points": int(match.group(3)), "skew": match.group(6),
                                                            "limit": match.group(7), "state": match.group(8)}
                continue
            if in_table and words[0] in ("launch", "capture") and len(words) == 2:
                pair[words[0]] = words[1]
                continue
            raise DatasheetError(f"{path}: line not parsed: '{text}'")
        # Each input lane has one row, each output lane the two of OUTPUT_MEASURES
        lanes = {}
        for (group, measure), entry in groups.items():
            if group == "clk_core":
                continue
            if group in ("0", "1") and measure not in OUTPUT_MEASURES:
                raise DatasheetError(f"{path}: unknown row '{measure}' for output lane {group}")
            if group in lanes and (group in ("a", "b") or measure in lanes[group]):
                raise DatasheetError(f"{path}: two rows '{measure}' for lane {group}")
            lanes.setdefault(group, {})[measure] = entry
        for group in ("0", "1"):
            if group in lanes and sorted(lanes[group]) != sorted(OUTPUT_MEASURES):
                raise DatasheetError(f"{path}: output lane {group} has the rows {sorted(lanes[group])}")
        core_pair = groups.get(("clk_core", "worst pair, derated, less CRPR"))
        if core_pair and sorted(pair) != ["capture", "launch"]:
            raise DatasheetError(f"{path}: the clk_core pair row has no launch and capture register")
        if sorted(clocks) != ["clk_core", "rx_clk_a", "rx_clk_b"] or sorted(lanes) != ["0", "1", "a", "b"]:
            raise DatasheetError(f"{path}: clocks {sorted(clocks)} and lanes {sorted(lanes)}, not all found")
        unknown = [key for key in groups if key[0] == "clk_core" and key[1] not in
                   ("late arrival spread", "worst pair, derated, less CRPR")]
        if unknown:
            raise DatasheetError(f"{path}: unknown clk_core row '{unknown[0][1]}'")
        reports[corner] = {"clocks": clocks, "lanes": lanes, "pair": core_pair, "pair_ends": pair}
    return reports


# SIGN-OFF REPORT
def signoff_report(args):
    path = need_file(args.signoff / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise DatasheetError(f"{path}: {error}")
    checks = report.get("checks", {})
    result = {}
    for check, prefix in (("ir", "drop/"), ("slack", "recovery/func/")):
        items = [item for item in checks.get(check, {}).get("items", []) if item["name"].startswith(prefix)]
        if not items:
            raise DatasheetError(f"{path}: no {prefix} item in the {check} check")
        result[check] = items
    figures = report.get("figures", {})
    for key in ("power_mw", "pad_power_mw", "macro_power_mw", "workload_ns", "bench_record_cycles",
                "bench_min_record_cycles", "bench_max_record_cycles", "period_clk_core_ns"):
        if key not in figures:
            raise DatasheetError(f"{path}: no figure {key}")
    result["figures"] = figures
    result["power_text"] = next((item["text"] for item in checks.get("power", {}).get("items", [])
                                 if item["name"] == "total"), None)
    if result["power_text"] is None:
        raise DatasheetError(f"{path}: no total item in the power check")
    return result


def rail_drops(report):
    drops = {}
    for item in report["ir"]:
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             item["text"])
        if not match:
            raise DatasheetError(f"IR drop item {item['name']} not parsed: '{item['text']}'")
        drops[item["name"].split("/", 1)[1]] = match.groups()
    if sorted(drops) != ["VDD", "VSS"]:
        raise DatasheetError(f"IR drop for {sorted(drops)}, VDD and VSS expected")
    return drops


# POWER
def power_tables(args):
    tables = {}
    for run in ("idle", "workload"):
        path = need_file(args.power / f"power_{run}.tsv")
        rows = {}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] in ("standard", "total", "sequential", "combinational", "clock", "macro", "pad"):
                if len(fields) != 5:
                    raise DatasheetError(f"{path}: line not parsed: '{line}'")
                rows[fields[0]] = [number(value, path) * 1e3 for value in fields[1:]]
            elif fields[0] == "parasitics":
                rows["parasitics"] = fields[1]
        for key in ("standard", "total", "clock", "macro", "pad", "parasitics"):
            if key not in rows:
                raise DatasheetError(f"{path}: no {key} line")
        rows["window"] = power_window(need_file(args.power / f"trace_{run}.vcd"), run)
        tables[run] = rows
    return tables


# The testbench raises dcc_tb.u_power_trace.RUN_window over the measured window
def power_window(path, run):
    identifier, scale, time, start, end = None, None, 0, None, None
    units = {"ps": 1e-3, "ns": 1.0, "us": 1e3}
    with open(path) as dump:
        for line in dump:
            text = line.strip()
            if scale is None and text.startswith("$timescale"):
                match = re.search(r"(\d+)\s*(ps|ns|us)", text + next(dump, ""))
                if not match:
                    raise DatasheetError(f"{path}: timescale not parsed")
                scale = int(match.group(1)) * units[match.group(2)]
            elif identifier is None and text.startswith("$var") and f" {run}_window " in text:
                identifier = text.split()[3]
            elif text.startswith("#"):
                time = int(text[1:])
            elif identifier is not None and text in ("1" + identifier, "0" + identifier):
                if text[0] == "1" and start is None:
                    start = time
                elif text[0] == "0" and start is not None:
                    end = time
                    break
    if scale is None or identifier is None or start is None or end is None:
        raise DatasheetError(f"{path}: the {run} window was not found")
    return start * scale, end * scale


def supply_voltages():
    path = need_file(pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent"))
                     / "platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", path.read_text()))
    if "vdd" not in voltages or "iovdd" not in voltages:
        raise DatasheetError(f"{path}: no voltage_map for vdd and iovdd")
    return float(voltages["vdd"]), float(voltages["iovdd"])


# THROUGHPUT
def bench_figures(path):
    text = need_file(path).read_text()
    patterns = {"waiting": r"^FIGURE record_cycles (\d+)$",
                "longest": r"header pairs in the backlog phase, longest interval (\d+) cycles$",
                "mean": r"mean record interval ([\d.]+) cycles over (\d+) records$",
                "lost": r"(\d+) hits received, (\d+) words lost"}
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise DatasheetError(f"{path}: no line matching '{pattern}'")
        found[key] = match.groups()
    if "BENCH PASS" not in text:
        raise DatasheetError(f"{path}: the run did not end in BENCH PASS")
    return found


def scan_chains(args):
    path = need_file(args.flow / "reports" / "scan_chains.txt")
    chains = []
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("chain ") or re.fullmatch(r"flops \d+, stitched \d+", text):
            continue
        match = re.fullmatch(r"(\d+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)", text)
        if not match:
            raise DatasheetError(f"{path}: line not parsed: '{text}'")
        chains.append(match.groups())
    if not chains:
        raise DatasheetError(f"{path}: no chains")
    return chains


# OUTPUT
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines)


# FIGURES
# Each block opens with a comment that names it, the same comment as in doc/datasheet.rst, so that a new run
# is taken over block by block.
def lane_skew_block(run, clocks):
    rows = []
    for lane, name in (("a", "A, input"), ("b", "B, input"), ("0", "0, output"), ("1", "1, output")):
        for measure in clocks[CORNERS[0]]["lanes"][lane]:
            entries = [clocks[corner]["lanes"][lane][measure] for corner in CORNERS]
            rows.append([name, measure, entries[0]["skew"], entries[1]["skew"], entries[0]["limit"]])
    return ("lane skew", table(f"Per-lane skew, ``make clock-check`` (ns), {run}",
                               ["lane", "measure", "slow", "fast", "limit"], rows))


def write_blocks(run, pads, clocks, report, drops, power, voltages, benches, chains, crossing_bound):
    blocks = []

    rows = []
    for lane in ("a", "b"):
        for edge, name in (("rise", "rising"), ("fall", "falling")):
            row = [f"{lane.upper()}, {name}"]
            for corner in CORNERS:
                row += [timing(pads, corner, f"input_{lane}_{edge}_{check}_ns") for check in ("setup", "hold")]
            rows.append(row)
    blocks.append(("input lanes", table(
        f"Input lanes, data stable at the pads before and after each lane clock edge (ns), {run}",
        ["lane, edge", "before, slow", "after, slow", "before, fast", "after, fast"], rows)))

    rows = []
    for lane in ("0", "1"):
        row = [lane]
        for corner in CORNERS:
            row += [timing(pads, corner, f"output_{lane}_valid_{side}_ns") for side in ("before", "after")]
        rows.append(row)
    blocks.append(("output lanes", table(
        f"Output lanes, data valid at the pads before and after each rising ``tx_fclk`` edge, 8 pF (ns), {run}",
        ["lane", "before, slow", "after, slow", "before, fast", "after, fast"], rows)))

    rows = []
    for group, name in (("tx0", "``tx0_data``, ``tx_fclk0``"), ("tx1", "``tx1_data``, ``tx_fclk1``"),
                        ("cmd_phase", "``cmd_phase``")):
        row = [name]
        for corner in CORNERS:
            row += [timing(pads, corner, f"output_{group}_{edge}_edge_ns") for edge in ("rise", "fall")]
        rows.append(row)
    blocks.append(("output edges", table(f"Output edges at the pads, 10 to 90%, 8 pF (ns), {run}",
                                         ["pads", "rise, slow", "fall, slow", "rise, fast", "fall, fast"], rows)))

    def both(key):
        return [timing(pads, corner, key) for corner in CORNERS]

    rows = [["``cmd_in`` may change from", *both("cmd_in_earliest_change_ns")],
            ["``cmd_in`` may change until", *both("cmd_in_latest_change_ns")],
            ["``cmd_phase`` changes from", *both("cmd_phase_change_min_ns")],
            ["``cmd_phase`` changes until", *both("cmd_phase_change_max_ns")]]
    blocks.append(("command", table(
        f"Command interface, times after the rising ``clk_core`` edge at its pad (ns), {run}",
        ["figure", "slow", "fast"], rows)))

    recovery = []
    for item in report["slack"]:
        match = re.match(r"([-\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$", item["text"])
        if not match:
            raise DatasheetError(f"recovery item {item['name']} not parsed: '{item['text']}'")
        corner = item["name"].split("/")[-1].split("_")[0]
        start = "" if match.group(2) == "rst_n" else f", from {match.group(2).split('$')[0]}"
        recovery.append(f"{float(match.group(1)):.3f} ns ({'typical' if corner == 'typ' else corner}{start})")
    blocks.append(("reset", table(
        f"Reset, ``rst_n`` pad to the clear pins of the reset synchronizers (ns), {run}",
        ["figure", "slow", "fast"],
        [["latest arrival", *both("rst_n_to_synchronizers_ns")],
         [f"slack against the SDC's {crossing_bound:g} ns bound", *both("rst_n_max_delay_slack_ns")]])
        + f"\n\nIn {run}, the sign-off's recovery check reads a worst slack of"
        f" {', '.join(recovery)}."))

    rows = []
    for clock in ("clk_core", "rx_clk_a", "rx_clk_b"):
        row = [f"``{clock}``"]
        for corner in CORNERS:
            entry = clocks[corner]["clocks"][clock]
            row += [entry["max"], entry["spread"]]
        rows.append(row)
    for lane in ("0", "1"):
        row = [f"``tx_fclk{lane}``, at its pad"]
        for corner in CORNERS:
            row += [timing(pads, corner, f"tx_fclk{lane}_insertion_max_ns"), "one pad"]
        rows.append(row)
    row = ["``clk_core`` skew, worst derated pair less CRPR"]
    for corner in CORNERS:
        row += ["", clocks[corner]["pair"]["skew"] if clocks[corner]["pair"] else "from ``make clock-check``"]
    rows.append(row)
    blocks.append(("clocks", table(
        f"Clock insertion from the pad, latest arrival and late-arrival spread (ns), {run}",
        ["clock", "insertion, slow", "spread, slow", "insertion, fast", "spread, fast"], rows)))

    blocks.append(lane_skew_block(run, clocks))

    idle, workload = power["idle"], power["workload"]
    rows = []
    for name, entry in (("idle, ``test=idle``", idle), ("workload, ``test=workload``", workload)):
        start, end = entry["window"]
        rows.append([name, f"{start:.0f} to {end:.0f}", f"{entry['standard'][3]:.3f}", f"{entry['clock'][3]:.3f}",
                     f"{entry['macro'][3]:.3f}", f"{entry['pad'][3]:.3f}", f"{entry['total'][3]:.3f}",
                     f"{100.0 * entry['pad'][3] / entry['total'][3]:.1f}%"])
    ratio = 100.0 * idle["standard"][3] / workload["standard"][3]
    figures = report["figures"]
    blocks.append(("power", table(
        f"Power at the typical corner, final netlist (mW); SRAM macros and totals are estimates; {run}",
        ["run", "window (ns)", "standard cells", "of it clock network", "SRAM macros", "pads", "total",
         "pads' share"], rows)
        + f"\n\nIn {run}, the idle-to-full standard-cell power is {idle['standard'][3]:.3f} mW /"
        f" {workload['standard'][3]:.3f} mW = {ratio:.2f}%. The sign-off's power check reads"
        f" {figures['power_mw']:.1f} mW over the whole ``test=workload`` run of {figures['workload_ns']:,.0f} ns,"
        f" {figures['pad_power_mw']:.1f} mW ({100.0 * figures['pad_power_mw'] / figures['power_mw']:.1f}%) of it in"
        f" the pads and {figures['macro_power_mw']:.2f} mW in the SRAM macros (estimate)."))

    vdd, iovdd = voltages
    counts = {rail: int(timing(pads, "slow", key)) for rail, key in SUPPLY_PADS.items()}
    rows = []
    for name, entry in (("idle", idle), ("workload", workload)):
        core = (entry["standard"][3] + entry["macro"][3]) / vdd
        ring = entry["pad"][3] / iovdd
        rows.append([name, f"{core:.1f}", f"{core / counts['VDD']:.1f}", f"{ring:.1f}",
                     f"{ring / counts['IOVDD']:.1f}"])
    blocks.append(("supply currents", table(
        f"Mean supply currents, estimate (mA), {counts['VDD']} ``VDD`` pads at {vdd} V and {counts['IOVDD']}"
        f" ``IOVDD`` pads at {iovdd} V, {run}",
        ["run", "``VDD``, cells and SRAMs", "per ``VDD`` pad", "``IOVDD``, all pad power", "per ``IOVDD`` pad"],
        rows)))

    rows = [[f"``{rail}``", f"{float(drops[rail][0]):.2f}", drops[rail][2], drops[rail][1],
             f"``{drops[rail][3]}`` ({drops[rail][4]}, {drops[rail][5]})", str(counts[rail])]
            for rail in ("VDD", "VSS")]
    blocks.append(("ir drop", table(f"Static IR drop, sign-off, estimate, {run}",
                                    ["rail", "drop (%)", "drop (mV)", "limit (%)", "worst point", "pads"], rows)))

    rows = []
    for name, bench in zip(("RTL, sign-off bench", "final netlist, power-ratio simulation"), benches):
        rows.append([name, bench["waiting"][0], bench["longest"][0], bench["mean"][0], bench["mean"][1],
                     bench["lost"][1]])
    blocks.append(("throughput", table(
        f"Record interval under ``test=workload`` (core cycles), {run}",
        ["simulation", "with records waiting", "longest, backlog phase", "mean", "records", "words lost"], rows)
        + f"\n\nIn {run}, the sign-off's figure ``bench_record_cycles`` is {figures['bench_record_cycles']:.0f}."))

    rows = [[chain[0], f"``{chain[1]}``", f"``{chain[2]}``", f"``{chain[3]}``", chain[4]] for chain in chains]
    blocks.append(("scan chains", table(f"Scan chains, {run}", ["chain", "clock", "scan in", "scan out", "flops"],
                                        rows)))

    kinds = timing(pads, "slow", "scan_en_endpoint_kinds_max").split()
    kinds = ", ".join(f"{count} output ports" if kind == "port" else f"{count} ``{kind}`` pins"
                      for kind, count in zip(kinds[::2], kinds[1::2]))
    rows = [["latest, slow", timing(pads, "slow", "scan_en_settle_max_ns"),
             f"``{timing(pads, 'slow', 'scan_en_settle_max_pin')}``"],
            ["latest, fast", timing(pads, "fast", "scan_en_settle_max_ns"),
             f"``{timing(pads, 'fast', 'scan_en_settle_max_pin')}``"],
            ["earliest, fast", timing(pads, "fast", "scan_en_settle_min_ns"),
             f"``{timing(pads, 'fast', 'scan_en_settle_min_pin')}``"]]
    blocks.append(("scan enable", table(f"``scan_en`` from its pad to its endpoints (ns), {run}",
                                        ["arrival", "ns", "pin"], rows)
                   + f"\n\nIn {run}, the {timing(pads, 'slow', 'scan_en_endpoints_max')} endpoints are {kinds},"
                   f" and {timing(pads, 'slow', 'scan_en_settle_max_cells')} cells lie between the pad and the"
                   f" latest."))
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Every figure of the data sheet, from one build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--flow", type=pathlib.Path, default=ROOT / "build/flow/dcc_chip")
    parser.add_argument("--spef-slow", type=pathlib.Path, help="default: 6_final_slow.spef in --flow")
    parser.add_argument("--spef-fast", type=pathlib.Path, help="default: 6_final_fast.spef in --flow")
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build/signoff/dcc_chip")
    parser.add_argument("--power", type=pathlib.Path, default=ROOT / "build/power")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/datasheet")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/dcc_chip.func.sdc",
                        help="the level's func SDC")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--lane-skew", action="store_true",
                        help="print the lane skew block alone, from the clock check's reports in --flow")
    args = parser.parse_args()
    args.spef_slow = args.spef_slow or args.flow / "6_final_slow.spef"
    args.spef_fast = args.spef_fast or args.flow / "6_final_fast.spef"
    args.build.mkdir(parents=True, exist_ok=True)
    run = f"{args.run} at ``{args.commit}``"

    if args.lane_skew:
        try:
            name, body = lane_skew_block(run, clock_check(args))
        except DatasheetError as error:
            print(f"DATASHEET FAIL: {error}")
            return 1
        text = f".. datasheet: {name}\n\n{body}\n"
        (args.build / "lane_skew.rst").write_text(text)
        print(text)
        print(f"DATASHEET PASS: lane skew block written to {args.build / 'lane_skew.rst'}")
        return 0

    try:
        clocks = clock_check(args)
        report = signoff_report(args)
        drops = rail_drops(report)
        power = power_tables(args)
        vdd, iovdd = supply_voltages()
        rtl_bench = bench_figures(args.signoff / "bench" / "run.test=workload.log")
        netlist_bench = bench_figures(args.power / "sim_workload.log")
        chains = scan_chains(args)
        pads = pad_timing(args)
        blocks = write_blocks(run, pads, clocks, report, drops, power, (vdd, iovdd), (rtl_bench, netlist_bench),
                              chains, sdc_bound(args.sdc))
    except DatasheetError as error:
        print(f"DATASHEET FAIL: {error}")
        return 1

    text = "\n\n".join(f".. datasheet: {name}\n\n{body}" for name, body in blocks) + "\n"
    (args.build / "figures.rst").write_text(text)
    print(text)
    print(f"parasitics: slow {args.spef_slow}, fast {args.spef_fast}")
    print(f"DATASHEET PASS: every figure written to {args.build / 'figures.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
