#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RUNS = ("idle", "workload")
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
LARGE_SOURCE = 5_000_000  # bytes


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Standard-cell power of the testbench's idle run against its workload run, on a routed database.")
    parser.add_argument("database", help="routed OpenROAD database (.odb)")
    parser.add_argument("spef", help="SPEF of that database, or 'none' to extract it (or, unrouted, to estimate it)")
    parser.add_argument("--limit", type=float, default=20.0, help="highest idle/workload ratio in percent (20)")
    parser.add_argument("--min-activity", type=float, default=95.0,
                        help="lowest share of standard-cell signal pins whose activity agrees with the dump (95)")
    parser.add_argument("--build", default=str(ROOT / "build" / "power"), help="build folder (build/power)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--design", default="design.json",
                        help="design description whose bench runs on the netlist (design.json)")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each step in seconds (3600)")
    parser.add_argument("--sram", default=os.environ.get("SRAM_NAME", "RM_IHPSG13_2P_1024x32_c2_bm_bist"),
                        help="the kit's SRAM macro of the level (SRAM_NAME, else RM_IHPSG13_2P_1024x32_c2_bm_bist)")
    parser.add_argument("--activity", nargs=2, metavar=("IDLE_VCD", "WORKLOAD_VCD"),
                        help="dumps of an earlier simulation of the same database, instead of simulating")
    return parser.parse_args()


def run_step(name, command, log, timeout, env=None, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd or Path(log).parent, env=env, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise Failure(f"{name}: {command[0]} does not start: {error}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The step runs in its own process group, so that make's compilers stop with it.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{name}: time-out after {timeout} s, log {log}")
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{name}: exit code {process.returncode}, log {log}\n" + "\n".join(tail))
    print(f"{name}: {time.time() - start:.0f} s", flush=True)


def require_file(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"{what} is missing or empty: {path}")


# NETLIST AND CELL MODELS
def write_netlist(args, build):
    for name in ("netlist.v", "pins.tsv"):
        (build / name).unlink(missing_ok=True)
    env = dict(os.environ, POWER_DATABASE=str(Path(args.database).resolve()), POWER_BUILD=str(build),
               SRAM_NAME=args.sram)
    run_step("netlist", ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                         str(HERE / "netlist.tcl")], build / "netlist.log", args.timeout, env)
    require_file(build / "netlist.v", "netlist")
    require_file(build / "pins.tsv", "pin table")


def write_cell_models(args, build, kit):
    script = build / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n"
                      f"write_verilog -noattr {build}/cells.v\n")
    (build / "cells.v").unlink(missing_ok=True)
    env = dict(os.environ, TMPDIR="/tmp")
    run_step("cell models", ["yosys", "-q", "-l", str(build / "cells.log"), "-s", str(script)],
             build / "cells.out", args.timeout, env)
    require_file(build / "cells.v", "cell models")


