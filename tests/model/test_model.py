import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import dcc_model as model

CASES = REPO / "tests" / "cases" / "model"
VECTOR_FILES = ["link_stream.hex", "expected_words.hex", "expected_counts.hex", "cmd_bits.hex", "expected_status.hex"]


def bits_of(groups):
    return [int(bit) for group in groups for bit in group]


def disparity(block):
    return 2 * block.count("1") - len(block)


def max_run(text):
    longest = run = 0
    previous = None
    for character in text:
        run = run + 1 if character == previous else 1
        previous = character
        longest = max(longest, run)
    return longest


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    count = values[0]
    assert len(values) == count + 1, f"{path.name}: count {count}, {len(values) - 1} values"
    return values[1:]


# 8B10B
@pytest.mark.parametrize("rd", [model.RD_NEGATIVE, model.RD_POSITIVE])
def test_round_trip_every_byte(rd):
    for byte in range(256):
        group, rd_end = model.encode_byte(byte, rd)
        assert model.decode_group(group, rd) == (model.SYMBOL_DATA, byte, rd_end)


def test_known_code_groups():
    # clause 36 tables, written out here by hand
    known = {
        (0x00, model.RD_NEGATIVE): "1001110100",
        (0x00, model.RD_POSITIVE): "0110001011",
        (0xB5, model.RD_NEGATIVE): "1010101010",
        (0x4A, model.RD_POSITIVE): "0101010101",
        (0xF1, model.RD_NEGATIVE): "1000110111",
        (0xEB, model.RD_POSITIVE): "1101001000",
        (0xFF, model.RD_NEGATIVE): "1010110001",
        (0x07, model.RD_NEGATIVE): "1110001011",
        (0x07, model.RD_POSITIVE): "0001110100",
        (0x7C, model.RD_NEGATIVE): "0011101100",
        (0xF4, model.RD_NEGATIVE): "0010110111",
        (0xEE, model.RD_POSITIVE): "0111001000",
        (0xEE, model.RD_NEGATIVE): "0111001110",
    }
    for (byte, rd), group in known.items():
        assert model.encode_byte(byte, rd)[0] == group, f"byte {byte:#04x} RD{'-+'[rd]}"
    assert model.encode_comma(model.RD_NEGATIVE) == ("0011111010", model.RD_POSITIVE)
    assert model.encode_comma(model.RD_POSITIVE) == ("1100000101", model.RD_NEGATIVE)


@pytest.mark.parametrize("rd", [model.RD_NEGATIVE, model.RD_POSITIVE])
def test_disparity_rules_of_every_group(rd):
    sign = 1 if rd == model.RD_NEGATIVE else -1
    groups = [model.encode_byte(byte, rd) for byte in range(256)] + [model.encode_comma(rd)]
    for group, rd_end in groups:
        six, four = group[:6], group[6:]
        assert disparity(six) in (0, 2 * sign), group
        rd_mid = model.sub_block_rd(six, rd)
        assert disparity(four) in (0, 2 * (1 if rd_mid == model.RD_NEGATIVE else -1)), group
        assert disparity(group) in (0, 2 * sign), group
        flipped = 1 - rd
        assert rd_end == (flipped if disparity(group) else rd), group
    for group, _ in groups[:256]:
        assert max_run(group) <= 4, group
    assert max_run(groups[256][0]) == 5


def test_groups_are_unique_and_decodable():
    for rd in (model.RD_NEGATIVE, model.RD_POSITIVE):
        assert len(model.DECODE_TABLES[rd]) == 256
    for group in model.DECODE_TABLES[0].keys() & model.DECODE_TABLES[1].keys():
        assert model.DECODE_TABLES[0][group][0] == model.DECODE_TABLES[1][group][0]
    assert model.decode_group(model.CODE_ERROR_GROUP, 0)[0] == model.SYMBOL_CODE_ERROR
    assert model.decode_group(model.CODE_ERROR_GROUP, 1)[0] == model.SYMBOL_CODE_ERROR


def test_pairs_keep_run_length_and_have_no_comma():
    for rd in (model.RD_NEGATIVE, model.RD_POSITIVE):
        for first in range(256):
            group, rd_mid = model.encode_byte(first, rd)
            for second in range(256):
                pair = group + model.encode_byte(second, rd_mid)[0]
                assert max_run(pair) <= 5
                assert not any(model.is_comma_pattern(pair[i:i + 7]) for i in range(14))


