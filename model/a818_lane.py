from collections import deque
from dataclasses import dataclass

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

# pixel formats
RGB888 = 0
YCBCR422 = 1
MONO8 = 2
MONO12 = 3
FORMAT_NAMES = {RGB888: "rgb888", YCBCR422: "ycbcr422", MONO8: "mono8", MONO12: "mono12"}

MAX_FRAME_BYTES = 2112
CONTAINER_HEADER_WORDS = 22
IDLE_GAP = 6

# header fields
F_CTL_LAST = 0x380000
F_CTL_OTHER = 0x300000


@dataclass
class TxConfig:
    format: int = RGB888
    pixels: int = 1920
    lines: int = 1080
    frame_bytes: int = 1920
    line_period: int = 0
    hdr_did: int = 0x44000000
    hdr_sid: int = 0x00000000
    hdr_type: int = 0x61000000
    hdr_xid: int = 0x0000FFFF


@dataclass
class RxConfig:
    format: int = RGB888
    pixels: int = 1920
    lines: int = 1080
    hdr_did: int = 0x44000000
    hdr_type: int = 0x61000000
    h_total: int = 1100
    h_sync: int = 22
    h_active_start: int = 0x060
    h_active_end: int = 0x420
    v_total: int = 1125
    v_sync: int = 5
    v_active_start: int = 0x029
    v_active_end: int = 0x461
    nco_nominal: int = 0x9810624E
    kp_shift: int = 10
    ki_shift: int = 7
    lock_window: int = 0x40
    lock_offset: int = 43875


# pixel packing

def line_bytes(fmt, pixels):
    if fmt == RGB888:
        return 3 * pixels
    if fmt == YCBCR422:
        return 2 * pixels
    if fmt == MONO8:
        return pixels
    return 3 * pixels // 2


def line_words(fmt, pixels):
    return (line_bytes(fmt, pixels) + 7) // 8


def beat_bytes(fmt, tdata):
    pixel0 = tdata & 0xFFFFFF
    pixel1 = (tdata >> 24) & 0xFFFFFF
    if fmt == RGB888:
        return bytes([pixel0 >> 16, (pixel0 >> 8) & 0xFF, pixel0 & 0xFF,
                      pixel1 >> 16, (pixel1 >> 8) & 0xFF, pixel1 & 0xFF])
    if fmt == YCBCR422:
        return bytes([(pixel0 >> 8) & 0xFF, pixel0 & 0xFF, (pixel1 >> 8) & 0xFF, pixel1 & 0xFF])
    if fmt == MONO8:
        return bytes([pixel0 & 0xFF, pixel1 & 0xFF])
    y0 = pixel0 & 0xFFF
    y1 = pixel1 & 0xFFF
    return bytes([y0 >> 4, ((y0 & 0xF) << 4) | (y1 >> 8), y1 & 0xFF])


def beat_from_bytes(fmt, data):
    if fmt == RGB888:
        pixel0 = (data[0] << 16) | (data[1] << 8) | data[2]
        pixel1 = (data[3] << 16) | (data[4] << 8) | data[5]
    elif fmt == YCBCR422:
        pixel0 = (data[0] << 8) | data[1]
        pixel1 = (data[2] << 8) | data[3]
    elif fmt == MONO8:
        pixel0 = data[0]
        pixel1 = data[1]
    else:
        pixel0 = (data[0] << 4) | (data[1] >> 4)
        pixel1 = ((data[1] & 0xF) << 8) | data[2]
    return (pixel1 << 24) | pixel0


def bytes_per_beat(fmt):
    return line_bytes(fmt, 2)


