# ---------------------------------------------------------------------------
# test_model.py  Self tests of the reference model
# ---------------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import bch, codec, gf9, lane  # noqa: E402

FOUR_BIT_PATTERNS = 20000


def flip(word, positions):
    for position in positions:
        word ^= 1 << position
    return word


def random_codeword(generator):
    return bch.encode(generator.getrandbits(bch.MESSAGE_BITS))


# ---------------------------------------------------------------------------
# Field and code
# ---------------------------------------------------------------------------


def test_field_tables():
    assert sorted(gf9.EXP[:gf9.ORDER]) == list(range(1, 512))
    generator = random.Random(1)
    for _ in range(20000):
        a = generator.randrange(512)
        b = generator.randrange(512)
        assert gf9.multiply(a, b) == gf9.multiply_slow(a, b)
    for a in range(1, 512):
        assert gf9.multiply(a, gf9.inverse(a)) == 1


def test_generator_polynomial():
    assert bch.M1 == 0x211
    assert bch.GENERATOR.bit_length() - 1 == 27
    assert bch.binary_remainder((1 << 511) | 1, bch.GENERATOR) == 0
    for exponent in (1, 2, 3, 4, 5, 6):
        value = 0
        for degree in range(28):
            if (bch.GENERATOR >> degree) & 1:
                value ^= gf9.alpha(exponent * degree)
        assert value == 0


def test_encoder_is_systematic():
    generator = random.Random(2)
    for _ in range(200):
        message = generator.getrandbits(bch.MESSAGE_BITS)
        word = bch.encode(message)
        assert word & bch.MASK_MESSAGE == message
        assert bch.binary_remainder(bch.code_polynomial(word), bch.GENERATOR) == 0
        assert bch.overall_parity(word) == 0
        assert bch.syndromes(word) == (0, 0, 0)
    for _ in range(50):
        word = generator.getrandbits(bch.WORD_BITS)
        assert bch.syndromes(word) == bch.syndromes_slow(word)