def test_wrong_column_is_disparity_error():
    for byte in range(256):
        for rd in (model.RD_NEGATIVE, model.RD_POSITIVE):
            group, rd_end = model.encode_byte(byte, 1 - rd)
            kind, decoded, rd_after = model.decode_group(group, rd)
            if group in model.DECODE_TABLES[rd]:
                assert kind == model.SYMBOL_DATA
            else:
                assert (kind, decoded, rd_after) == (model.SYMBOL_DISPARITY_ERROR, byte, rd_end)


def test_other_control_symbols_are_code_errors():
    k28_0 = ("0011110100", "1100001011")
    k28_1 = ("0011111001", "1100000110")
    k23_7 = ("1110101000", "0001010111")
    for group in k28_0 + k28_1 + k23_7:
        for rd in (model.RD_NEGATIVE, model.RD_POSITIVE):
            assert model.decode_group(group, rd)[0] == model.SYMBOL_CODE_ERROR


# RECEIVER
@pytest.mark.parametrize("offset", range(10))
@pytest.mark.parametrize("first_rd", [model.RD_NEGATIVE, model.RD_POSITIVE])
def test_comma_detection_at_every_offset(offset, first_rd):
    rng = random.Random(offset * 2 + first_rd)
    noise = [index % 2 for index in range(offset)]
    transmitter = model.LinkTransmitter(first_rd)
    data = [rng.randrange(256) for _ in range(20)]
    items = [("comma",)] + [("byte", byte) for byte in data] + [("comma",)]
    bits = noise + transmitter.bits(items)
    receiver = model.LinkReceiver()
    symbols = []
    for index, bit in enumerate(bits):
        symbol = receiver.push_bit(bit)
        if symbol is not None:
            symbols.append((index, symbol))
    assert symbols[0] == (offset + 9, (model.SYMBOL_COMMA, None))
    assert [symbol for _, symbol in symbols[1:-1]] == [(model.SYMBOL_DATA, byte) for byte in data]
    assert symbols[-1][1][0] == model.SYMBOL_COMMA
    assert receiver.realignments == 0


def test_realignment_to_last_comma():
    transmitter = model.LinkTransmitter()
    bits = transmitter.bits([("comma",)] * 3) + [1, 0, 1] + transmitter.bits([("comma",), ("frame", model.hit_frame(0xABC, 0x12)), ("comma",)])
    result = model.receive_link(2, bits)
    assert result.realignments == 1
    assert result.words == [model.hit_word(2, 0xABC, 0, 0x12)]


def test_nothing_before_first_comma():
    transmitter = model.LinkTransmitter()
    bits = transmitter.bits([("frame", model.hit_frame(1, 1)), ("code_error",), ("comma",), ("frame", model.hit_frame(2, 2))])
    result = model.receive_link(0, bits)
    assert result.words == [model.hit_word(0, 2, 0, 2)]
    assert result.line_errors == 0


# DEFRAMER
def run_link(items, link=0, masked=False):
    bits = model.LinkTransmitter().bits([("comma",)] * 2 + items + [("comma",)] * 2)
    return model.receive_link(link, bits, masked)


def test_hit_frames_back_to_back():
    frames = [("frame", model.hit_frame(data, data & 0xFF)) for data in (0x000, 0xFFF, 0x5A5)]
    result = run_link(frames, link=9)
    assert result.words == [model.hit_word(9, data, 0, data & 0xFF) for data in (0x000, 0xFFF, 0x5A5)]
    assert result.words[1] == 0x9FFF00FF
    assert result.line_errors == 0


@pytest.mark.parametrize("length", [1, 2])
def test_cut_frame(length):
    frame = model.hit_frame(0x321, 0x54)
    items = [("byte", byte) for byte in frame[:length]] + [("comma",), ("frame", frame)]
    result = run_link(items)
    assert result.words == [model.hit_word(0, 0x321, 0, 0x54)]
    assert result.line_errors == 1