# SIMULATION
def build_bench(args, build, kit):
    bench = json.loads((ROOT / args.design).read_text())["bench"]
    obj = build / "obj"
    shutil.rmtree(obj, ignore_errors=True)

    # Only the netlist and the testbench are dumped: cell, pad and SRAM models stay out.
    config = build / "trace.vlt"
    config.write_text("`verilator_config\n"
                      "lint_off\n"
                      f"tracing_off -file \"{build}/cells.v\"\n"
                      f"tracing_off -file \"{HERE}/pad_models.sv\"\n"
                      f"tracing_off -file \"{ROOT}/tests/unit/sg13g2_slgcp_1_model.sv\"\n"
                      f"tracing_off -file \"{kit}/*\"\n")
    sources = [str(config)] + [str(ROOT / name) for name in bench["files"]] + [
        str(HERE / "power_trace.sv"), str(build / "netlist.v"), str(build / "cells.v"),
        str(ROOT / "tests/unit/sg13g2_slgcp_1_model.sv"), str(HERE / "pad_models.sv"),
        f"{kit}/sg13g2_sram/verilog/{args.sram}.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    includes = [f"+incdir+{ROOT / name}" for name in bench["inc"]]
    run_step("verilate", ["verilator", "--cc", "--exe", "--main", "--timing", "--trace", "--trace-underscore",
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", "--Mdir", str(obj),
                          "--top-module", bench["top"], "-o", "bench", *includes, *sources],
             build / "verilate.log", args.timeout)

    # GCC had not finished the testbench's main coroutine, where all its tasks are inlined, after 30 minutes
    # at -O1, and takes two minutes at -O0. Every large generated file is therefore built without optimization,
    # and without the precompiled header, which GCC refuses at another optimization level.
    rules = [f"include V{bench['top']}.mk", "OPT_FAST = -O1"]
    for path in sorted(obj.glob("*.cpp")):
        if path.stat().st_size > LARGE_SOURCE and not path.name.endswith("__Slow.cpp"):
            target = path.with_suffix(".o").name
            rules += [f"{target}: private OPT_FAST = -O0",
                      f"{target}: private VK_PCH_I_FAST = -include V{bench['top']}__pch.h"]
    (obj / "power.mk").write_text("\n".join(rules) + "\n")
    run_step("compile", ["make", "-C", str(obj), "-f", "power.mk", f"-j{args.threads}"], build / "make.log",
             args.timeout)
    require_file(obj / "bench", "testbench binary")


def core_clock(args):
    design = json.loads((ROOT / args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1 or not clocks[0].get("period_ns"):
        raise Failure(f"{args.design}: no clk_core period")
    period = float(clocks[0]["period_ns"])

    # The bench runs at the design file's period and the power is read with the SDC of the same level
    sdcs = [ROOT / name for name in (design.get("flow") or {}).get("sdc") or [] if "func" in Path(name).name]
    if len(sdcs) != 1:
        raise Failure(f"{args.design}: no single func SDC in flow.sdc")
    match = re.search(r"create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)", sdcs[0].read_text())
    if not match:
        raise Failure(f"{sdcs[0]}: no clk_core clock")
    if abs(float(match.group(1)) - period) > 1e-6:
        raise Failure(f"{sdcs[0]}: clk_core period {match.group(1)} ns, the design file's {period:g} ns")
    return period, sdcs[0]


def simulate(args, build, run):
    trace = build / f"trace_{run}.vcd"
    trace.unlink(missing_ok=True)
    log = build / f"sim_{run}.log"
    run_step(f"simulate {run}", [str(build / "obj" / "bench"), f"+test={run}", f"+power_window={run}",
                                 f"+power_vcd={trace}", f"+period_ns={core_clock(args)[0]:g}"], log, args.timeout, cwd=ROOT)
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Failure(f"simulate {run}: the run does not end in BENCH PASS on the netlist, log {log}")
    return trace


# ACTIVITY
def read_pins(build):
    pins = []
    with open(build / "pins.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "net", "direction", "cell", "kind"]:
            raise Failure(f"pin table has an unknown header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Failure(f"pins.tsv line {number} is not parsed: {line.strip()}")
            pins.append(fields)
    if not any(kind == "standard" for *_fields, kind in pins):
        raise Failure("pin table holds no standard-cell pin")
    return pins


# Variables of a dump's header as {scoped name: (code, width, msb, lsb)}, and its timescale in ps
def read_header(handle, path):
    scales = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    variables = {}
    scope = []
    timescale = None
    tokens = []
    for line in handle:
        tokens += line.split()
        if not tokens or tokens[-1] != "$end":
            continue
        keyword = tokens[0]
        try:
            if keyword == "$scope":
                scope.append(tokens[2])
            elif keyword == "$upscope":
                scope.pop()
            elif keyword == "$timescale":
                text = "".join(tokens[1:-1])
                number = text.rstrip("afmnpsu")
                unit = text[len(number):]
                if unit not in scales or number not in ("1", "10", "100"):
                    raise Failure(f"{path}: timescale '{text}' is not parsed")
                timescale = int(number) * scales[unit]
            elif keyword == "$var":
                width = int(tokens[2])
                msb, lsb = width - 1, 0
                if len(tokens) == 7 and tokens[5].startswith("["):
                    bounds = tokens[5].strip("[]").split(":")
                    msb, lsb = int(bounds[0]), int(bounds[-1])
                variables[".".join(scope + [tokens[4]])] = (tokens[3], width, msb, lsb)
            elif keyword == "$enddefinitions":
                break
        except (IndexError, ValueError):
            raise Failure(f"{path}: header entry is not parsed: {' '.join(tokens)[:120]}")
        tokens = []
    else:
        raise Failure(f"{path}: no $enddefinitions, the dump is empty or cut short")
    if timescale is None:
        raise Failure(f"{path}: the header gives no timescale")
    return variables, timescale


def vcd_code(index):
    text = ""
    index += 1
    while index:
        index, digit = divmod(index - 1, 94)
        text += chr(33 + digit)
    return text


# Cuts the testbench's dump to its window and renames its nets to the database's pins, for read_vcd
def window_activity(trace, run, pins, output):
    if not trace.is_file() or trace.stat().st_size == 0:
        raise Failure(f"activity dump is missing or empty: {trace}")
    dut = "dcc_tb.dut."
    marker = f"dcc_tb.u_power_trace.{run}_window"
    with open(trace) as handle:
        variables, timescale = read_header(handle, trace)
        if marker not in variables:
            raise Failure(f"{trace}: no window marker {marker}")
        marker_code = variables[marker][0]
        clock_code = variables.get(dut + "clk_core", (None,))[0]
        widths = {code: width for code, width, _msb, _lsb in variables.values()}

        # dumped bits by net name, without the database's escapes
        bits = {}
        for name, (code, width, msb, lsb) in variables.items():
            if name.startswith(dut):
                net = name[len(dut):]
                if width == 1 and msb == lsb == 0:
                    bits[net] = (code, 0)
                else:
                    step = -1 if msb >= lsb else 1
                    for offset, index in enumerate(range(msb, lsb + step, step)):
                        bits[f"{net}[{index}]"] = (code, offset)

        # pins on each dumped bit
        nets = {}
        standard = found = 0
        missing = []
        for pin, net, _direction, _cell, kind in pins:
            source = bits.get(net.replace("\\", "")) if net else None
            if kind == "standard":
                standard += 1
                if source:
                    found += 1
                elif len(missing) < 5:
                    missing.append(f"{pin} on '{net}'")
            if source:
                nets.setdefault(source, []).append(pin)
        outputs = {source: index for index, source in enumerate(sorted(nets))}
        readers = {}
        for source in outputs:
            readers.setdefault(source[0], []).append(source)
        transitions = dict.fromkeys(outputs, 0)

        def bit_of(value, source):
            code, offset = source
            if len(value) < widths[code]:
                value = value.rjust(widths[code], value[0] if value[0] in "xXzZ" else "0")
            return value[offset].lower()

        values = {}
        start = end = now = None
        changes = []
        clock_edges = 0
        with open(output, "w") as out:
            out.write("$timescale 1ps $end\n$scope module power $end\n")
            for source, index in outputs.items():
                for pin in nets[source]:
                    out.write(f"$var wire 1 {vcd_code(index)} {pin} $end\n")
            out.write("$upscope $end\n$enddefinitions $end\n")

            def close_step():
                nonlocal start, end, clock_edges
                if now is None:
                    return
                if start is None:
                    for code, value in changes:
                        values[code] = value
                    if values.get(marker_code, "0")[-1] == "1":
                        start = now
                        out.write(f"#{round(start * timescale)}\n")
                        for source, index in outputs.items():
                            if source[0] not in values:
                                raise Failure(f"{trace}: {nets[source][0]} has no value as the window opens")
                            out.write(f"{bit_of(values[source[0]], source)}{vcd_code(index)}\n")
                    return
                lines = []
                for code, value in changes:
                    previous = values.get(code)
                    if code == clock_code and value[-1] == "1" and (previous or "0")[-1] != "1":
                        clock_edges += 1
                    values[code] = value
                    for source in readers.get(code, ()):
                        bit = bit_of(value, source)
                        if previous is None or bit_of(previous, source) != bit:
                            lines.append(f"{bit}{vcd_code(outputs[source])}\n")
                            transitions[source] += 1
                out.write(f"#{round(now * timescale)}\n")
                out.writelines(lines)
                if values[marker_code][-1] == "0":
                    end = now

            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                head = line[0]
                try:
                    if head == "#":
                        close_step()
                        if end is not None:
                            break
                        changes = []
                        now = int(line[1:])
                    elif head in "01xzXZ" and len(line) > 1:
                        changes.append((line[1:], head))
                    elif head in "bB":
                        value, code = line[1:].split()
                        changes.append((code, value))
                    elif head not in "rR":
                        raise ValueError
                except ValueError:
                    raise Failure(f"{trace}: body line {number} after the header is not parsed: {line[:80]}")
            else:
                close_step()
    if start is None:
        raise Failure(f"{trace}: the {run} window never opens")
    if end is None:
        raise Failure(f"{trace}: the {run} window never closes")
    counts = {pin.replace("\\", ""): transitions[source] for source, names in nets.items() for pin in names}
    return {"start_ns": start * timescale / 1000, "end_ns": end * timescale / 1000, "clock_edges": clock_edges,
            "standard_pins": standard, "standard_found": found, "missing": missing, "transitions": counts}


# POWER
def report_power(args, build, run):
    spef = "" if args.spef == "none" else str(Path(args.spef).resolve())
    env = dict(os.environ, POWER_ROOT=str(ROOT), POWER_BUILD=str(build), POWER_RUN=run, SRAM_NAME=args.sram,
               POWER_SDC=str(core_clock(args)[1]), POWER_DATABASE=str(Path(args.database).resolve()), POWER_SPEF=spef)
    results = build / f"power_{run}.tsv"
    others = build / f"other_activity_{run}.tsv"
    for path in (results, others):
        path.unlink(missing_ok=True)
    log = build / f"power_{run}.log"
    run_step(f"power {run}", ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                              str(HERE / "power.tcl")], log, args.timeout, env)
    require_file(results, "power results")
    if not others.is_file():
        raise Failure(f"power {run}: {others} is missing")

    fields = {}
    for line in results.read_text().splitlines():
        key, *values = line.split("\t")
        fields[key] = values
    absent = [key for key in ("parasitics", "standard_cells", "standard_pins", "annotated_pins", "standard",
                              "defaulted_cells", *GROUPS) if key not in fields]
    if absent:
        raise Failure(f"power {run}: {results} lacks {', '.join(absent)}")
    try:
        power = {
            "parasitics": fields["parasitics"][0],
            "cells": int(fields["standard_cells"][0]),
            "pins": int(fields["standard_pins"][0]),
            "annotated": int(fields["annotated_pins"][0]),
            "standard": [float(value) for value in fields["standard"]],
            "defaulted": (int(fields["defaulted_cells"][0]), float(fields["defaulted_cells"][1])),
            "groups": {name: [float(value) for value in fields[name]] for name in GROUPS},
        }
    except (ValueError, IndexError) as error:
        raise Failure(f"power {run}: {results} is not parsed: {error}")
    if len(power["standard"]) != 4 or any(len(values) != 4 for values in power["groups"].values()):
        raise Failure(f"power {run}: {results} does not give four components for every group")
    counts = [line.strip() for line in log.read_text(errors="replace").splitlines() if "pin activities" in line]
    if not counts:
        raise Failure(f"power {run}: read_vcd printed no annotation count, log {log}")
    power["read_vcd"] = counts[-1]
    power["unannotated"] = read_unannotated(build, run)
    return power


# Drivers whose nets have no parasitics, from report_parasitic_annotation
def read_unannotated(build, run):
    path = build / f"unannotated_{run}.txt"
    require_file(path, "parasitic annotation report")
    counts = []
    drivers = []
    for line in path.read_text().splitlines():
        if line.startswith("Found "):
            try:
                counts.append(int(line.split()[1]))
            except (IndexError, ValueError):
                raise Failure(f"{path}: '{line}' is not parsed")
        elif line.strip():
            drivers.append(line.strip().replace("\\", ""))
    if len(counts) != 2 or counts[0] != len(drivers):
        raise Failure(f"{path} is not parsed: counts {counts}, {len(drivers)} drivers listed")
    return {"drivers": drivers, "partial": counts[1]}


# Pins whose activity OpenSTA took from elsewhere than the dump, by whether it agrees with the dump
def check_other_activity(build, run, window):
    seconds = (window["end_ns"] - window["start_ns"]) * 1e-9
    agreeing = {"clock": 0, "constant": 0}
    disagreeing = []
    path = build / f"other_activity_{run}.tsv"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            pin, origin, density = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number} is not parsed: {line}")
        dumped = window["transitions"].get(pin)
        if dumped is not None and origin in agreeing:
            dumped_density = dumped / seconds
            if abs(dumped_density - density) <= 0.01 * max(density, dumped_density):
                agreeing[origin] += 1
                continue
        disagreeing.append((pin, origin, density, None if dumped is None else dumped / seconds))
    return agreeing, disagreeing


def measure(args, build):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    if not os.environ.get("PDK_ROOT") or not kit.is_dir():
        raise Failure("PDK_ROOT does not hold ihp-sg13g2")
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set")
    for tool in ("openroad", "yosys", "verilator", "make", "c++"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    require_file(args.database, "database")
    require_file(kit / "sg13g2_sram" / "verilog" / f"{args.sram}.v", "SRAM model")
    if args.spef != "none":
        require_file(args.spef, "SPEF")

    write_netlist(args, build)
    pins = read_pins(build)
    if args.activity:
        traces = dict(zip(RUNS, (Path(path).resolve() for path in args.activity)))
    else:
        write_cell_models(args, build, kit)
        build_bench(args, build, kit)
        traces = {run: simulate(args, build, run) for run in RUNS}

    windows = {}
    for run in RUNS:
        window = windows[run] = window_activity(traces[run], run, pins, build / f"activity_{run}.vcd")
        share = 100.0 * window["standard_found"] / window["standard_pins"]
        print(f"{run} window: {window['start_ns']:.1f} to {window['end_ns']:.1f} ns, {window['clock_edges']} "
              f"clk_core cycles; the dump has the nets of {window['standard_found']} of "
              f"{window['standard_pins']} standard-cell pins ({share:.2f}%)", flush=True)
        for text in window["missing"]:
            print(f"  not dumped: {text}")
        if window["clock_edges"] == 0 or window["end_ns"] - window["start_ns"] < 1000.0:
            raise Failure(f"{run} window is shorter than 1 us or has no clk_core edge")

    powers = {}
    for run in RUNS:
        power = powers[run] = report_power(args, build, run)
        if power["pins"] != windows[run]["standard_pins"]:
            raise Failure(f"power {run}: {power['pins']} standard-cell pins in the timer, "
                          f"{windows[run]['standard_pins']} in the pin table")
        power["agreeing"], power["disagreeing"] = check_other_activity(build, run, windows[run])
    return windows, powers, pins


def main():
    args = parse_arguments()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        windows, powers, pins = measure(args, build)
    except Failure as failure:
        print(f"FAIL: {failure}")
        print(f"POWER RATIO FAIL after {time.time() - start:.0f} s")
        return 1

    failures = []
    # An output on no net (a spare cell's) has no wire to annotate
    standard_outputs = {pin.replace("\\", "") for pin, net, direction, _cell, kind in pins
                        if kind == "standard" and direction == "OUTPUT" and net}
    print(f"database {Path(args.database).resolve()}, parasitics {powers['idle']['parasitics']}, SRAM {args.sram}")
    print(f"typical corner (typ_1p20V_25C); standard cells are the {powers['idle']['cells']} instances of LEF class "
          f"CORE, clock tree buffers and clock gates included, SRAM macros and pad cells left out")
    for run in RUNS:
        power = powers[run]
        window = windows[run]
        agreeing, disagreeing = power["agreeing"], power["disagreeing"]
        share = 100.0 * (power["annotated"] + sum(agreeing.values())) / power["pins"]
        internal, switching, leakage, total = (1e3 * value for value in power["standard"])
        groups = {name: 1e3 * values[3] for name, values in power["groups"].items()}
        print(f"{run}: {total:.3f} mW in standard cells over {window['start_ns']:.0f} to {window['end_ns']:.0f} ns "
              f"(internal {internal:.3f}, switching {switching:.3f}, leakage {leakage:.3f}); clock network "
              f"{groups['clock']:.3f} mW of it; left out: SRAM macros {groups['macro']:.3f} mW, "
              f"pads {groups['pad']:.3f} mW")
        print(f"{run}: activity agrees with the dump on {share:.2f}% of {power['pins']} standard-cell signal pins: "
              f"{power['annotated']} from the dump, {agreeing['clock']} the clock's and {agreeing['constant']} "
              f"constant, as dumped; {len(disagreeing)} otherwise ({power['read_vcd']})")
        origins = {}
        for pin, origin, density, dumped in disagreeing:
            origins.setdefault(origin, []).append((pin, density, dumped))
        for origin, items in sorted(origins.items()):
            pin, density, dumped = items[0]
            dumped_text = "not dumped" if dumped is None else f"{dumped:.3e}/s dumped"
            print(f"  {len(items)} pins with {origin} activity, e.g. {pin} at {density:.3e}/s, {dumped_text}")
        if disagreeing:
            cells, cells_power = power["defaulted"]
            print(f"  the {cells} cells with a pin of neither dumped, clock nor constant activity take "
                  f"{1e3 * cells_power:.4f} mW in all")
        if share < args.min_activity:
            failures.append(f"{run}: activity agrees with the dump on {share:.2f}% of standard-cell pins, "
                            f"below {args.min_activity:g}%")
        unannotated = [pin for pin in power["unannotated"]["drivers"] if pin in standard_outputs]
        print(f"{run}: {len(unannotated)} of {len(standard_outputs)} standard-cell outputs drive nets without "
              f"parasitics{', e.g. ' + unannotated[0] if unannotated else ''}; "
              f"{len(power['unannotated']['drivers'])} drivers in all, {power['unannotated']['partial']} partly")
        if len(unannotated) > 0.01 * len(standard_outputs):
            failures.append(f"{run}: {len(unannotated)} standard-cell outputs drive nets without parasitics")
        in_groups = sum(groups[name] for name in ("sequential", "combinational", "clock"))
        if abs(in_groups - total) > 0.005 * max(abs(in_groups), 1e-9):
            failures.append(f"{run}: the standard cells' {total:.4f} mW differ from the sequential, combinational "
                            f"and clock groups' {in_groups:.4f} mW")

    idle, workload = powers["idle"]["standard"][3], powers["workload"]["standard"][3]
    ratio = 100.0 * idle / workload if workload > 0.0 else float("inf")
    print(f"idle/workload: {1e3 * idle:.3f} mW / {1e3 * workload:.3f} mW = {ratio:.2f}% (limit {args.limit:g}%)")
    if ratio > args.limit:
        failures.append(f"ratio {ratio:.2f}% is above {args.limit:g}%")
    for text in failures:
        print(f"FAIL: {text}")
    print(f"POWER RATIO {'FAIL' if failures else 'PASS'} after {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
