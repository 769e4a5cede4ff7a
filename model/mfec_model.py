#!/usr/bin/env python3
import argparse
import os
import sys

FRAME_WORDS = 64
DATA_WORDS = 60
WORD_BYTES = 12
PAYLOAD_BYTES = 719
ENCODERS = 4
MESSAGE_SYMBOLS = 180
PARITY_SYMBOLS = 12
RING_SLOTS = 16
QUEUE_DEPTH = 16
QUIET_FRAMES = 20
COUNTER_LIMIT = 0xFFFF

# GF(256)

FIELD_POLYNOMIAL = 0x11D

EXPONENT = [0] * 510
LOGARITHM = [0] * 256
_element = 1
for _power in range(255):
    EXPONENT[_power] = _element
    EXPONENT[_power + 255] = _element
    LOGARITHM[_element] = _power
    _element <<= 1
    if _element & 0x100:
        _element ^= FIELD_POLYNOMIAL


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENT[LOGARITHM[a] + LOGARITHM[b]]


def alpha_power(power):
    return EXPONENT[power % 255]


# RS(192,180)

def generator_polynomial():
    """Coefficients of the product of (x - alpha^i) for i = 0 to 11, highest order first."""
    polynomial = [1]
    for root in range(PARITY_SYMBOLS):
        product = polynomial + [0]
        for index, coefficient in enumerate(polynomial):
            product[index + 1] ^= gf_multiply(coefficient, alpha_power(root))
        polynomial = product
    return polynomial


GENERATOR = generator_polynomial()


def evaluate(polynomial, x):
    result = 0
    for coefficient in polynomial:
        result = gf_multiply(result, x) ^ coefficient
    return result


def rs_encode(message):
    """Parity symbols of m(x) x^12 mod g(x). The x^191 term is message[0], the x^11 term parity[0]."""
    if len(message) != MESSAGE_SYMBOLS:
        raise ValueError(f"message has {len(message)} symbols, expected {MESSAGE_SYMBOLS}")
    parity = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ parity[0]
        parity = parity[1:] + [0]
        for index in range(PARITY_SYMBOLS):
            parity[index] ^= gf_multiply(feedback, GENERATOR[index + 1])
    return parity


def syndromes(codeword):
    return [evaluate(codeword, alpha_power(root)) for root in range(PARITY_SYMBOLS)]


# PRBS31 SCRAMBLER

def prbs_bits(count):
    bits = [1] * 31
    for index in range(31, count):
        bits.append(bits[index - 31] ^ bits[index - 28])
    return bits[:count]


def prbs_bytes():
    bits = prbs_bits(8 * PAYLOAD_BYTES)
    result = bytearray()
    for offset in range(0, len(bits), 8):
        value = 0
        for bit in range(8):
            value |= bits[offset + bit] << bit
        result.append(value)
    return bytes(result)


PRBS = prbs_bytes()


def scramble(payload):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError(f"payload has {len(payload)} bytes, expected {PAYLOAD_BYTES}")
    return bytes(value ^ key for value, key in zip(payload, PRBS))


# FRAME

def word_bytes(word):
    return word.to_bytes(WORD_BYTES, "little")


def bytes_word(data):
    return int.from_bytes(data, "little")


def codeword(frame_bytes, encoder):
    """Symbols of one encoder in frame order, lanes e, e+4 and e+8 of words 0 to 63."""
    return [frame_bytes[WORD_BYTES * word + encoder + 4 * step]
            for word in range(FRAME_WORDS)
            for step in range(3)]


def build_frame(sequence, payload):
    frame = bytearray(WORD_BYTES * FRAME_WORDS)
    frame[0] = sequence & 0xFF
    frame[1:1 + PAYLOAD_BYTES] = scramble(payload)

    for encoder in range(ENCODERS):
        message = codeword(frame, encoder)[:MESSAGE_SYMBOLS]
        for index, symbol in enumerate(rs_encode(message)):
            word = DATA_WORDS + index // 3
            lane = encoder + 4 * (index % 3)
            frame[WORD_BYTES * word + lane] = symbol

    return [bytes_word(frame[WORD_BYTES * word:WORD_BYTES * (word + 1)]) for word in range(FRAME_WORDS)]


