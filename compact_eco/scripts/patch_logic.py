#!/usr/bin/env python3
"""Exhaustive check of the gate-level patch of revision 1.2 against the change it must make.

Usage: patch_logic.py PATCH.txt

Every gate of the patch is evaluated for every value of the released signals that it reads, and the nets
that it drives into released pins are compared with revision 1.2's intent, written here in terms of those
signals: the upper counter of CMD_ERRORS takes an event on an abort or on an accepted packet whose address
is read-only or unmapped, and bit 0 of status slot i is set when the window address plus i wraps to zero.
The released nets stand for these signals in the compact part's final netlist (net10405 is the inverted abort,
_18869_ the end of a packet, net10480 a failed CRC, net11410 a buffered copy of payload[0] and first_block the
window address bits 7:3). Whether they do is for the equivalence check of the patched database against
revision 1.2 resynthesized (make compact-eco-mapping-equiv), which this script does not replace.
"""
import itertools
import sys

FUNCTIONS = {
    "inv": lambda a: 1 - a,
    "buf4": lambda a: a,
    "nand2": lambda a, b: 1 - (a & b),
    "nor2": lambda a, b: 1 - (a | b),
    "mux2": lambda a0, a1, s: a1 if s else a0,
    "a21oi": lambda a1, a2, b1: 1 - ((a1 & a2) | b1),
}
DECODER = "u_core.u_cmd_decoder."
WRITABLE = {0x01, 0x02, 0x03, 0x04, 0x05, 0x07, 0x08, 0x0A} | set(range(0x10, 0x20))


def fail(message):
    print(f"patch_logic: FAIL {message}")
    sys.exit(1)


def read_patch(path):
    gates, moves = [], {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 4 and words[2] in FUNCTIONS:
            gates.append((words[1], words[2], words[3:]))
        elif words[0] == "pin" and len(words) == 4:
            moves[(words[1], words[2])] = words[3]
        else:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    return gates, moves


def evaluate(gates, values):
    values = dict(values)
    for net, kind, inputs in gates:
        missing = [name for name in inputs if name not in values]
        if missing:
            fail(f"gate {net} reads {missing[0]}, which is neither a released signal of the check nor driven earlier")
        values[net] = FUNCTIONS[kind](*(values[name] for name in inputs))
    return values


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip().splitlines()[2])
    gates, moves = read_patch(sys.argv[1])
    misses = 0

    # CMD_ERRORS EVENT
    counter_pins = [("_38392_", "A"), ("_39539_", "C")]
    for pin in counter_pins:
        if pin not in moves:
            fail(f"the patch does not move {pin[0]}/{pin[1]}")
    event_net = moves[counter_pins[0]]
    if moves[counter_pins[1]] != event_net:
        fail("the two pins of the abort event move to different nets")
    cases = 0
    for address, end, crc_bad, abort in itertools.product(range(256), (0, 1), (0, 1), (0, 1)):
        values = {f"{DECODER}payload[{16 + bit}]": (address >> bit) & 1 for bit in range(8)}
        values.update({"_18869_": end, "net10480": crc_bad, "net10405": 1 - abort})
        accepted = end & (1 - crc_bad)
        expected = 1 - (abort | (accepted & (address not in WRITABLE)))
        got = evaluate([g for g in gates if not g[0].startswith("r12_window") and not g[0].startswith("r12_status")],
                       values)
        cases += 1
        if got.get(event_net) != expected:
            misses += 1
            if misses <= 10:
                print(f"MISS event: address 0x{address:02X}, end {end}, CRC failed {crc_bad}, abort {abort}: "
                      f"{event_net} is {got.get(event_net)}, expected {expected}")
    print(f"event: {cases} cases of the write address, packet end, CRC and abort")

    # ID IN THE STATUS SLOTS
    cases = 0
    for slot in range(8):
        pin = (f"{DECODER}status_value[{16 * slot}]$_DFF_PN0_", "D")
        if pin not in moves:
            fail(f"the patch does not move {pin[0]}/{pin[1]}")
        for address, window_bit in itertools.product(range(256), (0, 1)):
            values = {f"{DECODER}payload[{bit}]": (address >> bit) & 1 for bit in range(3)}
            values["net11410"] = address & 1
            values.update({f"{DECODER}first_block[{bit}]": (address >> (3 + bit)) & 1 for bit in range(5)})
            values.update({f"{DECODER}window_value[{16 * other}]": 0 for other in range(8)})
            values[f"{DECODER}window_value[{16 * slot}]"] = window_bit
            expected = window_bit | int((address + slot) % 256 == 0)
            got = evaluate([g for g in gates if g[0].startswith(("r12_window", "r12_status"))], values)
            cases += 1
            if got.get(moves[pin]) != expected:
                misses += 1
                if misses <= 10:
                    print(f"MISS slot {slot}: address 0x{address:02X}, window bit {window_bit}: "
                          f"{moves[pin]} is {got.get(moves[pin])}, expected {expected}")
    print(f"ID: {cases} cases of the window address and window bit, eight slots")
    if misses:
        print(f"FAIL: {misses} cases differ from revision 1.2")
        sys.exit(1)
    print(f"PASS: the patch of {len(gates)} gates makes revision 1.2's event and ID bits")


if __name__ == "__main__":
    main()
