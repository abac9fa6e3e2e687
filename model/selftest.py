#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# selftest.py    Self-test of the reference model and decoder
# ---------------------------------------------------------------------------

import os
import random
import sys

import make_cases
from tfa_decode import (BitReader, StreamError, decode_count, decode_frame,
                        decode_stream, read_hex, split_frames)
from tfa_model import (BEAT_COUNT_MAX, BINS, COLUMNS, COUNT_MAX, COUNTS,
                       ESCAPE_LENGTH, FLAG_FIRST, ID_VALUE, K_MAX,
                       REGISTER_K_INIT, REGISTER_LATE, REGISTER_LOST,
                       REGISTER_MODULE_ID, REGISTER_SCRATCH, REGISTER_TRIG_CTRL,
                       REGISTER_VIEWS, EdgeDetector,
                       TileAggregator, accumulate,
                       beat_fields, code_counts, count_index, crc32_bytes,
                       crc32_words, frame_view, golomb_rice_code, link_word,
                       make_beat, med_predict, next_k, pack_codes, prediction,
                       trailer_word)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def bit_string(codes):
    return "".join(format(code, "0%db" % length) for code, length in codes)


def words_bit_string(words):
    return "".join(format(word, "064b") for word in words)


def expect_rejected(words, reason):
    try:
        decode_frame(words)
    except StreamError:
        return
    raise AssertionError("decoder accepted " + reason)


def single_view(beats, module_id=0x35, k_init_register=2):
    model = TileAggregator()
    model.write_register(REGISTER_MODULE_ID, module_id)
    model.write_register(REGISTER_K_INIT, k_init_register)
    for beat in beats:
        model.beat(beat)
    frame = model.close()
    return model.closed_counts, frame

# ---------------------------------------------------------------------------
# CRC
# ---------------------------------------------------------------------------

@test
def crc_check_value():
    crc = crc32_bytes(b"123456789")
    expect(crc == 0xFC891918, "CRC check value %08x" % crc)

# ---------------------------------------------------------------------------
# Coder and escape
# ---------------------------------------------------------------------------

@test
def escape_boundary_at_k0():
    code, length = golomb_rice_code(0, 15, 0)
    expect((code, length) == (0xFFFE, 16), "m 15 at k 0 gives %x/%d" % (code, length))
    expect(next_k(0, 15) == 1, "k after quotient 15")
    for m in (16, 31):
        code, length = golomb_rice_code(0x1234, m, 0)
        expect((code, length) == (0xFFFF1234, ESCAPE_LENGTH),
               "m %d at k 0 gives %x/%d" % (m, code, length))
        expect(next_k(0, m) == 2, "k after escape of m %d" % m)


@test
def quotient_15_is_longest_short_code():
    for k in range(K_MAX + 1):
        code, length = golomb_rice_code(0, (16 << k) - 1, k)
        expect(length == 16 + k and code >> (k + 1) == 0x7FFF,
               "quotient 15 at k %d" % k)
        code, length = golomb_rice_code(0xBEEF, 16 << k, k)
        expect((code, length) == (0xFFFFBEEF, 32), "quotient 16 at k %d" % k)


@test
def sixteen_ones_is_always_escape():
    for k in range(13):
        for x in (0, 1, 0x8000, COUNT_MAX):
            predicted = 0 if x >= 0x8000 else COUNT_MAX
            reader = BitReader([(0xFFFF << 48) | (x << 32) | 0xFFFFFFFF])
            value, q = decode_count(reader, k, predicted)
            expect((value, q, reader.position) == (x, 16, 32),
                   "16 ones at k %d read as %d/%d" % (k, value, q))
    reader = BitReader([0xFFFF << 48])
    try:
        decode_count(reader, 14, 0)
    except StreamError:
        return
    raise AssertionError("escape of a count with a short code accepted")


@test
def k_update_rule():
    cases = [(0, 0, 0), (5, 0, 4), (5, 1, 5), (5, 2, 6), (5, 15, 6),
             (16, 2, 16), (5, 16, 7), (15, 40, 16), (16, 16, 16)]
    for k, q, wanted in cases:
        expect(next_k(k, q) == wanted, "k %d q %d gives %d" % (k, q, next_k(k, q)))