@pytest.mark.parametrize("frame_type", [0x0] + list(range(0x3, 0x10)))
def test_bad_type(frame_type):
    items = [("frame", [frame_type << 4, 0x11, 0x22]), ("frame", model.hit_frame(0x001, 0x02))]
    result = run_link(items)
    assert result.words == [model.hit_word(0, 0x001, 0, 0x02)]
    assert result.line_errors == 1


def test_epoch_wrap_and_mismatch():
    items = [("frame", model.epoch_frame(0xFE, 0x7, 0x99))]
    items += [("frame", model.hit_frame(0x100, 0x01)), ("frame", model.epoch_frame(0xFF))]
    items += [("frame", model.hit_frame(0x200, 0x02)), ("frame", model.epoch_frame(0x00))]
    items += [("frame", model.hit_frame(0x300, 0x03)), ("comma",), ("frame", model.epoch_frame(0x01))]
    items += [("frame", model.hit_frame(0x400, 0x04))]
    result = run_link(items, link=4)
    assert [word & 0xFFFF for word in result.words] == [0xFE01, 0xFF02, 0x0003, 0x0104]
    assert [(word >> 16) & 0xFFF for word in result.words] == [0x100, 0x200, 0x300, 0x400]
    assert result.line_errors == 1
    assert result.epoch == 0x01


def test_matching_markers_count_nothing():
    items = [("frame", model.epoch_frame(value)) for value in range(1, 256)] + [("frame", model.epoch_frame(0))]
    result = run_link(items)
    assert result.line_errors == 0
    assert result.epoch == 0


def test_code_error_discards_until_comma():
    items = [("byte", 0x10), ("code_error",), ("frame", model.hit_frame(0x111, 0x11)), ("frame", model.epoch_frame(0x44))]
    items += [("comma",), ("frame", model.hit_frame(0x222, 0x22))]
    result = run_link(items)
    assert result.words == [model.hit_word(0, 0x222, 0, 0x22)]
    assert result.line_errors == 1


def test_disparity_error_discards_and_follows_group():
    items = [("frame", model.hit_frame(0x0AA, 0x01)), ("byte", 0x1F), ("disparity_error", 0x00)]
    items += [("frame", model.hit_frame(0x111, 0x11)), ("comma",), ("frame", model.hit_frame(0x222, 0x22))]
    bits = model.LinkTransmitter().bits([("comma",)] * 2 + items + [("comma",)] * 2)
    result = model.receive_link(0, bits, keep_symbols=True)
    kinds = [kind for kind, _ in result.symbols]
    assert kinds.count(model.SYMBOL_DISPARITY_ERROR) == 1
    assert model.SYMBOL_CODE_ERROR not in kinds
    assert result.words == [model.hit_word(0, 0x0AA, 0, 0x01), model.hit_word(0, 0x222, 0, 0x22)]
    assert result.line_errors == 1


def test_alignment_lost_after_four_code_errors():
    items = [("code_error",)] * 3 + [("frame", model.hit_frame(0x001, 0x01))] + [("code_error",)] * 3
    result = run_link(items)
    assert result.line_errors == 6
    bits = model.LinkTransmitter().bits([("comma",)] + [("code_error",)] * 6)
    lost = model.receive_link(0, bits)
    assert lost.line_errors == 4
    assert not lost.aligned
    bits = model.LinkTransmitter().bits([("comma",)] + [("code_error",)] * 4 + [("comma",), ("frame", model.hit_frame(7, 7))])
    again = model.receive_link(0, bits)
    assert again.aligned
    assert again.words == [model.hit_word(0, 7, 0, 7)]


def test_line_errors_saturate():
    items = [("frame", model.epoch_frame(0x80))] * 300
    assert run_link(items).line_errors == 255


def test_mask_discards_hits_but_counts_errors():
    items = [("frame", model.hit_frame(1, 1)), ("frame", model.epoch_frame(9)), ("frame", model.hit_frame(2, 2))]
    result = run_link(items, masked=True)
    assert result.words == []
    assert result.line_errors == 1
    assert result.epoch == 9


def test_lane_words_round_trip():
    rng = random.Random(3)
    bits = [[rng.randrange(2) for _ in range(40)] for _ in range(16)]
    words = model.lane_words(bits)
    assert model.split_lane_words(words) == bits
    one = [[0] * 4 for _ in range(16)]
    one[9][3] = 1
    assert model.lane_words(one) == [0, 1 << 25]