def pack_line(fmt, pixels, beats):
    data = b"".join(beat_bytes(fmt, tdata) for tdata in beats[:pixels // 2])
    size = 8 * line_words(fmt, pixels)
    data = data + bytes(size - len(data))
    return [int.from_bytes(data[8 * i:8 * i + 8], "big") for i in range(size // 8)]


def words_to_bytes(words64):
    return b"".join(word.to_bytes(8, "big") for word in words64)


def unpack_line(fmt, pixels, words64):
    data = words_to_bytes(words64)
    step = bytes_per_beat(fmt)
    return [beat_from_bytes(fmt, data[step * i:step * i + step]) for i in range(pixels // 2)]


# crc-32 of fibre channel, bit serial

def crc32_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc


def frame_crc(words32):
    data = b"".join(word.to_bytes(4, "big") for word in words32)
    return crc32_bytes(data) ^ 0xFFFFFFFF


# the CRC field goes low byte first, as the IEEE 802.3 FCS does, so the link word holds the value byte-swapped
def crc_link_word(words32):
    return int.from_bytes(frame_crc(words32).to_bytes(4, "little"), "big")


# 8b/10b code groups in the order abcdei and fghj, for running disparity negative and positive

SIX_BIT = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
FOUR_BIT = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_BIT_ALTERNATE = ("0111", "1000")
K28_SIX_BIT = ("001111", "110000")
K_FOUR_BIT = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

# the alternate D.x.7 avoids a run of five equal bits across the sub-blocks
ALTERNATE_AFTER_NEGATIVE = (17, 18, 20)
ALTERNATE_AFTER_POSITIVE = (11, 13, 14)

K_CODES = tuple([(y << 5) | 28 for y in range(8)] + [0xF7, 0xFB, 0xFD, 0xFE])


def control_name(byte):
    return f"K{byte & 0x1F}.{byte >> 5}"


def data_code(x, y):
    return (y << 5) | x


def disparity_after(bits, rd):
    ones = bits.count("1")
    zeros = len(bits) - ones
    if ones > zeros:
        return 1
    if zeros > ones:
        return -1
    if bits in ("000111", "0011"):
        return 1
    if bits in ("111000", "1100"):
        return -1
    return rd


def code_value(bits):
    return sum(int(bit) << i for i, bit in enumerate(bits))


def code_bits(value):
    return "".join(str((value >> i) & 1) for i in range(10))


def encode_bits(byte, control, rd):
    x = byte & 0x1F
    y = byte >> 5
    if control and byte not in K_CODES:
        raise ValueError(f"no control code {control_name(byte)}")
    if control and x == 28:
        six = K28_SIX_BIT[rd > 0]
    else:
        six = SIX_BIT[x][rd > 0]
    rd = disparity_after(six, rd)

    if control:
        four = K_FOUR_BIT[y][rd > 0]
    elif y == 7 and ((rd < 0 and x in ALTERNATE_AFTER_NEGATIVE) or (rd > 0 and x in ALTERNATE_AFTER_POSITIVE)):
        four = FOUR_BIT_ALTERNATE[rd > 0]
    else:
        four = FOUR_BIT[y][rd > 0]
    rd = disparity_after(four, rd)
    return six + four, rd


def build_code_tables():
    encode = {}
    decode = {}
    for rd in (-1, 1):
        for byte in range(256):
            for control in (False, True):
                if control and byte not in K_CODES:
                    continue
                bits, rd_out = encode_bits(byte, control, rd)
                code = code_value(bits)
                encode[(byte, control, rd)] = (code, rd_out)
                if (code, rd) in decode:
                    raise ValueError(f"code {bits} twice for disparity {rd}")
                decode[(code, rd)] = (byte, control, rd_out)
    return encode, decode


ENCODE, DECODE = build_code_tables()


def encode_char(byte, control, rd):
    return ENCODE[(byte, control, rd)]


@dataclass
class Char:
    byte: int
    control: bool
    error: str | None
    rd: int


def decode_char(code, rd):
    if (code, rd) in DECODE:
        byte, control, rd_out = DECODE[(code, rd)]
        return Char(byte, control, None, rd_out)
    if (code, -rd) in DECODE:
        byte, control, rd_out = DECODE[(code, -rd)]
        return Char(byte, control, "disparity", rd_out)

    # an invalid code still moves the running disparity by its sub-blocks
    bits = code_bits(code)
    rd_out = disparity_after(bits[6:], disparity_after(bits[:6], rd))
    return Char(0, False, "code", rd_out)


# link words and ordered sets

K28_5 = 0xBC
D21_3 = data_code(21, 3)
D21_4 = data_code(21, 4)
D21_5 = data_code(21, 5)
D21_6 = data_code(21, 6)
D21_7 = data_code(21, 7)
D22_1 = data_code(22, 1)
D22_2 = data_code(22, 2)

ORDERED_SETS = {
    "IDLE": (K28_5, D21_4, D21_5, D21_5),
    "SOFi3": (K28_5, D21_5, D22_2, D22_2),
    "SOFn3": (K28_5, D21_5, D22_1, D22_1),
    "EOFn": (K28_5, D21_4, D21_6, D21_6),
    "EOFt": (K28_5, D21_4, D21_3, D21_3),
    "EOFa": (K28_5, D21_4, D21_7, D21_7),
}
EOF_NAMES = ("EOFn", "EOFt", "EOFa")


def eof_second_form(name):
    first = ORDERED_SETS[name]
    return (first[0], D21_5, first[2], first[3])


def recognize_ordered_set(chars):
    if chars[0] != (K28_5, True) or any(control for _, control in chars[1:]):
        return None
    data = tuple(byte for byte, _ in chars[1:])
    for name, value in ORDERED_SETS.items():
        if data == value[1:]:
            return name
    for name in EOF_NAMES:
        if data == eof_second_form(name)[1:]:
            return name
    return None


def ordered_set_word(name):
    """The ordered set as a 32-bit word, K28.5 in bits 31:24."""
    value = 0
    for byte in ORDERED_SETS[name]:
        value = (value << 8) | byte
    return value


def word_chars(word32, control=False):
    chars = [((word32 >> (24 - 8 * k)) & 0xFF, False) for k in range(4)]
    if control:
        chars[0] = (chars[0][0], True)
    return chars


def encode_word(chars, rd):
    word = 0
    for k, (byte, control) in enumerate(chars):
        code, rd = encode_char(byte, control, rd)
        word |= code << (10 * k)
    return word, rd


def split_word(word40):
    return [(word40 >> (10 * k)) & 0x3FF for k in range(4)]


IDLE_WORD = encode_word([(byte, k == 0) for k, byte in enumerate(ORDERED_SETS["IDLE"])], -1)[0]


class Encoder:
    def __init__(self):
        self.rd = -1

    def ordered_set(self, name):
        chars = ORDERED_SETS[name]
        if name in EOF_NAMES and self.rd > 0:
            chars = eof_second_form(name)
        word, self.rd = encode_word([(byte, k == 0) for k, byte in enumerate(chars)], self.rd)
        return word

    def data(self, word32):
        word, self.rd = encode_word(word_chars(word32), self.rd)
        return word


# frames

@dataclass
class Frame:
    sof: str
    header: list
    payload: list
    eof: str

    def crc(self):
        return crc_link_word(self.header + self.payload)

    def data_words(self):
        return self.header + self.payload + [self.crc()]


def header_words(config, f_ctl, seq_id, seq_cnt, parameter):
    return [
        config.hdr_did & MASK32,
        config.hdr_sid & MASK32,
        (config.hdr_type & 0xFF000000) | f_ctl,
        ((seq_id & 0xFF) << 24) | ((config.hdr_type & 0xFF) << 16) | (seq_cnt & 0xFFFF),
        config.hdr_xid & MASK32,
        parameter & MASK32,
    ]


def container_header_payload(config, count):
    payload = [0] * CONTAINER_HEADER_WORDS
    payload[0] = count & MASK32
    payload[1] = ((config.lines & 0xFFFF) << 16) | (config.pixels & 0xFFFF)
    payload[2] = ((line_bytes(config.format, config.pixels) & 0xFFFF) << 16) | (config.format & 3)
    payload[3] = config.frame_bytes & 0xFFFF
    return payload


def split_payload(words64):
    words32 = []
    for word in words64:
        words32.append(word >> 32)
        words32.append(word & MASK32)
    return words32


def line_frame_offsets(config):
    size = 8 * line_words(config.format, config.pixels)
    return list(range(0, size, config.frame_bytes))


def container_frames(config, lines, count):
    frames = []
    seq_id = count & 0xFF
    last_line = len(lines) - 1 if len(lines) == config.lines else None
    frames.append(Frame("SOFi3", header_words(config, F_CTL_OTHER, seq_id, 0, 0),
                        container_header_payload(config, count), "EOFn"))

    for number, words64 in enumerate(lines):
        offsets = line_frame_offsets(config)
        for offset in offsets:
            first = offset // 8
            last = min(first + config.frame_bytes // 8, len(words64))
            final = number == last_line and offset == offsets[-1]
            f_ctl = F_CTL_LAST if final else F_CTL_OTHER
            parameter = (number << 16) | offset
            header = header_words(config, f_ctl, seq_id, len(frames), parameter)
            frames.append(Frame("SOFn3", header, split_payload(words64[first:last]), "EOFt" if final else "EOFn"))
    return frames


def frame_link_words(frame, encoder):
    words = [encoder.ordered_set(frame.sof)]
    words += [encoder.data(word) for word in frame.data_words()]
    words.append(encoder.ordered_set(frame.eof))
    return words


def encode_frames(frames, lead=IDLE_GAP, gap=IDLE_GAP, encoder=None):
    encoder = encoder or Encoder()
    words = [encoder.ordered_set("IDLE") for _ in range(lead)]
    for frame in frames:
        words += frame_link_words(frame, encoder)
        words += [encoder.ordered_set("IDLE") for _ in range(gap)]
    return words


# tx pixel input and framer

@dataclass
class InputLine:
    number: int
    words: list
    status: str


def input_lines(config, beats):
    per_line = config.pixels // 2
    lines = []
    current = []
    number = None
    discarding = False
    for tdata, tuser, tlast in beats:
        if tuser:
            if current:
                lines.append(InputLine(number, pack_line(config.format, config.pixels, current), "short"))
            current = []
            number = 0
            discarding = False
        elif number is None:
            continue
        elif discarding:
            # rest of a long line, up to its tlast
            discarding = not tlast
            continue

        current.append(tdata)
        if tlast or len(current) == per_line:
            full = len(current) == per_line
            status = "ok" if full and tlast else "long" if full else "short"
            lines.append(InputLine(number, pack_line(config.format, config.pixels, current), status))
            current = []
            number += 1
            discarding = status == "long"
    return lines


def transmit_frames(config, lines, first_count=0):
    # a line numbered 0 starts a container; lines past TX_LINES are not sent
    frames = []
    count = first_count
    container = []
    for line in lines + [None]:
        if (line is None or line.number == 0) and container:
            frames += container_frames(config, container, count)
            count += 1
            container = []
        if line is not None and line.number < config.lines:
            container.append(line.words)
    return frames


def line_frame_words(config):
    size = 8 * line_words(config.format, config.pixels)
    counts = []
    for offset in line_frame_offsets(config):
        payload = min(config.frame_bytes, size - offset)
        counts.append(1 + 6 + payload // 4 + 1 + 1)
    return counts


def pace_lines(ready, frame_words, period, core_mhz=125.0, link_mhz=106.25, header_frame_words=31):
    """Core cycle at which each line's first frame starts; line 0's is its container header frame.

    ready[n] is the core cycle in which line n's payload is complete and frame_words the link words of
    each line frame. The link sends one word per link cycle with six IDLEs after each frame, and the
    framer keeps ahead of it, so a frame starts once the link has finished the previous one.
    """
    ratio = core_mhz / link_mhz
    link_free = 0.0
    starts = []
    for number, ready_cycle in enumerate(ready):
        start = max(float(ready_cycle), link_free)
        if period and starts:
            start = max(start, starts[-1] + period)
        sizes = list(frame_words)
        if number == 0:
            sizes.insert(0, header_frame_words)
        starts.append(start)
        link_free = start + sum(size + IDLE_GAP for size in sizes) * ratio
    return starts


def transmit(config, beats, first_count=0, lead=IDLE_GAP):
    frames = transmit_frames(config, input_lines(config, beats), first_count)
    return frames, encode_frames(frames, lead=lead)


# link with bit offset and errors

def serialize(words40):
    bits = []
    for word in words40:
        bits += [(word >> i) & 1 for i in range(40)]
    return bits


def deserialize(bits):
    words = []
    for start in range(0, len(bits) - 39, 40):
        words.append(sum(bit << i for i, bit in enumerate(bits[start:start + 40])))
    return words


def link(words40, bit_offset=0, flips=(), filler=0):
    # flips are bit positions in the delayed stream
    bits = [filler] * bit_offset + serialize(words40)
    for position in flips:
        bits[position] ^= 1
    return deserialize(bits)


# receiver link side: alignment, decoding, ordered sets

COMMA_MASK = 0x7F
COMMAS = (code_value("0011111"), code_value("1100000"))
ACQUIRE_WORDS = 3
LOSS_ERRORS = 4
LOSS_WINDOW = 16


@dataclass
class ReceivedFrame:
    sof: str
    words: list
    end: str
    bad: bool


class LinkReceiver:
    def __init__(self, enable=True):
        self.enable = enable
        self.previous = 0
        self.sync = False
        self.offset = None
        self.candidate = None
        self.count = 0
        self.rd = -1
        self.index = 0
        self.error_words = deque()
        self.frame = None
        self.frames = []
        self.code_errors = 0
        self.disparity_errors = 0
        self.sync_losses = 0
        self.aborts = 0
        self.fifo = None
        self.entry = None

    def comma_position(self, window):
        for position in range(40):
            if (window >> position) & COMMA_MASK in COMMAS:
                return position
        return None

    def decode(self, word40):
        chars = []
        for code in split_word(word40):
            char = decode_char(code, self.rd)
            self.rd = char.rd
            chars.append(char)
        return chars

    def receive(self, word40):
        window = self.previous | (word40 << 40)
        self.previous = word40
        self.index += 1
        self.entry = None
        if self.sync:
            self.aligned(self.decode((window >> self.offset) & MASK40))
        else:
            self.hunt(window)
        if self.fifo is not None:
            self.fifo.link_word(self.entry)

    def hunt(self, window):
        position = self.comma_position(window)
        if position is not None and position != self.candidate:
            self.candidate = position
            self.count = 0
        if self.candidate is None:
            return

        chars = self.decode((window >> self.candidate) & MASK40)
        if any(char.error == "code" for char in chars):
            self.count = 0
        elif (chars[0].byte, chars[0].control) == (K28_5, True):
            self.count += 1
        if self.count == ACQUIRE_WORDS:
            self.sync = True
            self.offset = self.candidate
            self.error_words.clear()

    def lose_sync(self):
        self.sync = False
        self.candidate = None
        self.count = 0
        self.sync_losses += 1
        self.abort()

    def abort(self):
        if self.frame is not None:
            self.aborts += 1
            self.frame = None
            self.entry = ("abort",)

    def aligned(self, chars):
        codes = sum(char.error == "code" for char in chars)
        disparities = sum(char.error == "disparity" for char in chars)
        self.code_errors += codes
        self.disparity_errors += disparities
        error = codes + disparities > 0
        if error:
            self.error_words.append(self.index)
            while self.index - self.error_words[0] >= LOSS_WINDOW:
                self.error_words.popleft()
            if len(self.error_words) >= LOSS_ERRORS:
                self.lose_sync()
                return

        pairs = [(char.byte, char.control) for char in chars]
        name = None if error else recognize_ordered_set(pairs)
        if name in ("SOFi3", "SOFn3"):
            if self.frame is not None:
                # the frame that an SOF inside a frame starts is dropped too
                self.abort()
            elif self.enable:
                self.frame = ReceivedFrame(name, [], "", False)
                self.entry = ("sof", name)
        elif name == "IDLE":
            self.abort()
        elif name in EOF_NAMES:
            if self.frame is not None:
                self.frame.end = "abort" if name == "EOFa" else name
                self.frames.append(self.frame)
                self.frame = None
                self.entry = ("abort",) if name == "EOFa" else ("eof", name)
        elif self.frame is not None:
            # a word with an error or a control character inside a frame makes the frame bad
            bad = error or any(control for _, control in pairs)
            if bad:
                self.frame.bad = True
            value = 0
            for byte, _ in pairs:
                value = (value << 8) | byte
            self.frame.words.append(value)
            self.entry = ("data", value, bad)

    def receive_all(self, words40):
        for word in words40:
            self.receive(word)
        return self.frames


# receiver crossing FIFO

RX_FIFO_DEPTH = 16
RX_FIFO_LAG = 2
CORE_PER_LINK = 125.0 / 106.25


class RxFifo:
    """The receiver's FIFO from the link side to the core side, one entry a frame word.

    The link side offers at most one entry a link word and sees the core side's reads RX_FIFO_LAG link words
    late. The core side takes one entry a core cycle. A frame word that finds the FIFO full is dropped with the
    rest of its frame, and the frame ends with an abort entry once there is room. A frame whose SOF finds the
    FIFO full, or an abort entry still to be written, is dropped whole. No entry is ever overwritten.
    """

    def __init__(self, depth=RX_FIFO_DEPTH, lag=RX_FIFO_LAG):
        self.depth = depth
        self.entries = deque()
        self.written = 0
        self.taken = 0
        self.taken_seen = deque([0] * lag)
        self.dropping = True
        self.abort_pending = False
        self.most = 0
        self.cut_frames = 0
        self.dropped_frames = 0
        self.frame = None
        self.frames = []

    def full(self):
        seen = self.taken_seen[0] if self.taken_seen else self.taken
        return self.written - seen >= self.depth

    def link_word(self, entry):
        full = self.full()
        kind = entry[0] if entry is not None else None
        start = kind == "sof"
        end = kind in ("eof", "abort")
        word_write = entry is not None and not full and not self.abort_pending and (start or not self.dropping)
        if self.abort_pending and not full:
            self.push(("abort",))
            self.abort_pending = False
        elif entry is not None and not word_write and not self.dropping and not start:
            self.abort_pending = True
            self.cut_frames += 1
        if word_write:
            self.push(entry)
        if entry is not None:
            if start:
                self.dropping = not word_write
                self.dropped_frames += not word_write
            elif end:
                self.dropping = False
            elif not word_write:
                self.dropping = True
        self.taken_seen.append(self.taken)
        self.taken_seen.popleft()

    def push(self, entry):
        self.entries.append(entry)
        self.written += 1
        self.most = max(self.most, len(self.entries))

    def core_cycle(self):
        if not self.entries:
            return
        entry = self.entries.popleft()
        self.taken += 1
        kind = entry[0]
        if kind == "sof":
            self.frame = ReceivedFrame(entry[1], [], "", False)
        elif self.frame is None:
            return
        elif kind == "data":
            self.frame.words.append(entry[1])
            self.frame.bad = self.frame.bad or entry[2]
        else:
            self.frame.end = entry[1] if kind == "eof" else "abort"
            self.frames.append(self.frame)
            self.frame = None


def receive_through_fifo(config, words40, core_rate=CORE_PER_LINK, enable=True):
    """core_rate gives core cycles per link word, a number or one for each word."""
    receiver = LinkReceiver(enable)
    fifo = RxFifo()
    receiver.fifo = fifo
    rates = [core_rate] * len(words40) if isinstance(core_rate, (int, float)) else list(core_rate)
    cycles = 0.0
    for word, rate in zip(words40, rates):
        receiver.receive(word)
        cycles += rate
        while cycles >= 1.0:
            fifo.core_cycle()
            cycles -= 1.0
    while fifo.entries:
        fifo.core_cycle()
    deframer = Deframer(config)
    deframer.receive_all(fifo.frames)
    return receiver, fifo, deframer


# receiver core side: frame checks, sequence rules, lines

@dataclass
class ReceivedContainer:
    count: int
    seq_id: int
    lines: list
    state: list


class Deframer:
    def __init__(self, config):
        self.config = config
        self.words = line_words(config.format, config.pixels)
        self.container = None
        self.expected_line = 0
        self.expected_offset = 0
        self.lost = False
        self.containers = []
        self.counters = dict.fromkeys(
            ("RX_FRAMES", "CRC_ERRORS", "RX_HEADER_ERRORS", "RX_SEQUENCE_ERRORS", "RX_BAD_LINES"), 0)

    def check(self, frame):
        if frame.end == "abort":
            return "abort"
        if frame.bad or not frame.words or crc_link_word(frame.words[:-1]) != frame.words[-1]:
            return "crc"
        header = frame.words[:6]
        payload = frame.words[6:-1]
        if len(header) < 6:
            return "header"
        if header[0] != self.config.hdr_did or (header[2] >> 24) != (self.config.hdr_type >> 24):
            return "header"
        if frame.sof == "SOFi3" and len(payload) != CONTAINER_HEADER_WORDS:
            return "header"
        if frame.sof == "SOFn3":
            size = 4 * len(payload)
            if size == 0 or size > MAX_FRAME_BYTES or size % 8:
                return "header"
        return "good"

    def close_line(self, number, good):
        if self.container.state[number] is None:
            self.container.state[number] = good
            if not good:
                self.counters["RX_BAD_LINES"] += 1

    def end_container(self):
        # every line not yet closed gets its bad status, in order
        if self.container is not None:
            for number in range(self.config.lines):
                self.close_line(number, False)
        self.container = None

    def timeout(self):
        # no container arrival for two output frame periods and LOCK_WINDOW beats
        self.end_container()

    def receive(self, frame):
        outcome = self.check(frame)
        if outcome == "crc":
            self.counters["CRC_ERRORS"] += 1
        elif outcome == "header":
            self.counters["RX_HEADER_ERRORS"] += 1
        if outcome != "good":
            return
        self.counters["RX_FRAMES"] += 1

        seq_id = frame.words[3] >> 24
        if frame.sof == "SOFi3":
            self.end_container()
            lines = [bytearray(8 * self.words) for _ in range(self.config.lines)]
            self.container = ReceivedContainer(frame.words[6], seq_id, lines, [None] * self.config.lines)
            self.containers.append(self.container)
            self.expected_line = 0
            self.expected_offset = 0
            self.lost = False
            return

        if self.container is None:
            return
        if seq_id != self.container.seq_id:
            self.counters["RX_SEQUENCE_ERRORS"] += 1
            self.end_container()
            return
        self.line_frame(frame.words[5] >> 16, frame.words[5] & 0xFFFF, frame.words[6:-1])

    def line_frame(self, number, offset, payload):
        line = self.expected_line
        expected = self.expected_offset
        size = 4 * len(payload)
        in_order = number == line and offset == expected
        ahead = (number == line and offset > expected) or (number > line)
        fits = offset % 8 == 0 and offset + size <= 8 * self.words
        if number >= self.config.lines or not fits or not (in_order or ahead):
            self.counters["RX_SEQUENCE_ERRORS"] += 1
            return

        # lines that lost a frame
        if number > line:
            for skipped in range(line, number):
                self.close_line(skipped, False)
            self.lost = offset > 0
        elif offset > expected:
            self.lost = True

        data = b"".join(word.to_bytes(4, "big") for word in payload)
        self.container.lines[number][offset:offset + size] = data
        self.expected_line = number
        self.expected_offset = offset + size
        if self.expected_offset == 8 * self.words:
            self.close_line(number, not self.lost)
            self.expected_line = number + 1
            self.expected_offset = 0
            self.lost = False

    def receive_all(self, frames):
        for frame in frames:
            self.receive(frame)
        return self.containers


def container_beats(config, container):
    beats = []
    for number in range(config.lines):
        if container.state[number]:
            words64 = [int.from_bytes(container.lines[number][8 * i:8 * i + 8], "big") for i in range(line_words(config.format, config.pixels))]
            beats.append(unpack_line(config.format, config.pixels, words64))
        else:
            beats.append([0] * (config.pixels // 2))
    return beats


def receive(config, words40, enable=True):
    receiver = LinkReceiver(enable)
    deframer = Deframer(config)
    deframer.receive_all(receiver.receive_all(words40))
    return receiver, deframer


# timing regeneration

@dataclass
class TimingOutput:
    strobe: bool = False
    hsync: bool = False
    vsync: bool = False
    de: bool = False
    tvalid: bool = False
    tuser: bool = False
    tlast: bool = False
    line: int = -1
    beat: int = -1


class TimingGenerator:
    def __init__(self, config, enable=True):
        self.config = config
        self.enable = enable
        self.running = False
        self.phase = 0
        self.increment = config.nco_nominal
        self.integrator = 0
        self.h = 0
        self.v = 0
        self.in_window = False
        self.beats_since_container = 0
        self.output = TimingOutput()
        self.errors = []

    def frame_beats(self):
        return self.config.h_total * self.config.v_total

    def locked(self):
        return self.running and self.in_window

    def container_arrival(self):
        config = self.config
        if not self.enable:
            return
        stopped = not self.running
        if stopped:
            self.running = True
            self.phase = 0
            self.h = 0
            self.v = 0
            self.integrator = 0
            self.increment = config.nco_nominal
            self.in_window = False
        self.beats_since_container = 0

        # error wrapped into half a frame either side; a stopped raster starts at LOCK_OFFSET, unlocked
        frame = self.frame_beats()
        position = self.v * config.h_total + self.h
        error = (position - config.lock_offset + frame // 2) % frame - frame // 2
        self.errors.append(error)
        inside = abs(error) <= config.lock_window

        if stopped or (not self.in_window and not inside):
            offset = config.lock_offset % frame
            self.v, self.h = divmod(offset, config.h_total)
            self.integrator = 0
            self.increment = config.nco_nominal
            self.in_window = False
            return

        self.integrator += error
        increment = config.nco_nominal - (error << config.kp_shift) - (self.integrator << config.ki_shift)
        self.increment = min(max(increment, 0), MASK32)
        self.in_window = inside

    def step(self):
        config = self.config
        if not (self.enable and self.running):
            self.output = TimingOutput()
            return self.output

        total = self.phase + self.increment
        self.phase = total & MASK32
        if not total >> 32:
            self.output = TimingOutput(False, self.output.hsync, self.output.vsync, self.output.de)
            return self.output

        # strobe: show the current position, then advance
        h = self.h
        v = self.v
        de = config.h_active_start <= h < config.h_active_end and config.v_active_start <= v < config.v_active_end
        self.output = TimingOutput(
            strobe=True,
            hsync=h < config.h_sync,
            vsync=v < config.v_sync,
            de=de,
            tvalid=de,
            tuser=de and h == config.h_active_start and v == config.v_active_start,
            tlast=de and h == config.h_active_end - 1,
            line=v - config.v_active_start if de else -1,
            beat=h - config.h_active_start if de else -1,
        )
        self.h += 1
        if self.h == config.h_total:
            self.h = 0
            self.v = (self.v + 1) % config.v_total

        self.beats_since_container += 1
        if self.beats_since_container > 2 * self.frame_beats() + config.lock_window:
            self.running = False
            self.in_window = False
        return self.output
