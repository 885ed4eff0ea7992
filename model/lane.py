# ---------------------------------------------------------------------------
# lane.py  Lane stream, hunt, lock and marker check
# ---------------------------------------------------------------------------

import random
from dataclasses import dataclass, field

from . import bch

MARKER_PATTERN = 0xF3C5A96E170
MARKER_PERIOD  = 2048
MARKER_WINDOW  = MARKER_PERIOD + bch.PAYLOAD_WORDS

# ---------------------------------------------------------------------------
# Payload words
# ---------------------------------------------------------------------------


def marker(lane):
    return MARKER_PATTERN + lane


def matches_marker_pattern(word):
    return (word >> 3) == (MARKER_PATTERN >> 3)


def pattern_word(lane, index):
    """Deterministic payload: marker at index 0 mod 2048, else {lane, n[19:0], ~n[19:0]}."""
    if index % MARKER_PERIOD == 0:
        return marker(lane)
    low = index & 0xFFFFF
    return (lane << 40) | (low << 20) | (~low & 0xFFFFF)


def random_payload(lane, count, seed, first_index=0):
    generator = random.Random(seed)
    words = []
    for index in range(first_index, first_index + count):
        if index % MARKER_PERIOD == 0:
            words.append(marker(lane))
        else:
            words.append(generator.getrandbits(bch.PAYLOAD_BITS))
    return words


# ---------------------------------------------------------------------------
# Transmit side
# ---------------------------------------------------------------------------


def encode_stream(payload, lead_bits=0, lead_value=0, errors=None):
    """Serial stream as an int (stream bit i in bit i) and its length in bits.

    payload holds a whole number of codewords of 11 words. lead_bits bits of
    lead_value come first, so codeword m starts at bit lead_bits + 512m.
    errors maps a codeword number to a 512-bit error mask.
    """
    if len(payload) % bch.PAYLOAD_WORDS:
        raise ValueError("payload is not a whole number of codewords")
    errors = errors or {}
    stream = lead_value & ((1 << lead_bits) - 1)
    position = lead_bits
    codewords = []
    for number in range(len(payload) // bch.PAYLOAD_WORDS):
        words = payload[bch.PAYLOAD_WORDS * number:bch.PAYLOAD_WORDS * (number + 1)]
        word = bch.encode_payload(words)
        codewords.append(word)
        stream |= (word ^ errors.get(number, 0)) << position
        position += bch.WORD_BITS
    return stream, position, codewords


def stream_phy_words(stream, length):
    count = (length + bch.PHY_BITS - 1) // bch.PHY_BITS
    return [(stream >> (bch.PHY_BITS * index)) & 0xFFFFFFFF for index in range(count)]


# ---------------------------------------------------------------------------
# Receive side
# ---------------------------------------------------------------------------


@dataclass
class LaneCodeword:
    start:     int
    payload:   list
    fail:      bool
    corrected: int


@dataclass
class LaneEvent:
    kind:     str
    position: int
    reason:   str = ""


@dataclass
class LaneReceiver:
    """Codeword-level model of the front end, decoder and lock monitor.

    Time is counted in stream bits. A rehunt acts on the next codeword window,
    whereas the RTL carries it through synchronizers, so it may deliver a few
    more codewords before it unlocks.
    """
    lane:           int = 0
    lock_threshold: int = 4
    loss_threshold: int = 8
    output:         list = field(default_factory=list)
    events:         list = field(default_factory=list)

    def run(self, stream, length):
        lock_needed = max(1, self.lock_threshold)
        loss_needed = max(1, self.loss_threshold)
        position = 0
        locked = False
        good = 0

        while position + bch.WORD_BITS <= length:
            window = (stream >> position) & bch.MASK_WORD

            # Hunt
            if not locked:
                if bch.is_codeword(window):
                    good += 1
                    position += bch.WORD_BITS
                    if good >= lock_needed:
                        locked = True
                        failed_run = 0
                        words_since_lock = 0
                        marker_phase = None
                        self.events.append(LaneEvent("lock", position))
                else:
                    good = 0
                    position += bch.WORD_BITS + 1
                continue

            # Decode
            result = bch.decode(window)
            self.output.append(LaneCodeword(position, result.payload, result.fail, result.corrected))
            position += bch.WORD_BITS

            # Lock monitor
            reason = ""
            failed_run = failed_run + 1 if result.fail else 0
            if failed_run >= loss_needed:
                reason = "failed codewords"
            for offset, word in enumerate(result.payload):
                index = words_since_lock + offset
                if marker_phase is None:
                    if matches_marker_pattern(word):
                        marker_phase = index % MARKER_PERIOD
                elif index % MARKER_PERIOD == marker_phase:
                    if not matches_marker_pattern(word) and not result.fail:
                        reason = reason or "marker missing"
            words_since_lock += bch.PAYLOAD_WORDS
            if marker_phase is None and words_since_lock >= MARKER_WINDOW:
                reason = reason or "no marker"

            # Loss of lock
            if reason:
                self.events.append(LaneEvent("loss", position, reason))
                locked = False
                good = 0
                position += 1
        return self.output