# LINK FIFO
def test_fifo_drops_when_full():
    arrivals = [(time, time) for time in range(600)]
    result = model.link_fifo(arrivals, drain_times=[1000 + time for time in range(600)])
    assert result.drops == 88
    assert result.words == list(range(512))
    assert result.high_water == 512


def test_fifo_without_drops_keeps_order():
    arrivals = [(3 * time, time) for time in range(1000)]
    result = model.link_fifo(arrivals, drain_times=[3 * time + 1 for time in range(1000)])
    assert result.drops == 0
    assert result.words == list(range(1000))
    assert result.high_water == 1


# OUTPUT STREAM
def test_output_format_and_parser():
    arrivals = [(cycle * 3, 0x10000000 * (cycle % 16) + cycle) for cycle in range(21)]
    half_words = model.pack_output(arrivals, flush_cycles=0x0020, epoch=0xBEEF, tail_cycles=40)
    records, errors = model.parse_output(half_words, epoch=0xBEEF)
    assert errors == []
    assert [record.count for record in records] == [8, 8, 5]
    assert [record.sequence for record in records] == [0, 1, 2]
    assert records[2].words[5:] == [0, 0, 0]
    merged = [word for per_link in model.hits_by_link(records) for word in per_link]
    assert sorted(merged) == sorted(word for _, word in arrivals)

    first = half_words.index(next(half for half in half_words if half))
    assert half_words[first] == 0xA800
    assert half_words[first + 1] == 0xBEEF
    tx0, tx1 = model.half_words_to_lanes(half_words)
    assert tx0[first] == 0x00 and tx1[first] == 0xA8
    assert tx0[first + 1] == 0xEF and tx1[first + 1] == 0xBE
    assert first % 2 == 0
    assert all(half == 0 for half in half_words[-20:])


def test_status_record_goes_first():
    registers = model.RegisterFile()
    status = model.status_record_words(registers, 0xFE)
    assert status[0] == 0x00FE0000 and status[2] == 0x0000DCC1 and status[3] == 0x00010000
    arrivals = [(cycle, 0x30000000 + cycle) for cycle in range(8)]
    half_words = model.pack_output(arrivals, status_requests=[(7, status)], tail_cycles=4)
    records, errors = model.parse_output(half_words)
    assert errors == []
    assert [record.kind for record in records] == [model.RECORD_STATUS, model.RECORD_DATA]
    assert records[0].words == status


def test_flush_timer():
    for flush in (0x0000, 0x0010, 0x0030):
        limit = max(16, flush)
        packer = model.RecordPacker(flush_cycles=flush)
        packer.step([0x10000001])
        for _ in range(limit - 1):
            packer.step()
        assert packer.open_hits
        packer.step()
        assert not packer.open_hits and len(packer.closed) + len(packer.records) == 1


def test_hit_with_flush_joins_and_restarts():
    packer = model.RecordPacker(flush_cycles=16)
    packer.step([1])
    for _ in range(15):
        packer.step()
    packer.step([2])
    assert packer.open_hits == [1, 2]
    assert packer.timer == 0


@pytest.mark.parametrize("damage", ["sequence", "fill", "fill_last", "type", "idle", "status"])
def test_parser_finds_errors(damage):
    registers = model.RegisterFile()
    records = [model.Record(model.RECORD_DATA, 2, 0, 0, model.data_record_words([5, 6])),
               model.Record(model.RECORD_STATUS, 8, 1, 0, model.status_record_words(registers, 0))]
    if damage == "sequence":
        records[1].sequence = 2
    elif damage == "fill":
        records[0].words[2] = 1
    elif damage == "fill_last":
        records[0].words[7] = 0x80000000
    elif damage == "type":
        records[0].kind = 0xB
    elif damage == "status":
        records[1].words[4] |= 0x01000000
    words = [0] + records[0].all_words() + [0] + records[1].all_words() + [0]
    half_words = model.words_to_half_words(words)
    if damage == "idle":
        half_words[20] = 0x0001
    assert model.parse_output(half_words)[1]