@test
def length_form_matches_quotient():
    for k in range(K_MAX + 1):
        for base in range(18):
            for m in ((base << k) - 1, base << k, (base << k) + 1):
                if not 0 <= m < 1 << 17:
                    continue
                size = m.bit_length()
                q = m >> k
                expect((q == 0) == (size <= k), "q 0 at k %d m %d" % (k, m))
                expect((q == 1) == (size == k + 1), "q 1 at k %d m %d" % (k, m))
                expect((2 <= q <= 15) == (k + 2 <= size <= k + 4),
                       "q 2-15 at k %d m %d" % (k, m))
                expect((q >= 16) == (size >= k + 5), "escape at k %d m %d" % (k, m))

# ---------------------------------------------------------------------------
# Packer
# ---------------------------------------------------------------------------

def check_packing(codes):
    words = pack_codes(codes)
    stream = bit_string(codes)
    expect(len(words) == -(-len(stream) // 64), "word count")
    packed = words_bit_string(words)
    expect(packed[:len(stream)] == stream, "packed bits differ")
    expect("1" not in packed[len(stream):], "padding not zero")


@test
def packer_long_code_then_escapes():
    escape = (0xFFFF0000 | 0x5A5A, 32)
    check_packing([((1 << 31) - 2, 31)] + [escape] * 12)
    check_packing([(0x2ABCDEF, 26)] * 4 + [escape] * 4 + [(0, 1)] * 3 + [escape] * 8)
    rng = random.Random(11)
    for _ in range(200):
        codes = []
        for _ in range(rng.randint(1, 60)):
            length = rng.choice((1, 2, 3, 17, 26, 29, 31, 32))
            codes.append((rng.getrandbits(length), length))
        check_packing(codes)


@test
def packer_mixed_escape_view():
    counts = make_cases.steered_view(make_cases.mixed_intents(), 0, COUNT_MAX)
    steps = code_counts(counts, 0)
    four_escapes = sum(all(step.escaped for step in steps[index:index + BINS])
                       for index in range(0, COUNTS, BINS))
    expect(four_escapes >= 100, "only %d four-escape pixels" % four_escapes)
    frame = frame_view(counts, 0x35, 0, FLAG_FIRST, 0)
    expect(decode_frame(frame).counts == counts, "round trip differs")

# ---------------------------------------------------------------------------
# Prediction
# ---------------------------------------------------------------------------

@test
def med_rules():
    expect(med_predict(10, 20, 25) == 10, "c above both")
    expect(med_predict(10, 20, 5) == 20, "c below both")
    expect(med_predict(10, 20, 12) == 18, "c between")
    expect(med_predict(7, 7, 7) == 7, "all equal")


@test
def med_edges():
    counts = [0] * COUNTS
    counts[count_index(0, 0, 1)] = 40
    counts[count_index(0, 63, 2)] = 900
    counts[count_index(4, 0, 3)] = 300
    counts[count_index(4, 1, 3)] = 100
    expect(prediction(counts, count_index(0, 0, 0)) == 0, "first pixel")
    expect(prediction(counts, count_index(0, 1, 1)) == 40, "row 0 takes left")
    expect(prediction(counts, count_index(1, 0, 1)) == 40, "column 0 takes upper")
    expect(prediction(counts, count_index(1, 0, 2)) == 0, "column 0 wraps to row above")
    expect(prediction(counts, count_index(5, 0, 3)) == 300, "column 0 takes upper")
    expect(prediction(counts, count_index(5, 1, 3)) == 0,
           "c above both gives min")
    expect(prediction(counts, count_index(0, 2, 1)) == 0, "row 0, left 0")

# ---------------------------------------------------------------------------
# Accumulation
# ---------------------------------------------------------------------------

@test
def saturation_and_subframe_tag():
    expect(accumulate(65530, 10) == COUNT_MAX, "saturation")
    expect(accumulate(65530, 5) == COUNT_MAX, "exact 65,535")
    expect(accumulate(COUNT_MAX, 3) == COUNT_MAX, "saturated count held")
    full = [BEAT_COUNT_MAX] * BINS
    beats = [make_beat(77, 1, full) for _ in range(17)]
    beats.append(make_beat(78, 2, [5, 5, 5, 5]))
    beats.append(make_beat(78, 0, [9, 10, 11, 12]))
    beats.append(make_beat(78, 3, [1, 1, 1, 1]))
    counts, frame = single_view(beats)
    expect(counts[77 * BINS:78 * BINS] == [COUNT_MAX] * BINS, "saturated pixel")
    expect(counts[78 * BINS:79 * BINS] == [15, 16, 17, 18], "sub-frame 0 beat added")
    expect(decode_frame(frame).counts == counts, "round trip differs")


@test
def missing_subframe_zero():
    model = TileAggregator()
    model.beat(make_beat(2047, 0, [100, 200, 300, 400]))
    model.close()
    model.beat(make_beat(2047, 1, [1, 2, 3, 4]))
    model.beat(make_beat(2047, 2, [1, 1, 1, 1], reserved=7))
    frame = model.close()
    expect(model.closed_counts[-BINS:] == [2, 3, 4, 5], "count carried over")
    expect(decode_frame(frame).counts == model.closed_counts, "round trip differs")

# ---------------------------------------------------------------------------
# Frames and round trips
# ---------------------------------------------------------------------------

@test
def header_fields():
    model = TileAggregator()
    model.write_register(REGISTER_MODULE_ID, 0x1C5)
    model.write_register(REGISTER_K_INIT, 0xFF)
    first = decode_frame(model.close())
    model.write_register(REGISTER_K_INIT, 3)
    model.view_number = 0xFFFF
    second = decode_frame(model.close())
    third = decode_frame(model.close())
    expect((first.module_id, first.view_number, first.flags, first.k_init)
           == (0xC5, 0, FLAG_FIRST, 16), "first header")
    expect((second.view_number, second.flags, second.k_init) == (0xFFFF, 0, 3),
           "second header")
    expect(third.view_number == 0, "view number wraps")


@test
def random_round_trips():
    rng = random.Random(5)
    for trial in range(12):
        style = trial % 4
        if style == 0:
            counts = [rng.randrange(COUNT_MAX + 1) for _ in range(COUNTS)]
        elif style == 1:
            counts = [rng.randrange(8) for _ in range(COUNTS)]
        elif style == 2:
            counts = [rng.randrange(COUNT_MAX + 1) if rng.random() < 0.05 else 0
                      for _ in range(COUNTS)]
        else:
            counts = [min(COUNT_MAX, index // 3 + rng.randrange(50)) for index in range(COUNTS)]
        k_init = rng.randrange(K_MAX + 1)
        frame = frame_view(counts, trial, trial, 0, k_init)
        decoded = decode_frame(frame)
        expect(decoded.counts == counts, "trial %d counts differ" % trial)
        expect((decoded.module_id, decoded.view_number, decoded.k_init)
               == (trial, trial, k_init), "trial %d header differs" % trial)


def read_case(name):
    base = os.path.join(CASES, name)
    meta = read_hex(base + ".meta.hex")
    beats = read_hex(base + ".beats.hex")
    stream = read_hex(base + ".stream.hex")
    return meta, beats, stream


@test
def case_files_match_model():
    checked = 0
    for name, _, _, _ in make_cases.CASES:
        meta, beats, stream = read_case(name)
        views = meta[0]
        expect(len(meta) == 3 + 2 * views, "%s meta length" % name)
        beat_counts = meta[3::2]
        word_counts = meta[4::2]
        expect(sum(beat_counts) == len(beats), "%s beat total" % name)
        expect(sum(word_counts) == len(stream), "%s word total" % name)

        model = TileAggregator()
        model.write_register(REGISTER_MODULE_ID, meta[1])
        model.write_register(REGISTER_K_INIT, meta[2])
        frames = split_frames(stream)
        expect(len(frames) == views, "%s frame count" % name)
        position = 0
        for view in range(views):
            for beat in beats[position:position + beat_counts[view]]:
                model.beat(beat)
            position += beat_counts[view]
            expected = model.close()
            expect(frames[view] == expected, "%s view %d stream differs" % (name, view))
            expect(len(expected) == word_counts[view], "%s view %d words" % (name, view))
            decoded = decode_frame(frames[view])
            expect(decoded.counts == model.closed_counts,
                   "%s view %d decoded counts differ" % (name, view))
            expect(decoded.view_number == view and decoded.module_id == meta[1],
                   "%s view %d header" % (name, view))
            checked += 1
    expect(checked >= 14, "only %d views checked" % checked)


@test
def workload_order_and_limits():
    meta, beats, stream = read_case("workload")
    per_view = meta[3]
    expect(meta[0] == 4 and all(count == 8192 for count in meta[3::2]), "workload views")
    frames = decode_stream(stream)
    payloads = [frame.payload_words for frame in frames]
    expect(max(payloads) == payloads[2], "worst case is not the largest view")
    for view in range(meta[0]):
        seen = set()
        for position in range(per_view):
            pixel, subframe, counts = beat_fields(beats[view * per_view + position])
            port, step = position % 4, position // 4
            column = pixel % COLUMNS
            expect(subframe == step // 512 and pixel == port * 512 + step % 512,
                   "view %d beat %d order" % (view, position))
            expect(column == step % COLUMNS, "view %d beat %d bank" % (view, position))
            seen.add((pixel, subframe))
        expect(len(seen) == per_view, "view %d repeats a beat" % view)
        expect(max(frames[view].counts) <= 4 * BEAT_COUNT_MAX, "view %d saturates" % view)


@test
def case_files_decode_as_stream():
    for name, _, _, _ in make_cases.CASES:
        _, _, stream = read_case(name)
        flags = [frame.flags for frame in decode_stream(stream)]
        expect(flags == [FLAG_FIRST] + [0] * (len(flags) - 1), "%s flags" % name)

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

@test
def register_map():
    model = TileAggregator()
    defaults = [ID_VALUE, 0x00, 0x02, 0x00, 0x00, 0x00, 0x00, 0x00]
    expect([model.read_register(address) for address in range(8)] == defaults,
           "reset values")
    for address in range(8):
        model.write_register(address, 0xFF)
    expect([model.read_register(address) for address in range(8)]
           == [ID_VALUE, 0xFF, 0x1F, 0x00, 0x00, 0x00, 0xFF, 0x01],
           "values after writing 0xff everywhere")
    model.write_register(REGISTER_TRIG_CTRL, 0xFE)
    expect(model.read_register(REGISTER_TRIG_CTRL) == 0x00, "EDGE follows bit 0 only")
    for address in range(0x08, 0x80):
        model.write_register(address, 0xFF)
        expect(model.read_register(address) == 0x00, "unmapped %02x reads back" % address)
    expect(model.read_register(REGISTER_SCRATCH) == 0xFF and
           model.read_register(REGISTER_TRIG_CTRL) == 0x00, "unmapped write landed")


@test
def register_resets():
    model = TileAggregator()
    model.write_register(REGISTER_MODULE_ID, 0x5C)
    model.write_register(REGISTER_TRIG_CTRL, 0x01)
    model.close()
    model.core_reset()
    expect(model.read_register(REGISTER_TRIG_CTRL) == 0x01 and
           model.read_register(REGISTER_MODULE_ID) == 0x5C, "core reset cleared a ring register")
    expect(model.read_register(REGISTER_VIEWS) == 0x00, "core reset kept VIEWS")
    model.close()
    model.ring_reset()
    expect(model.read_register(REGISTER_TRIG_CTRL) == 0x00 and
           model.read_register(REGISTER_MODULE_ID) == 0x00, "ring reset kept a ring register")
    expect(model.read_register(REGISTER_VIEWS) == 0x01, "ring reset changed VIEWS")

@test
def status_counters():
    model = TileAggregator()
    for _ in range(300):
        model.lose_trigger()
    model.close(late=True)
    expect([model.read_register(address)
            for address in (REGISTER_VIEWS, REGISTER_LATE, REGISTER_LOST)] == [1, 1, 0xFF],
           "counters after 300 lost triggers and a late close")

# ---------------------------------------------------------------------------
# Trigger edge
# ---------------------------------------------------------------------------

def closes(detector, levels):
    return [detector.sample(level) for level in levels]


@test
def edge_select():
    for edge, wanted in ((0, [False, False, True, False, False, False, True]),
                         (1, [False, False, False, False, True, False, False])):
        detector = EdgeDetector()
        detector.load(edge)
        expect(closes(detector, [0, 0, 1, 1, 0, 0, 1]) == wanted, "EDGE %d" % edge)


@test
def edge_change_while_steady():
    for level in (0, 1):
        detector = EdgeDetector()
        detector.load(0)
        seen = closes(detector, [level] * 3)
        detector.load(1)
        seen += closes(detector, [level] * 3)
        detector.load(0)
        seen += closes(detector, [level] * 3)
        expect(not any(seen), "change of EDGE with the trigger at %d closed a view" % level)


@test
def edge_judged_once():
    detector = EdgeDetector()
    detector.load(0)
    seen = closes(detector, [0, 1])
    detector.load(1)
    seen += closes(detector, [1, 1, 0])
    expect(seen == [False, True, False, False, True], "rise then fall under a new EDGE")


@test
def edge_disarmed_after_core_reset():
    model = TileAggregator()
    model.write_register(REGISTER_TRIG_CTRL, 1)
    model.load_core_copy()
    model.core_reset()
    seen = [model.trigger(level) for level in (0, 1, 1, 0, 0, 1)]
    expect(not any(seen), "an edge closed a view while disarmed")
    model.load_core_copy()
    seen = [model.trigger(level) for level in (1, 1, 0, 1)]
    expect(seen == [False, False, True, False], "falling edge after arming")
    for level in (0, 1):
        model.core_reset()
        model.trigger(level)
        model.load_core_copy()
        expect(not model.trigger(level), "trigger at %d when the detector arms" % level)


@test
def edge_armed_by_ring_reset():
    model = TileAggregator()
    model.write_register(REGISTER_TRIG_CTRL, 1)
    model.ring_reset()
    model.core_reset()
    model.detector.ring_flush_seen()
    seen = [model.trigger(level) for level in (1, 0, 1, 0)]
    expect(seen == [False, False, True, False], "rising edge with the ring held in reset")

# ---------------------------------------------------------------------------
# Broken streams
# ---------------------------------------------------------------------------

@test
def broken_streams_rejected():
    rng = random.Random(9)
    counts = [rng.randrange(300) for _ in range(COUNTS)]
    frame = frame_view(counts, 0x35, 4, 0, 2)
    decode_frame(frame)
    total_bits = sum(step.length for step in code_counts(counts, 2))
    expect(total_bits % 64 != 0, "view has no padding to break")

    flipped = list(frame)
    flipped[len(frame) // 2] ^= 1 << 17
    expect_rejected(flipped, "a flipped payload bit")

    expect_rejected(frame[:5] + frame[6:], "a dropped payload word")
    expect_rejected([frame[0] ^ (1 << 60)] + frame[1:], "a bad header mark")
    expect_rejected([frame[0] | (1 << 64) | (1 << 65)] + frame[1:], "a header with last set")

    # Padding error with a correct CRC, so only the code parser can see it
    payload = [word & ((1 << 64) - 1) for word in frame[1:-1]]
    payload[-1] |= 1
    header = frame[0] & ((1 << 64) - 1)
    trailer = trailer_word(len(payload), crc32_words([header] + payload))
    padded = ([link_word(header, first=True)] + [link_word(word) for word in payload]
              + [link_word(trailer, last=True)])
    expect_rejected(padded, "nonzero padding")

# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    global CASES
    if len(sys.argv) > 1:
        CASES = sys.argv[1]

    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