def test_payload_and_phy_word_layout():
    payload = [(0x123456789AB * (index + 1)) & bch.MASK_PAYLOAD for index in range(11)]
    word = bch.encode_payload(payload)
    assert bch.payload_words(word) == payload
    words = bch.phy_words(word)
    assert bch.from_phy_words(words) == word
    for index in range(bch.WORD_BITS):
        assert (words[index // 32] >> (index % 32)) & 1 == (word >> index) & 1
    assert words[0] & 0xFFFFFFFF == payload[0] & 0xFFFFFFFF


def test_chien_search_fast_matches_slow():
    generator = random.Random(3)
    for _ in range(200):
        degree = generator.randrange(1, 4)
        locator = [1] + [generator.randrange(512) for _ in range(degree)]
        assert bch.chien_search(locator) == bch.chien_search_slow(locator)


# ---------------------------------------------------------------------------
# Correctable errors
# ---------------------------------------------------------------------------


def test_every_single_error_is_corrected():
    generator = random.Random(4)
    for word in (0, random_codeword(generator), random_codeword(generator)):
        for position in range(bch.WORD_BITS):
            result = bch.decode(word ^ (1 << position))
            assert not result.fail
            assert result.corrected == 1
            assert result.word == word


def test_random_two_and_three_errors_are_corrected():
    generator = random.Random(5)
    checked = {2: 0, 3: 0}
    with_parity_bit = 0
    for errors in (2, 3):
        for index in range(3000):
            word = random_codeword(generator)
            if index % 3 == 0:
                positions = generator.sample(range(bch.CODE_BITS), errors - 1) + [511]
            else:
                positions = generator.sample(range(bch.WORD_BITS), errors)
            with_parity_bit += 511 in positions
            for solver in ("bm", "peterson"):
                result = bch.decode(flip(word, positions), solver=solver)
                assert not result.fail, positions
                assert result.corrected == errors
                assert result.word == word
            checked[errors] += 1
    print("corrected: %d two-bit, %d three-bit patterns, %d with c[511]"
          % (checked[2], checked[3], with_parity_bit))


def test_parity_bit_with_two_others_is_corrected():
    generator = random.Random(6)
    word = random_codeword(generator)
    result = bch.decode(flip(word, [17, 402, 511]))
    assert (result.fail, result.corrected, result.degree, result.parity) == (False, 3, 2, 1)
    assert result.payload == bch.payload_words(word)


# ---------------------------------------------------------------------------
# Uncorrectable errors
# ---------------------------------------------------------------------------


def test_every_four_bit_error_fails():
    generator = random.Random(7)
    word = random_codeword(generator)
    failed = 0
    degree_three = 0
    with_parity_bit = 0
    for index in range(FOUR_BIT_PATTERNS):
        if index % 4 == 0:
            positions = generator.sample(range(bch.CODE_BITS), 3) + [511]
        else:
            positions = generator.sample(range(bch.WORD_BITS), 4)
        with_parity_bit += 511 in positions
        received = flip(word, positions)
        result = bch.decode(received)
        failed += result.fail
        degree_three += result.degree == 3 and len(result.roots) == 3
        assert result.fail, positions
        assert result.corrected == 0
        assert result.word == received
    assert failed == FOUR_BIT_PATTERNS
    print("four-bit errors: %d of %d failed, %d with c[511], %d with a degree-3 locator and 3 roots"
          % (failed, FOUR_BIT_PATTERNS, with_parity_bit, degree_three))


def test_five_to_seven_bit_errors_never_leave_a_non_codeword():
    generator = random.Random(8)
    word = random_codeword(generator)
    for errors in (5, 6, 7):
        failed = 0
        for _ in range(2000):
            positions = generator.sample(range(bch.WORD_BITS), errors)
            result = bch.decode(flip(word, positions))
            if result.fail:
                failed += 1
            else:
                assert bch.is_codeword(result.word)
                assert bin(result.error_mask).count("1") == result.corrected
                assert result.word != word
        print("%d-bit errors: %d of 2000 failed, %d miscorrected" % (errors, failed, 2000 - failed))


def test_berlekamp_massey_and_peterson_agree():
    generator = random.Random(9)
    word = random_codeword(generator)
    for errors in (4, 5, 6, 7, 8):
        for _ in range(1000):
            received = flip(word, generator.sample(range(bch.WORD_BITS), errors))
            first = bch.decode(received, solver="bm")
            second = bch.decode(received, solver="peterson")
            assert (first.fail, first.corrected, first.word) == (second.fail, second.corrected, second.word)


def test_peterson_without_s5_check_miscorrects_four_bit_errors():
    # With S3 = S1^3 the direct solution falls to a one-error locator. Unless
    # S5 = S1^5 is also checked, a four-bit error is then reported corrected.
    generator = random.Random(10)
    word = random_codeword(generator)
    miscorrected = 0
    for _ in range(FOUR_BIT_PATTERNS):
        received = flip(word, generator.sample(range(bch.CODE_BITS), 4))
        unchecked = bch.decode(received, solver="peterson_unchecked")
        if not unchecked.fail:
            miscorrected += 1
            assert unchecked.corrected == 2
            assert not bch.is_codeword(unchecked.word)
            assert bch.decode(received).fail
    print("unchecked Peterson: %d of %d four-bit errors reported corrected" % (miscorrected, FOUR_BIT_PATTERNS))
    assert miscorrected > 0


def test_old_parity_rule_fails_an_error_in_the_parity_bit():
    generator = random.Random(11)
    word = random_codeword(generator)
    for positions in ([511], [5, 511], [5, 300, 511]):
        received = flip(word, positions)
        assert bch.decode_old_rule(received)
        result = bch.decode(received)
        assert not result.fail and result.corrected == len(positions)
    assert not bch.decode_old_rule(flip(word, [5, 300, 400]))


def test_forced_fail_delivers_received_payload():
    word = bch.encode(0x5A5)
    received = flip(word, [3])
    result = bch.decode(received, force_fail=True)
    assert result.fail and result.corrected == 0
    assert result.payload == bch.payload_words(received)


# ---------------------------------------------------------------------------
# Slipped alignment
# ---------------------------------------------------------------------------


def test_rotated_codeword_is_a_codeword():
    generator = random.Random(12)
    for _ in range(100):
        word = random_codeword(generator)
        rotated = (word >> 1) & ((1 << 510) - 1) | (word & 1) << 510
        assert bch.syndromes(rotated) == (0, 0, 0)


def test_one_and_two_bit_slips_decode_as_correctable():
    generator = random.Random(13)
    outcomes = {}
    for slip in (-3, -2, -1, 1, 2, 3):
        failed = 0
        for _ in range(300):
            pair = random_codeword(generator) | random_codeword(generator) << 512
            triple = random_codeword(generator) | pair << 512
            window = (triple >> (512 + slip)) & bch.MASK_WORD
            result = bch.decode(window)
            failed += result.fail
            if abs(slip) <= 2:
                assert not result.fail
                assert result.corrected <= abs(slip) + 1
        outcomes[slip] = failed
    print("failed windows of 300 at slip -3..3: %s" % outcomes)


# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------


def lane_stream(lane_number, codewords, first_index, lead_bits, seed, errors=None):
    payload = lane.random_payload(lane_number, bch.PAYLOAD_WORDS * codewords, seed, first_index)
    lead_value = random.Random(seed).getrandbits(max(1, lead_bits))
    return lane.encode_stream(payload, lead_bits, lead_value, errors)


def test_lane_locks_and_delivers_the_payload():
    stream, length, sent = lane_stream(3, 460, 2048 - 11 * 250, 201, 21)
    receiver = lane.LaneReceiver(lane=3)
    delivered = receiver.run(stream, length)
    assert [event.kind for event in receiver.events] == ["lock"]
    assert len(delivered) > 200
    for codeword in delivered:
        number, remainder = divmod(codeword.start - 201, bch.WORD_BITS)
        assert remainder == 0
        assert codeword.payload == bch.payload_words(sent[number])
        assert not codeword.fail


def test_lane_lock_threshold_zero_is_one():
    stream, length, _ = lane_stream(0, 40, 100, 0, 22)
    for threshold, first in ((0, 1), (1, 1), (4, 4), (7, 7)):
        receiver = lane.LaneReceiver(lock_threshold=threshold)
        delivered = receiver.run(stream, length)
        assert delivered[0].start == first * bch.WORD_BITS


def test_lane_loses_lock_after_failed_codewords():
    errors = {number: (0xF << 40) for number in range(50, 58)}
    stream, length, _ = lane_stream(1, 90, 2048 - 11 * 10, 0, 23, errors)
    for threshold, loss_at in ((8, 57), (3, 52), (0, 50)):
        receiver = lane.LaneReceiver(lane=1, loss_threshold=threshold)
        receiver.run(stream, length)
        losses = [event for event in receiver.events if event.kind == "loss"]
        assert losses[0].reason == "failed codewords"
        assert losses[0].position == (loss_at + 1) * bch.WORD_BITS
    receiver = lane.LaneReceiver(lane=1, loss_threshold=9)
    receiver.run(stream, length)
    assert [event.kind for event in receiver.events] == ["lock"]


def test_lane_marker_missing_drops_lock_unless_codeword_failed():
    first = 2048 - 11 * 10
    payload = lane.random_payload(4, bch.PAYLOAD_WORDS * 220, 24, first)
    assert payload[2048 - first] == lane.marker(4)
    payload[2048 - first + 2048] ^= 1 << 20
    stream, length, _ = lane.encode_stream(payload)
    receiver = lane.LaneReceiver(lane=4)
    receiver.run(stream, length)
    assert [(event.kind, event.reason) for event in receiver.events][:2] == [("lock", ""), ("loss", "marker missing")]

    number = (2048 - first + 2048) // bch.PAYLOAD_WORDS
    stream, length, _ = lane.encode_stream(payload, errors={number: 0xF})
    receiver = lane.LaneReceiver(lane=4)
    delivered = receiver.run(stream, length)
    assert [event.kind for event in receiver.events] == ["lock"]
    assert sum(codeword.fail for codeword in delivered) == 1


def test_lane_false_lock_one_bit_early_is_recovered_by_marker_check():
    # Find a codeword with c[510] = c[511]; one lead bit of the same value then
    # makes the window one bit early a codeword, and threshold 1 locks on it.
    first = 2048 - 11 * 30
    for seed in range(100):
        payload = lane.random_payload(5, bch.PAYLOAD_WORDS * 480, seed, first)
        _, _, sent = lane.encode_stream(payload[:11])
        bit = (sent[0] >> 510) & 1
        if bit == (sent[0] >> 511) & 1:
            break
    stream, length, sent = lane.encode_stream(payload, 1, bit)
    assert bch.is_codeword(stream & bch.MASK_WORD)

    receiver = lane.LaneReceiver(lane=5, lock_threshold=1)
    delivered = receiver.run(stream, length)
    kinds = [(event.kind, event.reason) for event in receiver.events]
    assert kinds[:3] == [("lock", ""), ("loss", "no marker"), ("lock", "")]
    wrong = [codeword for codeword in delivered if codeword.start < receiver.events[1].position]
    assert len(wrong) == 188
    assert not any(codeword.fail for codeword in wrong)
    right = [codeword for codeword in delivered if codeword.start > receiver.events[1].position]
    assert all((codeword.start - 1) % bch.WORD_BITS == 0 for codeword in right)
    assert len(kinds) == 3


# ---------------------------------------------------------------------------
# Codec
# ---------------------------------------------------------------------------


def pattern_lanes(words):
    return [codec.LaneWords([lane.pattern_word(number, index) for index in range(words)], [False] * words)
            for number in range(codec.LANES)]


def test_bitrev8():
    assert codec.bitrev8(1) == 128
    assert codec.bitrev8(0x0F) == 0xF0
    assert all(codec.bitrev8(codec.bitrev8(value)) == value for value in range(256))


def test_rows_follow_blocks_and_bit_reversal():
    words = 2048 + 200
    lanes = pattern_lanes(words)
    blocks = codec.output_blocks(lanes, 0xFF, 12)
    for number in range(codec.LANES):
        stream = 0
        for index, word in enumerate(lanes[number].words):
            stream |= word << (44 * index)
        for block in (0, 1, 5, 11):
            for address in (0, 1, 2, 128, 255):
                row = codec.bitrev8(address)
                expected = (stream >> (8192 * block + 32 * row)) & 0xFFFFFFFF
                assert (blocks[block].rows[address] >> (32 * number)) & 0xFFFFFFFF == expected
        assert (blocks[0].rows[0] >> (32 * number)) & 0xFFFFFFFF == lane.marker(number) & 0xFFFFFFFF
        assert (blocks[11].rows[0] >> (32 * number)) & 0xFFFFFFFF == lane.marker(number) & 0xFFFFFFFF
    assert not any(block.error for block in blocks)


def test_block_error_flags():
    words = 600
    lanes = pattern_lanes(words)
    straddling = 8192 // 44
    lanes[3].failed[straddling] = True
    blocks = codec.output_blocks(lanes, 0xFF, 3)
    assert [block.error for block in blocks] == [True, True, False]

    lanes = pattern_lanes(words)
    lanes[6] = None
    blocks = codec.output_blocks(lanes, 0xFF, 1)
    assert blocks[0].error
    assert all((row >> (32 * 6)) & 0xFFFFFFFF == 0 for row in blocks[0].rows)
    blocks = codec.output_blocks(lanes, 0xBF, 1)
    assert not blocks[0].error

    lanes = pattern_lanes(words)
    blocks = codec.output_blocks(lanes, 0xFD, 1)
    assert not blocks[0].error
    assert all((row >> 32) & 0xFFFFFFFF == 0 for row in blocks[0].rows)


def test_lane_output_to_rows_end_to_end():
    first = 2048 - 11 * 150
    lanes = []
    for number in range(codec.LANES):
        payload = [lane.pattern_word(number, index) for index in range(first, first + 11 * 200)]
        stream, length, _ = lane.encode_stream(payload, 13 * number + 5, 0x1555)
        receiver = lane.LaneReceiver(lane=number)
        delivered = receiver.run(stream, length)
        lanes.append(codec.lane_words_from_codewords(number, delivered))
    blocks = codec.output_blocks(lanes, 0xFF, 2)
    reference = [codec.LaneWords([lane.pattern_word(number, 2048 + index) for index in range(400)], [False] * 400)
                 for number in range(codec.LANES)]
    expected = codec.output_blocks(reference, 0xFF, 2)
    assert [block.rows for block in blocks] == [block.rows for block in expected]


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def test_generated_files_match_the_model(tmp_path):
    from model import gen_cases
    cases_directory = Path(__file__).resolve().parent / "cases"
    gen_cases.write_codewords(tmp_path / "lane_codewords.hex", 20480)
    gen_cases.write_stream(tmp_path / "lane_stream.hex", 20481)
    gen_cases.write_rows(tmp_path / "codec_rows.hex")
    for name in ("lane_codewords.hex", "lane_stream.hex", "codec_rows.hex"):
        assert (tmp_path / name).read_text() == (cases_directory / name).read_text(), name

    values = read_hex(cases_directory / "lane_codewords.hex")
    count = values[0]
    assert len(values) == 1 + 28 * count
    for case in range(count):
        record = values[1 + 28 * case:1 + 28 * (case + 1)]
        result = bch.decode(bch.from_phy_words(record[:16]))
        assert record[16:27] == result.payload
        assert record[27] & 1 == result.fail
        assert (record[27] >> 4) & 3 == result.corrected
        if (record[27] >> 8) & 0xF == 4:
            assert result.fail

    rows = read_hex(cases_directory / "codec_rows.hex")
    assert rows[0] == 512 and len(rows) == 1 + 9 * 512
    assert rows[1] == lane.marker(0) & 0xFFFFFFFF
    assert rows[9] == 1
