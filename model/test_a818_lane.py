import random
import zlib

import pytest

import a818_lane as lane

FORMATS = list(lane.FORMAT_NAMES)


def code(byte, control, rd):
    return lane.code_bits(lane.encode_char(byte, control, rd)[0])


def small_tx(fmt=lane.RGB888, **fields):
    return lane.TxConfig(format=fmt, pixels=24, lines=3, frame_bytes=32, **fields)


def small_rx(fmt=lane.RGB888, **fields):
    return lane.RxConfig(format=fmt, pixels=24, lines=3, **fields)


def random_pixel(fmt, generator):
    bits = {lane.RGB888: 24, lane.YCBCR422: 16, lane.MONO8: 8, lane.MONO12: 12}[fmt]
    return generator.getrandbits(bits)


def container_beats(fmt, seed=1, lines=3, pixels=24):
    generator = random.Random(seed)
    beats = []
    for n in range(lines):
        for b in range(pixels // 2):
            tdata = (random_pixel(fmt, generator) << 24) | random_pixel(fmt, generator)
            beats.append((tdata, n == 0 and b == 0, b == pixels // 2 - 1))
    return beats


def beats_by_line(beats, pixels=24):
    data = [tdata for tdata, _, _ in beats]
    step = pixels // 2
    return [data[i:i + step] for i in range(0, len(data), step)]


def loop_through(fmt, bit_offset=0, flips=(), containers=1, trailing=8):
    tx = small_tx(fmt)
    beats = []
    for seed in range(containers):
        beats += container_beats(fmt, seed)
    frames, words = lane.transmit(tx, beats, lead=8)
    words += [lane.IDLE_WORD] * trailing
    receiver, deframer = lane.receive(small_rx(fmt), lane.link(words, bit_offset, flips))
    return beats, frames, words, receiver, deframer


# 8b/10b code groups typed in from the standard, in the order abcdei fghj

KNOWN_CODES = [
    (lane.K28_5, True, -1, "0011111010"),
    (lane.K28_5, True, 1, "1100000101"),
    (lane.D21_5, False, -1, "1010101010"),
    (lane.D21_5, False, 1, "1010101010"),
    (lane.D21_4, False, 1, "1010100010"),
    (lane.D21_4, False, -1, "1010101101"),
    (0x00, False, -1, "1001110100"),
    (0x00, False, 1, "0110001011"),
    (0x07, False, -1, "1110001011"),
    (0x07, False, 1, "0001110100"),
    (0xF1, False, -1, "1000110111"),
    (0xF1, False, 1, "1000110001"),
    (0xEB, False, -1, "1101001110"),
    (0xEB, False, 1, "1101001000"),
    (0x3C, True, -1, "0011111001"),
    (0xFC, True, -1, "0011111000"),
    (0xF7, True, -1, "1110101000"),
    (0xF7, True, 1, "0001010111"),
]


@pytest.mark.parametrize("byte, control, rd, expected", KNOWN_CODES)
def test_known_code_groups(byte, control, rd, expected):
    assert code(byte, control, rd) == expected


def test_code_table_properties():
    codes = {}
    for (byte, control, rd), (value, rd_out) in lane.ENCODE.items():
        bits = lane.code_bits(value)
        ones = bits.count("1")
        assert ones in (4, 5, 6)
        if ones != 5:
            assert (ones == 6) == (rd < 0)
        assert rd_out == (rd if ones == 5 else -rd)
        comma = control and byte in (0x3C, 0xBC, 0xFC)
        assert comma or ("11111" not in bits and "00000" not in bits)
        codes.setdefault(value, set()).add((byte, control))
    assert all(len(owners) == 1 for owners in codes.values())
    assert len(lane.ENCODE) == 2 * (256 + 12)


def test_commas_only_in_k28_1_5_7():
    with_comma = set()
    for (byte, control, rd), (value, _) in lane.ENCODE.items():
        if value & lane.COMMA_MASK in lane.COMMAS:
            with_comma.add(lane.control_name(byte) if control else byte)
    assert with_comma == {"K28.1", "K28.5", "K28.7"}


@pytest.mark.parametrize("rd", (-1, 1))
def test_all_data_bytes_round_trip(rd):
    for byte in range(256):
        value, rd_out = lane.encode_char(byte, False, rd)
        char = lane.decode_char(value, rd)
        assert (char.byte, char.control, char.error, char.rd) == (byte, False, None, rd_out)


def test_control_codes_round_trip():
    for rd in (-1, 1):
        for byte in lane.K_CODES:
            value, rd_out = lane.encode_char(byte, True, rd)
            char = lane.decode_char(value, rd)
            assert (char.byte, char.control, char.error, char.rd) == (byte, True, None, rd_out)


def test_decode_errors():
    # K28.5 of the wrong disparity, and a code with seven ones
    wrong = lane.decode_char(lane.encode_char(lane.K28_5, True, 1)[0], -1)
    assert (wrong.byte, wrong.control, wrong.error) == (lane.K28_5, True, "disparity")
    assert lane.decode_char(lane.code_value("1111111000"), -1).error == "code"


# ordered sets and running disparity

@pytest.mark.parametrize("rd", (-1, 1))
@pytest.mark.parametrize("name", lane.EOF_NAMES)
def test_idle_constant_after_every_eof(rd, name):
    encoder = lane.Encoder()
    encoder.rd = rd
    eof = encoder.ordered_set(name)
    assert encoder.rd == -1
    assert lane.decode_char(eof >> 10 & 0x3FF, 1).byte == (lane.D21_4 if rd < 0 else lane.D21_5)
    idles = [encoder.ordered_set("IDLE") for _ in range(4)]
    assert idles == [lane.IDLE_WORD] * 4
    assert encoder.rd == -1


def test_idle_word_value():
    expected = "0011111010" + "1010100010" + "1010101010" + "1010101010"
    value = sum(int(bit) << i for i, bit in enumerate(expected))
    assert lane.IDLE_WORD == value


@pytest.mark.parametrize("name", lane.EOF_NAMES)
def test_both_eof_forms_recognized(name):
    first = lane.ORDERED_SETS[name]
    second = lane.eof_second_form(name)
    for chars in (first, second):
        assert lane.recognize_ordered_set([(byte, k == 0) for k, byte in enumerate(chars)]) == name
    assert lane.recognize_ordered_set([(byte, False) for byte in first]) is None


def test_ordered_set_words():
    assert lane.ordered_set_word("IDLE") == 0xBC95B5B5
    assert lane.ordered_set_word("SOFi3") == 0xBCB55656
    assert lane.ordered_set_word("SOFn3") == 0xBCB53636
    assert lane.ordered_set_word("EOFn") == 0xBC95D5D5
    assert lane.ordered_set_word("EOFt") == 0xBC957575
    assert lane.ordered_set_word("EOFa") == 0xBC95F5F5


# EOFa of FC-FS in code groups abcdei fghj, from negative and from positive running disparity
FC_EOFA = {
    -1: ("0011111010", "1010100010", "1010101110", "1010100001"),
    1: ("1100000101", "1010101010", "1010101110", "1010100001"),
}


@pytest.mark.parametrize("rd", (-1, 1))
def test_eofa_is_fc_eofa(rd):
    encoder = lane.Encoder()
    encoder.rd = rd
    word = encoder.ordered_set("EOFa")
    assert tuple(lane.code_bits(code) for code in lane.split_word(word)) == FC_EOFA[rd]
    assert encoder.rd == -1


def test_eofdt_is_no_delimiter():
    eofdt = (lane.K28_5, lane.D21_4, lane.D21_4, lane.D21_4)
    assert lane.recognize_ordered_set([(byte, k == 0) for k, byte in enumerate(eofdt)]) is None


# crc

def test_crc_check_value():
    assert lane.crc32_bytes(b"123456789") ^ 0xFFFFFFFF == 0xCBF43926


def test_crc_equals_zlib():
    generator = random.Random(7)
    for length in (0, 1, 6, 28, 100):
        words = [generator.getrandbits(32) for _ in range(length)]
        data = b"".join(word.to_bytes(4, "big") for word in words)
        assert lane.frame_crc(words) == zlib.crc32(data)


def fault_case_frames():
    config = lane.TxConfig(pixels=16, lines=1, frame_bytes=48)
    beats = [(0x123456 * (b + 1) & 0xFFFFFFFFFFFF, b == 0, b == 7) for b in range(8)]
    return lane.transmit(config, beats, lead=0)


def test_crc_field_low_byte_first():
    # zlib.crc32 of the container header frame's 112 bytes is e9e5d686, so the link carries 86 d6 e5 e9
    frames, words = fault_case_frames()
    header = frames[0]
    data = b"".join(word.to_bytes(4, "big") for word in header.header + header.payload)
    assert len(data) == 112 and zlib.crc32(data) == 0xE9E5D686
    encoder = lane.Encoder()
    encoder.ordered_set("SOFi3")
    for word in header.header + header.payload:
        encoder.data(word)
    rd = encoder.rd
    chars = []
    for code in lane.split_word(words[1 + 28]):
        char = lane.decode_char(code, rd)
        rd = char.rd
        chars.append(char.byte)
    assert chars == [0x86, 0xD6, 0xE5, 0xE9]
    for frame in frames:
        data = b"".join(word.to_bytes(4, "big") for word in frame.header + frame.payload)
        assert frame.data_words()[-1] == int.from_bytes(zlib.crc32(data).to_bytes(4, "little"), "big")


def test_receiver_takes_standard_crc_order_only():
    frames, words = fault_case_frames()
    idles = [lane.IDLE_WORD] * lane.IDLE_GAP
    config = lane.RxConfig(pixels=16, lines=1)
    _, deframer = lane.receive(config, idles + words)
    assert deframer.counters["RX_FRAMES"] == 2 and deframer.counters["CRC_ERRORS"] == 0

    # the same frames with the CRC word sent high byte first
    swapped = []
    for frame in frames:
        copy = lane.Frame(frame.sof, frame.header, frame.payload, frame.eof)
        copy.crc = lambda value=lane.frame_crc(frame.header + frame.payload): value
        swapped.append(copy)
    _, deframer = lane.receive(config, idles + lane.encode_frames(swapped, lead=0))
    assert deframer.counters["RX_FRAMES"] == 0 and deframer.counters["CRC_ERRORS"] == 2


def test_fc_eofa_aborts_and_eofdt_makes_frame_bad():
    frames, _ = fault_case_frames()
    config = lane.RxConfig(pixels=16, lines=1)
    idles = [lane.IDLE_WORD] * lane.IDLE_GAP
    header = frames[0]
    aborted = lane.Frame(header.sof, header.header, header.payload, "EOFa")
    receiver, deframer = lane.receive(config, idles + lane.encode_frames([aborted] + frames[1:], lead=0))
    assert [frame.end for frame in receiver.frames] == ["abort", "EOFt"]
    assert deframer.counters["RX_FRAMES"] == 1 and not deframer.containers
    assert deframer.counters["CRC_ERRORS"] == deframer.counters["RX_HEADER_ERRORS"] == 0

    # EOFdt ahead of the EOFn is an ordered set inside the frame
    encoder = lane.Encoder()
    words = idles + [encoder.ordered_set(header.sof)] + [encoder.data(word) for word in header.data_words()]
    eofdt, encoder.rd = lane.encode_word([(lane.K28_5, True)] + [(lane.D21_4, False)] * 3, encoder.rd)
    words += [eofdt, encoder.ordered_set("EOFn")] + idles
    receiver, deframer = lane.receive(config, words)
    assert [frame.end for frame in receiver.frames] == ["EOFn"] and receiver.frames[0].bad
    assert deframer.counters["CRC_ERRORS"] == 1 and deframer.counters["RX_FRAMES"] == 0


# packing

def test_byte_order():
    assert lane.pack_line(lane.RGB888, 2, [0x445566112233]) == [0x1122334455660000]
    assert lane.pack_line(lane.YCBCR422, 2, [0x00CCDD00AABB]) == [0xAABBCCDD00000000]
    assert lane.pack_line(lane.MONO8, 2, [0x00002200_0011]) == [0x1122000000000000]
    assert lane.pack_line(lane.MONO12, 2, [0x000DEF000ABC]) == [0xABCDEF0000000000]


def test_line_sizes():
    assert lane.line_words(lane.RGB888, 1920) == 720
    assert [lane.line_bytes(fmt, 24) for fmt in FORMATS] == [72, 48, 24, 36]
    assert [lane.line_words(fmt, 24) for fmt in FORMATS] == [9, 6, 3, 5]
    assert lane.line_frame_words(lane.TxConfig()) == [489, 489, 489]


@pytest.mark.parametrize("fmt", FORMATS)
def test_pack_unpack_round_trip(fmt):
    for pixels in (2, 6, 24, 1920):
        beats = [tdata for tdata, _, _ in container_beats(fmt, seed=pixels, lines=1, pixels=pixels)]
        words = lane.pack_line(fmt, pixels, beats)
        assert len(words) == lane.line_words(fmt, pixels)
        assert lane.unpack_line(fmt, pixels, words) == beats


@pytest.mark.parametrize("fmt", (lane.YCBCR422, lane.MONO8, lane.MONO12))
def test_unused_input_bits_ignored(fmt):
    beats = [tdata for tdata, _, _ in container_beats(fmt, lines=1)]
    mask = {lane.RGB888: 0xFFFFFF, lane.YCBCR422: 0xFFFF, lane.MONO8: 0xFF, lane.MONO12: 0xFFF}[fmt]
    noisy = [tdata | ~((mask << 24) | mask) & ((1 << 48) - 1) for tdata in beats]
    assert lane.pack_line(fmt, 24, noisy) == lane.pack_line(fmt, 24, beats)


# pixel input rules

def test_input_line_rules():
    config = small_tx()
    beats = [(0x1, False, True)]
    beats += [(0x2, True, False)] + [(0x3, False, False)] * 4 + [(0x4, False, True)]
    beats += [(0x5, False, False)] * 12 + [(0x6, False, False), (0x7, False, True)]
    beats += [(0x8, False, False)] * 11 + [(0x9, True, False)] + [(0xA, False, False)] * 10 + [(0xB, False, True)]
    lines = lane.input_lines(config, beats)
    assert [(line.number, line.status) for line in lines] == [(0, "short"), (1, "long"), (2, "short"), (0, "ok")]
    assert lines[0].words == lane.pack_line(config.format, 24, [0x2, 0x3, 0x3, 0x3, 0x3, 0x4])
    assert lines[1].words == lane.pack_line(config.format, 24, [0x5] * 12)
    assert lines[3].words == lane.pack_line(config.format, 24, [0x9] + [0xA] * 10 + [0xB])


# framing

def test_frame_headers():
    config = small_tx()
    frames = lane.transmit_frames(config, lane.input_lines(config, container_beats(lane.RGB888)), first_count=300)
    assert [frame.sof for frame in frames] == ["SOFi3"] + ["SOFn3"] * 9
    assert [frame.eof for frame in frames] == ["EOFn"] * 9 + ["EOFt"]
    assert [frame.header[2] for frame in frames] == [0x61300000] * 9 + [0x61380000]
    assert [frame.header[3] for frame in frames] == [(300 % 256) << 24 | count for count in range(10)]
    assert [frame.header[5] for frame in frames[1:]] == [(n << 16) | offset for n in range(3) for offset in (0, 32, 64)]
    assert all(frame.header[:2] == [0x44000000, 0] and frame.header[4] == 0x0000FFFF for frame in frames)
    assert frames[0].header[5] == 0
    assert frames[0].payload[:4] == [300, (3 << 16) | 24, 72 << 16, 32]
    assert frames[0].payload[4:] == [0] * 18
    assert [len(frame.payload) for frame in frames] == [22] + [8, 8, 2] * 3


def test_header_register_fields():
    config = small_tx(lane.MONO12, hdr_did=0x22ABCDEF, hdr_sid=0x33123456, hdr_type=0x610000A5, hdr_xid=0x12345678)
    frames = lane.transmit_frames(config, lane.input_lines(config, container_beats(lane.MONO12)))
    assert frames[2].header == [0x22ABCDEF, 0x33123456, 0x61300000, 0x00A50002, 0x12345678, 32]
    assert frames[0].payload[2] == (36 << 16) | 3


def test_frame_link_words_and_gaps():
    config = small_tx()
    frames, words = lane.transmit(config, container_beats(lane.RGB888), lead=0)
    assert len(words) == sum(1 + len(frame.data_words()) + 1 + lane.IDLE_GAP for frame in frames)
    encoder = lane.Encoder()
    assert words[0] == encoder.ordered_set("SOFi3")
    position = 0
    for frame in frames:
        position += 1 + len(frame.data_words()) + 1
        assert words[position:position + lane.IDLE_GAP] == [lane.IDLE_WORD] * lane.IDLE_GAP
        position += lane.IDLE_GAP


def test_line_pacing():
    words = lane.line_frame_words(lane.TxConfig())
    link_words = sum(size + lane.IDLE_GAP for size in words)
    assert link_words == 1485
    assert link_words / 106.25 == pytest.approx(13.98, abs=0.005)

    period = 1851
    starts = lane.pace_lines([0] * 5, words, period)
    assert [b - a for a, b in zip(starts, starts[1:])] == [period] * 4
    unpaced = lane.pace_lines([0] * 5, words, 0)
    assert unpaced[2] - unpaced[1] == pytest.approx(link_words * 125 / 106.25)
    late = lane.pace_lines([0, 5000, 5100], words, period)
    assert late[1] == 5000 and late[2] == 5000 + period


# receiver

@pytest.mark.parametrize("fmt", FORMATS)
@pytest.mark.parametrize("bit_offset", (0, 1, 9, 10, 23, 39))
def test_frames_through_link(fmt, bit_offset):
    beats, frames, _, receiver, deframer = loop_through(fmt, bit_offset)
    assert receiver.sync and receiver.offset == bit_offset
    assert receiver.code_errors == receiver.disparity_errors == 0
    assert [frame.words for frame in receiver.frames] == [frame.data_words() for frame in frames]
    assert deframer.counters["RX_FRAMES"] == len(frames)
    assert deframer.containers[0].state == [True, True, True]
    assert lane.container_beats(small_rx(fmt), deframer.containers[0]) == beats_by_line(beats)


def test_two_containers_through_link():
    beats, frames, _, _, deframer = loop_through(lane.MONO12, 5, containers=2)
    assert [container.count for container in deframer.containers] == [0, 1]
    config = small_rx(lane.MONO12)
    received = lane.container_beats(config, deframer.containers[0]) + lane.container_beats(config, deframer.containers[1])
    assert received == beats_by_line(beats)


def bit_position(word_index, bit):
    return 40 * word_index + bit


def test_error_makes_bad_line():
    fmt = lane.RGB888
    beats, frames, words, _, _ = loop_through(fmt)

    # second frame of line 1
    target = frames[5]
    start = words.index(lane.Encoder().ordered_set("SOFi3"))
    index = start + sum(len(frame.data_words()) + 2 + lane.IDLE_GAP for frame in frames[:5]) + 8
    receiver, deframer = lane.receive(small_rx(fmt), lane.link(words, 0, [bit_position(index, 13)]))
    assert target.header[5] == (1 << 16) | 32
    assert receiver.code_errors + receiver.disparity_errors >= 1
    assert deframer.counters["CRC_ERRORS"] == 1
    assert deframer.counters["RX_BAD_LINES"] == 1
    assert deframer.containers[0].state == [True, False, True]
    expected = beats_by_line(beats)
    expected[1] = [0] * 12
    assert lane.container_beats(small_rx(fmt), deframer.containers[0]) == expected


def test_disparity_error_makes_frame_bad():
    fmt = lane.RGB888
    beats, frames, words, _, _ = loop_through(fmt)
    start = words.index(lane.Encoder().ordered_set("SOFi3"))
    index = start + len(frames[0].data_words()) + 2 + lane.IDLE_GAP + 8

    # the same byte from the other disparity column
    characters = lane.split_word(words[index])
    character = next(k for k, value in enumerate(characters) if lane.code_bits(value).count("1") != 5)
    sent = characters[character]
    other = next(lane.ENCODE[(byte, control, -rd)][0]
                 for (byte, control, rd), (value, _) in lane.ENCODE.items() if value == sent)
    words[index] ^= (sent ^ other) << (10 * character)
    receiver, deframer = lane.receive(small_rx(fmt), words)
    assert receiver.disparity_errors >= 1 and receiver.code_errors == 0
    assert [frame.words for frame in receiver.frames] == [frame.data_words() for frame in frames]
    assert deframer.counters["CRC_ERRORS"] == 1
    assert deframer.containers[0].state == [False, True, True]


def test_sync_loss_and_regain():
    fmt = lane.YCBCR422
    beats, frames, words, _, _ = loop_through(fmt, containers=2)
    second = [i for i, word in enumerate(words) if word == lane.Encoder().ordered_set("SOFi3")][1]

    # four error words within 16 in the IDLE gap ahead of the second container
    flips = [bit_position(second - 5 + k, 15) for k in range(4)]
    words = words[:second] + [lane.IDLE_WORD] * 4 + words[second:]
    receiver, deframer = lane.receive(small_rx(fmt), lane.link(words, 3, flips))
    assert receiver.sync_losses == 1
    assert receiver.sync
    assert [container.count for container in deframer.containers] == [0, 1]
    assert lane.container_beats(small_rx(fmt), deframer.containers[1]) == beats_by_line(beats)[3:]


def test_three_errors_keep_sync():
    words = [lane.IDLE_WORD] * 40
    flips = [bit_position(10 + 5 * k, 15) for k in range(3)] + [bit_position(30, 15)]
    receiver = lane.LinkReceiver()
    receiver.receive_all(lane.link(words, 0, flips))
    assert receiver.sync_losses == 0
    assert receiver.sync


def test_sync_loss_aborts_frame():
    fmt = lane.MONO8
    _, frames, words, _, _ = loop_through(fmt)
    start = words.index(lane.Encoder().ordered_set("SOFi3"))
    index = start + len(frames[0].data_words()) + 2 + lane.IDLE_GAP + 3
    flips = [bit_position(index + k, 15) for k in range(4)]
    receiver, deframer = lane.receive(small_rx(fmt), lane.link(words, 0, flips))
    assert receiver.sync_losses == 1 and receiver.aborts >= 1
    assert deframer.counters["CRC_ERRORS"] == 0
    assert deframer.containers[0].state == [False, True, True]


def test_acquisition_needs_three_commas():
    # the first word only fills the 80-bit window
    receiver = lane.LinkReceiver()
    receiver.receive_all([lane.IDLE_WORD] * 3)
    assert not receiver.sync
    receiver.receive(lane.IDLE_WORD)
    assert receiver.sync


def test_code_error_restarts_acquisition():
    invalid = (lane.IDLE_WORD & ~(0x3FF << 10)) | (lane.code_value("1111001010") << 10)
    words = [lane.IDLE_WORD] * 2 + [invalid] + [lane.IDLE_WORD] * 3
    receiver = lane.LinkReceiver()
    receiver.receive_all(words)
    assert not receiver.sync
    receiver.receive(lane.IDLE_WORD)
    assert receiver.sync


@pytest.mark.parametrize("rd", (-1, 1))
def test_comma_found_at_every_position(rd):
    comma = lane.encode_char(lane.K28_5, True, rd)[0]
    receiver = lane.LinkReceiver()
    for position in range(40):
        assert receiver.comma_position(comma << position) == position


@pytest.mark.parametrize("last, lost", ((25, True), (26, False)))
def test_loss_window_bounds(last, lost):
    words = [lane.IDLE_WORD] * 60
    flips = [bit_position(index, 15) for index in (10, 15, 20, last)]
    receiver = lane.LinkReceiver()
    receiver.receive_all(lane.link(words, 0, flips))
    assert receiver.disparity_errors + receiver.code_errors == 4
    assert receiver.sync_losses == int(lost)


def test_disabled_receiver_drops_frames():
    _, _, words, _, _ = loop_through(lane.RGB888)
    receiver, deframer = lane.receive(small_rx(), words, enable=False)
    assert receiver.frames == [] and deframer.counters["RX_FRAMES"] == 0


# receiver crossing FIFO

def long_frame_link(containers=1, fmt=lane.RGB888, pixels=128, lines=3):
    tx = lane.TxConfig(format=fmt, pixels=pixels, lines=lines, frame_bytes=3 * pixels)
    rx = lane.RxConfig(format=fmt, pixels=pixels, lines=lines)
    beats = []
    for seed in range(containers):
        beats += container_beats(fmt, seed, lines, pixels)
    frames, words = lane.transmit(tx, beats, lead=8)
    return rx, beats, frames, words + [lane.IDLE_WORD] * 8


def test_fifo_at_core_rate_passes_every_frame():
    rx, beats, frames, words = long_frame_link()
    _, fifo, deframer = lane.receive_through_fifo(rx, words)
    assert fifo.cut_frames == fifo.dropped_frames == 0
    assert fifo.most < lane.RX_FIFO_DEPTH
    assert [frame.words for frame in fifo.frames] == [frame.data_words() for frame in frames]
    assert deframer.counters["RX_FRAMES"] == len(frames)
    assert lane.container_beats(rx, deframer.containers[0]) == beats_by_line(beats, 128)


def test_full_fifo_cuts_frames_without_errors():
    rx, _, frames, words = long_frame_link()
    _, fifo, deframer = lane.receive_through_fifo(rx, words, core_rate=0.5)
    assert fifo.cut_frames == len(frames)
    assert fifo.most <= lane.RX_FIFO_DEPTH
    assert all(frame.end == "abort" for frame in fifo.frames)
    sent = [frame.data_words() for frame in frames]
    assert all(frame.words == sent[index][:len(frame.words)] for index, frame in enumerate(fifo.frames))
    counters = deframer.counters
    assert counters["RX_FRAMES"] == counters["CRC_ERRORS"] == counters["RX_HEADER_ERRORS"] == 0
    assert deframer.containers == []


def test_short_frames_pass_a_slower_core():
    tx = lane.TxConfig(format=lane.MONO8, pixels=16, lines=3, frame_bytes=8)
    rx = lane.RxConfig(format=lane.MONO8, pixels=16, lines=3)
    beats = container_beats(lane.MONO8, 3, 3, 16)
    frames, words = lane.transmit(tx, beats, lead=8)
    _, fifo, deframer = lane.receive_through_fifo(rx, words + [lane.IDLE_WORD] * 8, core_rate=0.7)
    assert fifo.cut_frames == fifo.dropped_frames == 0
    assert deframer.counters["RX_FRAMES"] == len(frames)
    assert lane.container_beats(rx, deframer.containers[0]) == beats_by_line(beats, 16)


def test_frame_meeting_a_full_fifo_at_its_sof_is_dropped_whole():
    fifo = lane.RxFifo(depth=4, lag=0)
    fifo.link_word(("sof", "SOFn3"))
    for value in range(3):
        fifo.link_word(("data", value, False))
    fifo.link_word(("data", 3, False))
    fifo.link_word(("eof", "EOFn"))
    assert fifo.cut_frames == 1 and fifo.abort_pending
    fifo.link_word(("sof", "SOFn3"))
    fifo.link_word(("data", 9, False))
    fifo.link_word(("eof", "EOFn"))
    assert fifo.dropped_frames == 1
    while fifo.entries:
        fifo.core_cycle()
    fifo.link_word(None)
    assert not fifo.abort_pending
    while fifo.entries:
        fifo.core_cycle()
    assert [(frame.words, frame.end) for frame in fifo.frames] == [([0, 1, 2], "abort")]


def test_receiver_recovers_once_the_core_clock_returns():
    rx, beats, frames, words = long_frame_link(containers=3)
    header = lane.Encoder().ordered_set("SOFi3")
    starts = [index for index, word in enumerate(words) if word == header]
    rates = [0.5 if index < starts[1] else lane.CORE_PER_LINK for index in range(len(words))]
    _, fifo, deframer = lane.receive_through_fifo(rx, words, core_rate=rates)
    assert fifo.cut_frames > 0
    assert deframer.counters["CRC_ERRORS"] == deframer.counters["RX_HEADER_ERRORS"] == 0
    assert [container.count for container in deframer.containers] == [1, 2]
    expected = beats_by_line(beats, 128)
    for container in deframer.containers:
        assert container.state == [True, True, True]
        assert lane.container_beats(rx, container) == expected[3 * container.count:3 * container.count + 3]


# frame checks and sequence rules

def received(frame):
    return lane.ReceivedFrame(frame.sof, frame.data_words(), frame.eof, False)


def reference_frames(fmt=lane.RGB888):
    config = small_tx(fmt)
    return lane.transmit_frames(config, lane.input_lines(config, container_beats(fmt)))


def run_deframer(frames, config=None):
    deframer = lane.Deframer(config or small_rx())
    for frame in frames:
        deframer.receive(frame)
    return deframer


def test_header_and_size_errors():
    frames = reference_frames()
    wrong_did = lane.Frame(frames[0].sof, [0x44000001] + frames[0].header[1:], frames[0].payload, "EOFn")
    wrong_type = lane.Frame(frames[0].sof, frames[0].header[:2] + [0x62300000] + frames[0].header[3:],
                            frames[0].payload, "EOFn")
    short_header = lane.Frame("SOFi3", frames[0].header, frames[0].payload[:21], "EOFn")
    big_line = lane.Frame("SOFn3", frames[1].header, [0] * 530, "EOFn")
    deframer = run_deframer([received(frame) for frame in (wrong_did, wrong_type, short_header, big_line)])
    assert deframer.counters["RX_HEADER_ERRORS"] == 4
    assert deframer.containers == []


def test_crc_error_and_abort():
    frames = reference_frames()
    bad_crc = received(frames[0])
    bad_crc.words[-1] ^= 1
    coded = received(frames[0])
    coded.bad = True
    aborted = received(frames[0])
    aborted.end = "abort"
    deframer = run_deframer([bad_crc, coded, aborted])
    assert deframer.counters["CRC_ERRORS"] == 2
    assert deframer.counters["RX_HEADER_ERRORS"] == 0
    assert deframer.containers == []


def test_line_frames_before_container_discarded():
    frames = reference_frames()
    deframer = run_deframer([received(frame) for frame in frames[1:4] + frames])
    assert len(deframer.containers) == 1
    assert deframer.containers[0].state == [True, True, True]


def test_sequence_rules():
    frames = [received(frame) for frame in reference_frames()]
    header, lines = frames[0], frames[1:]

    # a repeated frame, a lost frame in line 1, a frame past RX_LINES
    past = received(lane.Frame("SOFn3", lines[0].words[:5] + [3 << 16], lines[0].words[6:-1], "EOFn"))
    sequence = [header, lines[0], lines[0], lines[1], lines[2], lines[3], lines[5], past] + lines[6:]
    deframer = run_deframer(sequence)
    assert deframer.counters["RX_SEQUENCE_ERRORS"] == 2
    assert deframer.counters["RX_BAD_LINES"] == 1
    assert deframer.containers[0].state == [True, False, True]


def test_skipped_lines_closed_bad():
    frames = [received(frame) for frame in reference_frames()]
    deframer = run_deframer([frames[0], frames[1], frames[8], frames[9]])
    assert deframer.containers[0].state == [False, False, False]
    assert deframer.counters["RX_BAD_LINES"] == 3
    assert deframer.counters["RX_SEQUENCE_ERRORS"] == 0


def test_container_header_closes_remaining_lines():
    frames = [received(frame) for frame in reference_frames()]
    deframer = run_deframer(frames[:5] + frames)
    assert deframer.containers[0].state == [True, False, False]
    assert deframer.containers[1].state == [True, True, True]
    assert deframer.counters["RX_BAD_LINES"] == 2


def container_of(count, fmt=lane.RGB888):
    config = small_tx(fmt)
    lines = lane.input_lines(config, container_beats(fmt, seed=count))
    return [received(frame) for frame in lane.transmit_frames(config, lines, first_count=count)]


def corrupted(frame):
    bad = lane.ReceivedFrame(frame.sof, list(frame.words), frame.end, False)
    bad.words[-1] ^= 1
    return bad


def test_other_seq_id_ends_container():
    first, second, third = container_of(4), container_of(5), container_of(6)
    deframer = run_deframer([first[0]] + second[1:] + third)
    assert deframer.counters["RX_SEQUENCE_ERRORS"] == 1
    assert [container.count for container in deframer.containers] == [4, 6]
    assert deframer.containers[0].state == [False, False, False]
    assert deframer.containers[1].state == [True, True, True]


def test_timeout_ends_container():
    frames = container_of(0)
    deframer = run_deframer(frames[:4])
    deframer.timeout()
    deframer.receive(frames[4])
    assert deframer.containers[0].state == [True, False, False]
    assert deframer.counters["RX_BAD_LINES"] == 2
    assert deframer.counters["RX_SEQUENCE_ERRORS"] == 0


# directed cases of the protocol models

def test_line_entered_at_later_offset():
    frames = container_of(0)
    deframer = run_deframer([frames[0]] + frames[5:])
    assert deframer.containers[0].state == [False, False, True]
    assert deframer.counters["RX_BAD_LINES"] == 2


def test_container_header_after_line_without_frame():
    first, second = container_of(0), container_of(1)
    deframer = run_deframer([first[0], first[1], corrupted(first[2]), first[3]] + second)
    assert deframer.containers[0].state == [False, False, False]
    assert deframer.containers[1].state == [True, True, True]


def test_lost_container_header():
    containers = [container_of(count) for count in range(3)]
    sequence = [containers[0][0]] + [corrupted(frame) for frame in containers[0][1:]]
    sequence += containers[1][1:] + containers[2]
    deframer = run_deframer(sequence)
    assert [container.count for container in deframer.containers] == [0, 2]
    assert deframer.containers[0].state == [False, False, False]
    assert deframer.counters["RX_SEQUENCE_ERRORS"] == 1


def test_seq_id_wrap_without_container_header():
    first, later = container_of(0), container_of(256)
    deframer = run_deframer([first[0]])
    deframer.timeout()
    for frame in later[1:]:
        deframer.receive(frame)
    assert deframer.containers[0].state == [False, False, False]
    assert len(deframer.containers) == 1


def test_bad_frame_naming_committed_place():
    frames = container_of(0)
    misnamed = lane.ReceivedFrame("SOFn3", frames[1].words[:5] + [0] + frames[2].words[6:], "EOFn", False)
    deframer = run_deframer(frames[:2] + [misnamed] + frames[4:])
    assert deframer.counters["CRC_ERRORS"] == 1
    assert deframer.containers[0].state == [False, True, True]
    words = b"".join(word.to_bytes(4, "big") for word in frames[1].words[6:-1])
    assert deframer.containers[0].lines[0][:32] == words


# timing regeneration

def small_raster(**fields):
    values = dict(h_total=20, h_sync=3, h_active_start=4, h_active_end=16, v_total=10, v_sync=2, v_active_start=3,
                  v_active_end=6, nco_nominal=1 << 31, kp_shift=22, ki_shift=18, lock_window=2, lock_offset=45)
    values.update(fields)
    return small_rx(**values)


def test_nominal_beat_rate():
    rate = lane.RxConfig().nco_nominal / 2 ** 32 * 125e6
    assert rate == pytest.approx(74.25e6, rel=1e-8)
    timing = lane.TimingGenerator(lane.RxConfig())
    timing.container_arrival()
    strobes = sum(timing.step().strobe for _ in range(100000))
    assert strobes == pytest.approx(100000 * 0x9810624E / 2 ** 32, abs=1)


def test_raster_outputs():
    config = small_raster()
    timing = lane.TimingGenerator(config)
    timing.container_arrival()
    outputs = [output for output in (timing.step() for _ in range(2 * 200 * 2 + 1)) if output.strobe][:200]
    positions = [(config.lock_offset + k) % 200 for k in range(200)]
    for (v, h), output in zip((divmod(p, 20) for p in positions), outputs):
        assert output.hsync == (h < 3)
        assert output.vsync == (v < 2)
        assert output.de == (4 <= h < 16 and 3 <= v < 6)
        assert output.tuser == (h == 4 and v == 3)
        assert output.tlast == (h == 15 and 3 <= v < 6)
        assert output.line == (v - 3 if output.de else -1)


def test_outputs_hold_between_strobes():
    timing = lane.TimingGenerator(small_raster(nco_nominal=1 << 30))
    timing.container_arrival()
    previous = None
    for _ in range(400):
        output = timing.step()
        if not output.strobe and previous is not None:
            assert (output.hsync, output.vsync, output.de) == (previous.hsync, previous.vsync, previous.de)
            assert not output.tvalid
        previous = output


def arrivals(timing, period, count):
    for _ in range(count):
        timing.container_arrival()
        for _ in range(period):
            timing.step()


def test_jump_when_unlocked():
    timing = lane.TimingGenerator(small_raster())
    timing.h, timing.v = 7, 8
    timing.running = True
    timing.integrator = 5
    timing.container_arrival()
    assert (timing.v, timing.h) == divmod(45, 20)
    assert timing.integrator == 0 and not timing.locked()


@pytest.mark.parametrize("period", (396, 400, 403))
def test_loop_locks_to_containers(period):
    config = small_raster(lock_window=8)
    timing = lane.TimingGenerator(config)
    arrivals(timing, period, 80)
    assert timing.errors[0] == -45
    assert all(abs(error) <= 1 for error in timing.errors[-10:])
    assert timing.locked()
    rate = 2 ** 32 * 200 / period
    assert timing.increment == pytest.approx(rate, rel=0.003)


def test_locked_large_error_uses_loop():
    timing = lane.TimingGenerator(small_raster())
    arrivals(timing, 400, 5)
    assert timing.locked()
    timing.h += 5
    before = timing.increment
    timing.container_arrival()
    assert timing.errors[-1] == 5 and not timing.locked()
    assert timing.increment == before - (5 << 22) - (timing.integrator << 18)


def test_increment_limits():
    timing = lane.TimingGenerator(small_raster(lock_window=100, kp_shift=31))
    timing.running = True
    timing.v, timing.h = divmod(45 + 90, 20)
    timing.container_arrival()
    assert timing.increment == 0
    timing.v, timing.h = divmod(45 - 90, 20)
    timing.container_arrival()
    assert timing.increment == 2 ** 32 - 1


def test_error_wraps_into_half_frame():
    timing = lane.TimingGenerator(small_raster(lock_window=150))
    timing.running = True
    timing.in_window = True
    timing.v, timing.h = divmod((45 + 150) % 200, 20)
    timing.container_arrival()
    assert timing.errors[-1] == -50


@pytest.mark.parametrize("offset, locked", ((2, True), (3, False), (-2, True), (-3, False)))
def test_lock_window_edge(offset, locked):
    timing = lane.TimingGenerator(small_raster())
    arrivals(timing, 400, 3)
    timing.v, timing.h = divmod(45 + offset, 20)
    timing.container_arrival()
    assert timing.locked() == locked


@pytest.mark.parametrize("lock_offset", (0, 1, 45, 199))
def test_outputs_stop_without_containers(lock_offset):
    timing = lane.TimingGenerator(small_raster(lock_offset=lock_offset))
    arrivals(timing, 400, 3)
    assert timing.locked()
    timing.container_arrival()
    strobes = 0
    while strobes < 2 * 200 + 2:
        strobes += timing.step().strobe
    assert timing.running and timing.locked()
    while not timing.step().strobe:
        assert timing.running
    assert not timing.running and not timing.locked()
    assert timing.step() == lane.TimingOutput()


def test_stopped_raster_starts_at_lock_offset():
    timing = lane.TimingGenerator(small_raster(lock_offset=1))
    timing.container_arrival()
    assert (timing.v, timing.h) == (0, 1) and not timing.locked()
    for _ in range(2 * (2 * 200 + 2) + 2):
        timing.step()
    assert not timing.running
    timing.container_arrival()
    assert (timing.v, timing.h) == (0, 1) and not timing.locked()


def test_invalid_code_moves_disparity_by_sub_blocks():
    value = lane.code_value("1111001010")
    assert all((value, rd) not in lane.DECODE for rd in (-1, 1))
    assert lane.decode_char(value, -1).rd == 1