def parse_frame(words):
    """Returns (sequence, payload, parity_ok) for 64 frame words before Gray mapping."""
    if len(words) != FRAME_WORDS:
        raise ValueError(f"frame has {len(words)} words, expected {FRAME_WORDS}")
    frame = b"".join(word_bytes(word) for word in words)
    parity_ok = all(not any(syndromes(codeword(frame, encoder))) for encoder in range(ENCODERS))
    return frame[0], scramble(frame[1:1 + PAYLOAD_BYTES]), parity_ok


# GRAY PAM4

GRAY_LEVEL = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}
LEVEL_GRAY = {level: bits for bits, level in GRAY_LEVEL.items()}


def pam4_map(word):
    result = 0
    for symbol in range(48):
        bits = (word >> (2 * symbol)) & 3
        result |= GRAY_LEVEL[bits] << (2 * symbol)
    return result


def pam4_unmap(levels):
    result = 0
    for symbol in range(48):
        level = (levels >> (2 * symbol)) & 3
        result |= LEVEL_GRAY[level] << (2 * symbol)
    return result


# GEARBOX

def fill_word(fill):
    return bytes_word(bytes([fill]) * WORD_BYTES)


def escape_word(fill):
    return bytes_word(bytes([fill ^ 0xFF]) * WORD_BYTES)


class Gearbox:
    """Live payload source. The call available(request) tells whether the ingress FIFO holds a
    word when the gearbox makes request number 0, 1, and so on. Without it a word is always
    available until the words run out."""

    def __init__(self, words, fill=0x00, available=None):
        self.words = iter(words)
        self.fill = fill
        self.available = available
        self.request = 0
        self.held = None
        self.buffer = bytearray()
        self.fill_words = 0
        self.escape_words = 0

    def next_slot(self):
        request = self.request
        self.request += 1

        # escaped word stays at the FIFO head until its second slot
        if self.held is not None:
            word = self.held
            self.held = None
            return word

        if self.available is not None and not self.available(request):
            word = None
        else:
            word = next(self.words, None)
        if word is None:
            self.fill_words += 1
            return fill_word(self.fill)

        if word in (fill_word(self.fill), escape_word(self.fill)):
            self.held = word
            self.escape_words += 1
            return escape_word(self.fill)
        return word

    def next_payload(self):
        while len(self.buffer) < PAYLOAD_BYTES:
            self.buffer += word_bytes(self.next_slot())
        payload = bytes(self.buffer[:PAYLOAD_BYTES])
        del self.buffer[:PAYLOAD_BYTES]
        return payload

    def restart(self):
        self.held = None
        self.buffer = bytearray()


class StreamUnpacker:
    """Far end of the byte stream: payloads of consecutive live frames in, camera words out."""

    def __init__(self, fill=0x00):
        self.fill = fill
        self.buffer = bytearray()
        self.escaped = False
        self.fill_words = 0
        self.escape_words = 0

    def push(self, payload):
        self.buffer += payload
        words = []
        while len(self.buffer) >= WORD_BYTES:
            word = bytes_word(self.buffer[:WORD_BYTES])
            del self.buffer[:WORD_BYTES]
            if self.escaped:
                self.escaped = False
                words.append(word)
            elif word == fill_word(self.fill):
                self.fill_words += 1
            elif word == escape_word(self.fill):
                self.escaped = True
                self.escape_words += 1
            else:
                words.append(word)
        return words


def unpack_stream(payloads, fill=0x00):
    unpacker = StreamUnpacker(fill)
    words = []
    for payload in payloads:
        words += unpacker.push(payload)
    return words


# REPLAY SCHEDULER

