# ---------------------------------------------------------------------------
# codec.py  Deskewed lane streams to deinterleaved output rows
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from . import bch
from .lane import marker

LANES      = 8
BLOCK_BITS = 8192
ROW_BITS   = 32
ROWS       = 256


def bitrev8(value):
    return int(f"{value & 0xFF:08b}"[::-1], 2)


@dataclass
class LaneWords:
    """Payload words of one aligned lane, from its marker on.

    failed[n] is true when word n belongs to a failed codeword.
    """
    words:  list
    failed: list


def lane_words_from_codewords(lane, codewords):
    """Drop the words ahead of the lane's first marker, as the deskew does."""
    words = []
    failed = []
    for codeword in codewords:
        for word in codeword.payload:
            words.append(word)
            failed.append(codeword.fail)
    start = words.index(marker(lane))
    return LaneWords(words[start:], failed[start:])


def lane_block(lane_words, block):
    first_bit = BLOCK_BITS * block
    last_bit = first_bit + BLOCK_BITS
    first_word = first_bit // bch.PAYLOAD_BITS
    last_word = (last_bit - 1) // bch.PAYLOAD_BITS
    if last_word >= len(lane_words.words):
        raise ValueError("lane stream too short for block %d" % block)

    bits = 0
    for index in range(first_word, last_word + 1):
        bits |= lane_words.words[index] << (bch.PAYLOAD_BITS * (index - first_word))
    bits = (bits >> (first_bit - bch.PAYLOAD_BITS * first_word)) & ((1 << BLOCK_BITS) - 1)
    error = any(lane_words.failed[first_word:last_word + 1])
    return bits, error


@dataclass
class Block:
    rows:  list
    error: bool


def output_blocks(lanes, enables=0xFF, count=1):
    """lanes[L] is a LaneWords or None (lane not aligned); returns output blocks."""
    blocks = []
    for block in range(count):
        lane_bits = []
        error = False
        for lane in range(LANES):
            enabled = (enables >> lane) & 1
            if not enabled:
                lane_bits.append(0)
            elif lanes[lane] is None:
                lane_bits.append(0)
                error = True
            else:
                bits, lane_error = lane_block(lanes[lane], block)
                lane_bits.append(bits)
                error = error or lane_error

        assembled = []
        for row in range(ROWS):
            value = 0
            for lane in range(LANES):
                value |= ((lane_bits[lane] >> (ROW_BITS * row)) & 0xFFFFFFFF) << (ROW_BITS * lane)
            assembled.append(value)
        rows = [assembled[bitrev8(address)] for address in range(ROWS)]
        blocks.append(Block(rows, error))
    return blocks