# COMMAND LINE
def crc_by_division(value, width):
    # remainder of value * x^8 divided by x^8 + x^2 + x + 1
    remainder = value << 8
    for bit in range(width + 7, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


def test_crc8_known_values():
    assert model.crc8(0x00, 0x0001) == 0x07
    assert model.crc8(0x00, 0x0002) == 0x0E
    assert model.crc8(0x00, 0x0000) == 0x00
    check = [int(bit) for character in b"123456789" for bit in format(character, "08b")]
    assert model.crc8_bits(check) == 0xF4
    rng = random.Random(8)
    cases = [(0x03, 0x00F0), (0x04, 0x0020), (0x05, 0x0000), (0xFF, 0xFFFF)]
    cases += [(rng.randrange(256), rng.randrange(65536)) for _ in range(200)]
    for address, data in cases:
        assert model.crc8(address, data) == crc_by_division((address << 16) | data, 24)


def test_stuffing_every_data_word():
    for address in (0x00, 0x03, 0x7F, 0xFF):
        for data in range(65536):
            packet = model.encode_packet(address, data)
            text = "".join(map(str, packet))
            assert "1111" not in text
            assert 33 <= len(packet) <= 43
            assert model.destuff(packet[1:]) == model.packet_payload(address, data)


def test_decode_of_encode():
    rng = random.Random(4)
    cases = [(address, data) for address in (0x03, 0xFF) for data in range(0, 65536, 7)]
    cases += [(rng.randrange(256), rng.randrange(65536)) for _ in range(2000)]
    samples = [1] * 4
    for address, data in cases:
        samples += model.encode_packet(address, data)
    events = model.decode_samples(samples + [1] * 4)
    assert [(event.kind, event.address, event.data) for event in events] == [("write", a, d) for a, d in cases]


def test_longest_packet():
    packet = model.encode_packet(0xFF, 0xFFFF, crc=0xFF)
    assert len(packet) == 43
    assert model.encode_packet(0x00, 0x0000) == [0] * 33


def test_trailing_stuff_bit_after_crc():
    address, data = next((a, d) for a in range(256) for d in range(256) if model.crc8(a, d) & 0xF == 0x7)
    packet = model.encode_packet(address, data)
    assert packet[-4:] == [1, 1, 1, 0]
    events = model.decode_samples([1] * 4 + packet + model.encode_packet(0x03, 0x1234) + [1] * 4)
    assert [event.kind for event in events] == ["write", "write"]


def test_abort_crc_error_and_start_rules():
    good = model.encode_packet(0x03, 0x5555)
    bad = model.encode_packet(0x03, 0x5555, crc=model.crc8(0x03, 0x5555) ^ 1)
    samples = [1, 1, 1] + good
    assert model.decode_samples(samples) == []
    samples = [1] * 4 + good[:12] + [1] * 6 + bad + [1] * 5 + good
    kinds = [event.kind for event in model.decode_samples(samples)]
    assert kinds == ["abort", "crc_error", "write"]
    registers = model.run_commands(samples)
    assert registers.read(model.ADDRESS_CMD_ERRORS) == 0x0101
    assert registers.read(model.ADDRESS_EPOCH) == 0x5555


# REGISTERS
def test_register_reset_values():
    registers = model.RegisterFile()
    expected = {0x00: 0xDCC1, 0x01: 0, 0x02: 0, 0x03: 0, 0x04: 0x0100, 0x05: 0, 0x06: 0, 0x07: 0, 0x08: 0, 0x09: 0}
    for address in range(256):
        assert registers.read(address) == expected.get(address, 0)


def test_register_writes():
    registers = model.RegisterFile()
    for address in (0x00, 0x06, 0x09, 0x0A, 0x20, 0xFF):
        registers.cycle(write=(address, 0xFFFF))
    assert registers.read(0x00) == 0xDCC1
    assert all(registers.read(address) == 0 for address in (0x06, 0x09, 0x0A, 0x20, 0xFF))
    registers.cycle(write=(0x01, 0xFFFF))
    assert registers.read(0x01) == 0x0003
    registers.cycle(write=(0x01, 0x0000))
    registers.cycle(write=(0x02, 0xA5A5))
    registers.cycle(write=(0x03, 0xFFFF))
    registers.cycle(write=(0x04, 0x0003))
    registers.cycle(write=(0x05, 0x0010))
    assert (registers.read(0x02), registers.read(0x03), registers.read(0x04), registers.read(0x05)) == (0xA5A5, 0xFFFF, 0x0003, 0)
    assert registers.flush_limit() == 16


def test_counters_saturate_and_clear():
    registers = model.RegisterFile()
    for _ in range(300):
        registers.cycle(crc_error=True, line_errors=[3], drops=[3], fill=600)
    registers.cycle(aborted=True)
    assert registers.read(0x07) == 0x01FF
    assert registers.read(0x13) == 0xFFFF
    assert registers.read(0x08) == 512
    registers.cycle(write=(0x13, 0), line_errors=[3, 4], drops=[3])
    assert registers.read(0x13) == 0
    assert registers.read(0x14) == 1
    registers.cycle(write=(0x07, 0x1234), crc_error=True, aborted=True)
    assert registers.read(0x07) == 0
    registers.cycle(write=(0x08, 0), fill=7)
    assert registers.read(0x08) == 0


def test_status_request_contents():
    registers = model.RegisterFile()
    registers.cycle(write=(0x03, 0x00F0))
    registers.cycle(crc_error=True)
    registers.cycle(write=(0x05, 0x00FC))
    words = registers.status_records[0]
    assert [word >> 16 for word in words] == [0xFC, 0xFD, 0xFE, 0xFF, 0x00, 0x01, 0x02, 0x03]
    assert words[4] == 0x0000DCC1
    assert words[7] == 0x000300F0
    registers.cycle(write=(0x05, 0x0003), aborted=True)
    assert registers.status_records[1][4] == 0x00070001
    assert registers.read(0x07) == 0x0101
    assert registers.status_records[1][2] == 0x00050000


# GENERATED VECTORS
def test_vectors_are_reproducible(tmp_path):
    script = REPO / "model" / "gen_vectors.py"
    for folder in ("first", "second"):
        subprocess.run([sys.executable, str(script), str(tmp_path / folder)], check=True)
    for name in VECTOR_FILES:
        assert filecmp.cmp(tmp_path / "first" / name, tmp_path / "second" / name, shallow=False), name
        assert filecmp.cmp(tmp_path / "first" / name, CASES / name, shallow=False), f"{name} differs from tests/cases/model"


def test_vector_files_agree_with_model():
    for name in VECTOR_FILES:
        assert (CASES / name).read_text().startswith("// generated by model/gen_vectors.py")
    lane = read_hex(CASES / "link_stream.hex")
    words = read_hex(CASES / "expected_words.hex")
    counts = read_hex(CASES / "expected_counts.hex")
    assert len(counts) == 16
    results = model.receive_links(model.split_lane_words(lane))
    assert [word for result in results for word in result.words] == words
    assert [result.line_errors for result in results] == counts
    assert all(result.realignments == 0 for result in results)
    assert any(counts) and all(count >> 8 == 0 for count in counts)

    samples = read_hex(CASES / "cmd_bits.hex")
    assert set(samples) == {0, 1}
    registers = model.run_commands(samples)
    assert registers.status_records == [read_hex(CASES / "expected_status.hex")]
    assert registers.read(model.ADDRESS_CMD_ERRORS) == 0x0101


def test_vector_stream_content():
    lane = read_hex(CASES / "link_stream.hex")
    bits_per_link = model.split_lane_words(lane)
    kinds = set()
    for link, bits in enumerate(bits_per_link):
        result = model.receive_link(link, bits, keep_symbols=True)
        symbols = [kind for kind, _ in result.symbols]
        kinds.update(symbols)
        assert symbols[:10] == [model.SYMBOL_COMMA] * 10
        assert symbols[-40:] == [model.SYMBOL_COMMA] * 40
        assert len(symbols) / max(len(result.words), 1) > 6
    assert {model.SYMBOL_CODE_ERROR, model.SYMBOL_DISPARITY_ERROR} <= kinds
    epochs = [(word >> 8) & 0xFF for word in read_hex(CASES / "expected_words.hex")]
    assert any(a == 0xFF and b == 0x00 for a, b in zip(epochs, epochs[1:]))