class ReplayScheduler:
    """Frame decisions at transaction level, starting as just after reset release (quiet time)."""

    def __init__(self, quiet_frames=QUIET_FRAMES):
        self.quiet_frames = quiet_frames
        self.counters = dict.fromkeys(
            ["frames_live", "frames_replay", "frames_resend", "acks", "naks", "msg_dropped",
             "nak_duplicate"], 0)
        self.restart()

    def restart(self):
        self.quiet = self.quiet_frames
        self.oldest = 0
        self.count = 0
        self.next_sequence = 0
        self.queue = []
        for name in self.counters:
            self.counters[name] = 0

    def count_event(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)

    def unacknowledged(self, sequence):
        return (sequence - self.oldest) % 256 < self.count

    # Quiet time needs no check of its own here. The window stays empty until frame 0 is
    # decided, so every ACK and NAK in quiet time is already out of window.
    def ack(self, sequence):
        if not self.unacknowledged(sequence):
            self.count_event("msg_dropped")
            return False
        released = (sequence - self.oldest) % 256 + 1
        self.oldest = (sequence + 1) % 256
        self.count -= released
        self.count_event("acks")
        return True

    # A NAK taken at a decision edge is checked against the queue from before that edge, so it
    # is modelled as a NAK just ahead of the decision. An entry in the queue whose frame is still
    # in the window is never an acknowledged one.
    def nak(self, sequence):
        if not self.unacknowledged(sequence):
            self.count_event("msg_dropped")
            return False
        if sequence in self.queue:
            self.count_event("msg_dropped")
            self.count_event("nak_duplicate")
            return False
        if len(self.queue) >= QUEUE_DEPTH:
            raise RuntimeError("replay queue overflow")
        self.queue.append(sequence)
        self.count_event("naks")
        return True

    def decide(self):
        """Next frame slot as (kind, sequence), with kind quiet, replay, resend or live."""
        if self.quiet:
            self.quiet -= 1
            return ("quiet", None)

        # skip acknowledged entries
        while self.queue and not self.unacknowledged(self.queue[0]):
            self.queue.pop(0)

        if self.queue:
            self.count_event("frames_replay")
            return ("replay", self.queue.pop(0))

        if self.count == RING_SLOTS:
            self.count_event("frames_resend")
            return ("resend", self.oldest)

        sequence = self.next_sequence
        if self.count == 0:
            self.oldest = sequence
        self.count += 1
        self.next_sequence = (sequence + 1) % 256
        self.count_event("frames_live")
        return ("live", sequence)

    def status(self):
        return {
            "unacknowledged": self.count,
            "queue": len(self.queue),
            "quiet": int(self.quiet > 0),
            "next_sequence": self.next_sequence,
        }

    def run(self, events):
        """Takes events 'decide', 'restart', ('ack', n) and ('nak', n) and returns the decided slots."""
        slots = []
        for event in events:
            if event == "decide":
                slots.append(self.decide())
            elif event == "restart":
                self.restart()
            elif event[0] == "ack":
                self.ack(event[1])
            elif event[0] == "nak":
                self.nak(event[1])
            else:
                raise ValueError(f"unknown event {event!r}")
        return slots


class Transmitter:
    """Scheduler, gearbox and ring together, giving the frames at phy_data before Gray mapping."""

    def __init__(self, words, fill=0x00, available=None, quiet_frames=QUIET_FRAMES):
        self.scheduler = ReplayScheduler(quiet_frames)
        self.gearbox = Gearbox(words, fill, available)
        self.ring = {}

    def restart(self):
        self.scheduler.restart()
        self.gearbox.restart()
        self.ring = {}

    def run(self, events):
        """Like ReplayScheduler.run, with each slot as (kind, sequence, words or None)."""
        slots = []
        for event in events:
            if event == "decide":
                slots.append(self.frame_slot())
            elif event == "restart":
                self.restart()
            else:
                self.scheduler.run([event])
        return slots

    def frame_slot(self):
        kind, sequence = self.scheduler.decide()
        if kind == "quiet":
            return (kind, None, None)
        slot = sequence % RING_SLOTS
        if kind == "live":
            self.ring[slot] = (sequence, build_frame(sequence, self.gearbox.next_payload()))
        stored_sequence, words = self.ring[slot]
        if stored_sequence != sequence:
            raise RuntimeError(f"ring slot {slot} holds frame {stored_sequence}, not {sequence}")
        return (kind, sequence, words)


