import struct
import sys

USAGE = "usage: $PYTHON compact_eco/scripts/same_layout.py FIRST SECOND (two DEF files or two GDS files)"

GDS_HEADER = b"\x00\x06\x00\x02"
BGNLIB, BGNSTR, STRNAME, ENDLIB = 0x01, 0x05, 0x06, 0x04
RECORD_NAMES = (
    "HEADER BGNLIB LIBNAME UNITS ENDLIB BGNSTR STRNAME ENDSTR BOUNDARY PATH SREF AREF TEXT LAYER DATATYPE WIDTH XY "
    "ENDEL SNAME COLROW TEXTNODE NODE TEXTTYPE PRESENTATION SPACING STRING STRANS MAG ANGLE UINTEGER USTRING REFLIBS "
    "FONTS PATHTYPE GENERATIONS ATTRTABLE STYPTABLE STRTYPE ELFLAGS ELKEY LINKTYPE LINKKEYS NODETYPE PROPATTR "
    "PROPVALUE BOX BOXTYPE PLEX BGNEXTN ENDEXTN TAPENUM TAPECODE STRCLASS RESERVED FORMAT MASK ENDMASKS LIBDIRSIZE "
    "SRFNAME LIBSECUR").split()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# DEF
# Only comment lines ahead of DIEAREA are skipped, where a writer puts its date and program.
def def_lines(path, skipped, index):
    header = True
    number = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if header and line.lstrip().startswith("DIEAREA"):
                header = False
            if header and line.lstrip().startswith("#"):
                skipped[index] += 1
                continue
            yield number, line
    yield number + 1, None


def show_line(number, line):
    return f"line {number} end of file" if line is None else f"line {number} {line.rstrip(chr(10))!r}"


def compare_def(first, second):
    skipped = [0, 0]
    compared = 0
    for (number_a, line_a), (number_b, line_b) in zip(def_lines(first, skipped, 0), def_lines(second, skipped, 1)):
        if line_a != line_b:
            fail(f"DEF differs: {first} {show_line(number_a, line_a)}; {second} {show_line(number_b, line_b)}")
        if line_a is None:
            break
        compared += 1
    print(f"same DEF: {first} and {second}, {compared} lines, {skipped[0]} and {skipped[1]} header comment lines "
          f"skipped")


# GDS
def records(data, name):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{name}: record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{name}: bad record length {length} at byte {position}")
        yield position, length, kind
        position += length
        if kind == ENDLIB:
            break
    yield position, 0, None


def describe_record(data, position, length, kind):
    if kind is None:
        return f"end of records, {len(data) - position} bytes after ENDLIB"
    name = RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else f"record 0x{kind:02x}"
    datatype = data[position + 3]
    payload = data[position + 4:position + length]
    if datatype == 6:
        value = payload.rstrip(b"\0").decode("ascii", "replace")
    elif datatype == 3:
        value = " ".join(str(number) for number in struct.unpack(f">{len(payload) // 4}i", payload)[:12])
    elif datatype == 2:
        value = " ".join(str(number) for number in struct.unpack(f">{len(payload) // 2}h", payload)[:12])
    else:
        value = payload[:24].hex()
    return f"{name} {value}".rstrip()


def compare_gds(first, second):
    data = []
    for path in (first, second):
        with open(path, "rb") as handle:
            data.append(handle.read())

    # Fast path: the timestamps that the first file's records show are blanked in both copies, so equal
    # copies mean equal record streams, since every byte outside those spans matches.
    blanked = [bytearray(data[0]), bytearray(data[1])]
    stamps = 0
    for position, length, kind in records(data[0], first):
        if kind in (BGNLIB, BGNSTR):
            for copy in blanked:
                copy[position + 4:position + length] = bytes(length - 4)
            stamps += 1
    if blanked[0] == blanked[1]:
        print(f"same GDS: {first} and {second}, {len(data[0])} bytes, {stamps} BGNLIB and BGNSTR time stamps skipped")
        return

    structure = "(library header)"
    count = 0
    for (position_a, length_a, kind_a), (position_b, length_b, kind_b) in zip(records(data[0], first),
                                                                              records(data[1], second)):
        count += 1
        record_a = data[0][position_a:position_a + length_a] if kind_a is not None else data[0][position_a:]
        record_b = data[1][position_b:position_b + length_b] if kind_b is not None else data[1][position_b:]
        same = record_a == record_b
        if kind_a in (BGNLIB, BGNSTR) and kind_a == kind_b and length_a == length_b:
            same = record_a[:4] == record_b[:4]
        if not same:
            fail(f"GDS differs at record {count} (byte {position_a} in {first}, byte {position_b} in {second}) "
                 f"in structure {structure}: {describe_record(data[0], position_a, length_a, kind_a)}; "
                 f"{describe_record(data[1], position_b, length_b, kind_b)}")
        if kind_a == STRNAME:
            structure = record_a[4:].rstrip(b"\0").decode("ascii", "replace")
        if kind_a is None:
            break
    fail(f"GDS files {first} and {second} differ, but no differing record was found")


if len(sys.argv) != 3:
    print(USAGE)
    sys.exit(1)
kinds = []
for path in sys.argv[1:]:
    try:
        with open(path, "rb") as handle:
            start = handle.read(4)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    kinds.append("GDS" if start == GDS_HEADER else "DEF")
if kinds[0] != kinds[1]:
    fail(f"{sys.argv[1]} is {kinds[0]} and {sys.argv[2]} is {kinds[1]}")
if kinds[0] == "GDS":
    compare_gds(sys.argv[1], sys.argv[2])
else:
    compare_def(sys.argv[1], sys.argv[2])