# BACK-CHANNEL CRC-8 (SAE J1850)

def crc8(data):
    crc = 0xFF
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1D) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc ^ 0xFF


# GOLDEN VECTORS

def xorshift32_words(seed=1):
    state = seed
    while True:
        outputs = []
        for _ in range(3):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            outputs.append(state)
        yield outputs[0] | outputs[1] << 32 | outputs[2] << 64


def write_hex(path, description, lines, digits):
    with open(path, "w") as output:
        output.write("// Generated by model/mfec_model.py: python3 model/mfec_model.py vectors tests/cases\n")
        for line in description:
            output.write(f"// {line}\n")
        for value in lines:
            output.write(f"{value:0{digits}x}\n")


def rs_test_messages():
    messages = [
        [0] * MESSAGE_SYMBOLS,
        [0] * (MESSAGE_SYMBOLS - 1) + [1],
        [1] + [0] * (MESSAGE_SYMBOLS - 1),
        [0xFF] * MESSAGE_SYMBOLS,
        [index & 0xFF for index in range(MESSAGE_SYMBOLS)],
    ]
    source = xorshift32_words()
    for _ in range(3):
        data = b"".join(word_bytes(next(source)) for _ in range(15))
        messages.append(list(data))
    return messages


def write_vectors(directory):
    os.makedirs(directory, exist_ok=True)

    zero_frame = build_frame(0, bytes(PAYLOAD_BYTES))
    write_hex(os.path.join(directory, "scrambler_zero.hex"),
              ["Frame sequence 0 with 719 zero camera bytes sent as data, words 0 to 63 before",
               "Gray mapping, byte k of a word in bits 8k+7:8k."],
              zero_frame, 24)

    gearbox = Gearbox(xorshift32_words(), fill=0x00)
    frames = []
    for sequence in range(4):
        frames += build_frame(sequence, gearbox.next_payload())
    write_hex(os.path.join(directory, "frames_lfsr.hex"),
              ["Live frames 0 to 3, 64 words each, before Gray mapping, FILL 0x00, no gaps.",
               "Camera word i = {x3,x2,x1} of 32-bit xorshift (x ^= x << 13, x ^= x >> 17,",
               "x ^= x << 5) seeded with 1, x1 the first output. Words 0 to 239 are used, the",
               "last one up to its byte 7."],
              frames, 24)

    codewords = []
    for message in rs_test_messages():
        symbols = message + rs_encode(message)
        codewords.append(int.from_bytes(bytes(symbols), "big"))
    write_hex(os.path.join(directory, "rs_vectors.hex"),
              ["One RS(192,180) codeword a line, 192 bytes, m_0 in the most significant byte:",
               "message in bits 1535:96, parity symbols 0 to 11 in bits 95:0.",
               "Messages: zero, m_179 = 1, m_0 = 1, all 0xFF, m_i = i, three from xorshift."],
              codewords, 2 * (MESSAGE_SYMBOLS + PARITY_SYMBOLS))


def main(arguments):
    parser = argparse.ArgumentParser(prog="mfec_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write golden vector files")
    vectors.add_argument("directory")
    commands.add_parser("first-bytes", help="print word 0 bytes 0 to 11 for zero payload, sequence 0")
    options = parser.parse_args(arguments)

    if options.command == "vectors":
        write_vectors(options.directory)
    else:
        first_word = build_frame(0, bytes(PAYLOAD_BYTES))[0]
        print(" ".join(f"{value:02X}" for value in word_bytes(first_word)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
