#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py    Test case files for the top-level testbench
# ---------------------------------------------------------------------------

import os
import random
import sys

from tfa_model import (BEAT_COUNT_MAX, BINS, COLUMNS, COUNT_MAX, COUNTS,
                       ESCAPE_LENGTH, ESCAPE_QUOTIENT, K_MAX, PIXELS,
                       REGISTER_K_INIT, REGISTER_MODULE_ID, TileAggregator,
                       code_counts, effective_k_init, make_beat, map_residual,
                       next_k, prediction, unmap_residual)

LINK_WORD_NS  = 12.8
PORTS         = 4
PORT_ROWS     = 8
SUBFRAMES     = 4
WORKLOAD_MAX  = SUBFRAMES * BEAT_COUNT_MAX

# ---------------------------------------------------------------------------
# Counts to beats
# ---------------------------------------------------------------------------

def subframe_of_beat(position):
    return 0 if position == 0 else 1 + (position - 1) % 3


def pixel_beats(pixel, totals):
    """Sub-frame 0 first, then sub-frames 1 to 3 in turn, each at most 4,095."""
    chunks = []
    for total in totals:
        parts = []
        while total > 0:
            parts.append(min(total, BEAT_COUNT_MAX))
            total -= parts[-1]
        chunks.append(parts)

    beats = []
    for position in range(max(len(parts) for parts in chunks)):
        counts = [parts[position] if position < len(parts) else 0 for parts in chunks]
        beats.append(make_beat(pixel, subframe_of_beat(position), counts))
    return beats


def sparse_beats(counts):
    beats = []
    for pixel in range(PIXELS):
        totals = counts[pixel * BINS:(pixel + 1) * BINS]
        if any(totals):
            beats.extend(pixel_beats(pixel, totals))
    return beats


def even_split(total):
    share, extra = divmod(total, SUBFRAMES)
    return [share + (1 if subframe < extra else 0) for subframe in range(SUBFRAMES)]


def lockstep_beats(subframe_counts):
    """subframe_counts[subframe][pixel] holds the four bin counts of one beat.

    Port N reads rows 8N to 8N+7 in raster order, sub-frame 0 first, and the
    ports are interleaved port 0 first, as four ports in lockstep are accepted.
    """
    per_port = PORT_ROWS * COLUMNS
    beats = []
    for step in range(SUBFRAMES * per_port):
        subframe, offset = divmod(step, per_port)
        for port in range(PORTS):
            pixel = port * per_port + offset
            beats.append(make_beat(pixel, subframe, subframe_counts[subframe][pixel]))
    return beats

# ---------------------------------------------------------------------------
# Residual steering
# ---------------------------------------------------------------------------

def code_length(q, k):
    return ESCAPE_LENGTH if q >= ESCAPE_QUOTIENT else q + 1 + k


def residual_for_quotient(predicted, k, q, limit):
    """Smallest residual giving quotient q, below the prediction where it can be.

    Any quotient of 16 or more stands for the smallest escape.
    """
    low = q << k
    high = ((q + 1) << k) - 1 if q < ESCAPE_QUOTIENT else 1 << 20
    for parity, top in ((1, 2 * predicted - 1), (0, 2 * (limit - predicted))):
        m = low if low % 2 == parity else low + 1
        if m <= min(high, top):
            return unmap_residual(m)
    return None


def steered_view(intents, k_init, limit):
    """intents[pixel][bin] is a quotient to hit, or None for a zero count."""
    counts = [0] * COUNTS
    k_state = [k_init] * BINS
    for index in range(COUNTS):
        pixel, bin = divmod(index, BINS)
        predicted = prediction(counts, index)
        wanted = intents.get(pixel, [None] * BINS)[bin]
        if wanted is not None:
            residual = residual_for_quotient(predicted, k_state[bin], wanted, limit)
            if residual is None:
                raise ValueError("pixel %d bin %d: quotient %d not reachable at k %d"
                                 % (pixel, bin, wanted, k_state[bin]))
            counts[index] = predicted + residual
        m = map_residual(counts[index] - predicted)
        k_state[bin] = next_k(k_state[bin], m >> k_state[bin])
    return counts

# ---------------------------------------------------------------------------
# Worst-case view
# ---------------------------------------------------------------------------

def future_bits(horizon, limit):
    """Most bits that one bin can still give, by remaining counts and k.

    The prediction is ignored here, so every residual up to 2 x limit is taken
    as reachable.
    """
    table = [[0] * (K_MAX + 1)]
    for _ in range(horizon):
        row = []
        for k in range(K_MAX + 1):
            best = 0
            for q in range(ESCAPE_QUOTIENT + 1):
                if q << k > 2 * limit:
                    break
                best = max(best, code_length(q, k) + table[-1][next_k(k, q)])
            row.append(best)
        table.append(row)
    return table


def worst_case_counts(k_init, limit=WORKLOAD_MAX):
    """Greedy choice of each count, scored by its code length plus the bits
    its bin can still give from the k it leaves behind.

    A plain longest-code choice escapes up to k = 12 and then settles at 16
    bits a count. Weighing the next k finds a cycle of about 20 bits.
    """
    table = future_bits(PIXELS, limit)
    counts = [0] * COUNTS
    k_state = [k_init] * BINS
    for index in range(COUNTS):
        pixel, bin = divmod(index, BINS)
        remaining = table[PIXELS - pixel - 1]
        predicted = prediction(counts, index)
        k = k_state[bin]
        best = None
        for q in range(ESCAPE_QUOTIENT + 1):
            residual = residual_for_quotient(predicted, k, q, limit)
            if residual is None:
                continue
            score = code_length(q, k) + remaining[next_k(k, q)]
            if best is None or score > best[0]:
                best = (score, q, residual)
        _, q, residual = best
        counts[index] = predicted + residual
        k_state[bin] = next_k(k, q)
    return counts

# ---------------------------------------------------------------------------
# Workload views
# ---------------------------------------------------------------------------

def smooth_view(rng):
    subframe_counts = []
    for subframe in range(SUBFRAMES):
        beats = []
        for pixel in range(PIXELS):
            row, column = divmod(pixel, COLUMNS)
            wave = 12 * abs(column - 31) + 10 * abs(row - 15)
            beats.append([400 + 150 * bin + wave + rng.randint(-2, 2)
                          for bin in range(BINS)])
        subframe_counts.append(beats)
    return subframe_counts


def random_view(rng):
    return [[[rng.randint(0, BEAT_COUNT_MAX) for _ in range(BINS)]
             for _ in range(PIXELS)] for _ in range(SUBFRAMES)]


def split_view(counts):
    subframe_counts = [[None] * PIXELS for _ in range(SUBFRAMES)]
    for pixel in range(PIXELS):
        splits = [even_split(counts[pixel * BINS + bin]) for bin in range(BINS)]
        for subframe in range(SUBFRAMES):
            subframe_counts[subframe][pixel] = [splits[bin][subframe] for bin in range(BINS)]
    return subframe_counts


def workload_case(k_init):
    rng = random.Random(1001)
    views = [smooth_view(rng), random_view(rng),
             split_view(worst_case_counts(k_init)), random_view(rng)]
    return [lockstep_beats(view) for view in views]

# ---------------------------------------------------------------------------
# Packer views (K_INIT = 0)
# ---------------------------------------------------------------------------

def pixel_of(row, column):
    return row * COLUMNS + column


def escape_boundary_intents():
    """Quotients 16 and 15 at k = 0 below one count of 8, and 32 and 31 below 16."""
    intents = {}
    for row, column, upper, lower in ((2, 5, 16, 15), (9, 20, 32, 31), (20, 40, 17, 16)):
        intents[pixel_of(row, column)] = [upper] * BINS
        intents[pixel_of(row + 1, column)] = [lower] * BINS
    return intents


def long_code_intents():
    """Four 26-bit codes followed by four escapes in one row, and a 29-bit code
    (the longest short code) followed by escapes of the other bins two rows
    below, at a different column in every row."""
    intents = {}
    ramp = [ESCAPE_QUOTIENT] * 5
    for row in range(0, 32, 4):
        start = row // 4 * 3
        for offset, quotient in enumerate(ramp + [15, ESCAPE_QUOTIENT]):
            intents[pixel_of(row, start + offset)] = [quotient] * BINS

        start += 20 + row // 4
        late = [None] * 4 + [ESCAPE_QUOTIENT] * 5
        early = ramp + [ESCAPE_QUOTIENT, 4, 15]
        for offset in range(len(late)):
            first = early[offset] if offset < len(early) else None
            intents[pixel_of(row + 2, start + offset)] = [first] + [late[offset]] * 3
    return intents


def mixed_intents():
    """Four-escape pixels between runs of short codes, period 5 to 9."""
    intents = {}
    for row in range(0, 32, 2):
        period = 5 + row // 2 % 5
        for column in range(row // 2 % period, COLUMNS, period):
            intents[pixel_of(row, column)] = [ESCAPE_QUOTIENT] * BINS
    return intents


def packer_case():
    views = []
    for intents in (escape_boundary_intents(), long_code_intents(), mixed_intents()):
        views.append(sparse_beats(steered_view(intents, 0, COUNT_MAX)))
    return views


def check_packer_case(views):
    model = TileAggregator()
    traces = []
    for beats in views:
        for beat in beats:
            model.beat(beat)
        model.close()
        traces.append(code_counts(model.closed_counts, 0))

    events = set()
    for view, steps in enumerate(traces):
        for index, step in enumerate(steps):
            if step.k == 0 and step.q in (15, 16, 31):
                events.add("k0 q%d" % step.q)
            after = steps[index + 1:index + 4]
            if step.length == 29 and after and all(following.escaped for following in after):
                events.add("29-bit code then escapes")
            if index % BINS or index < BINS:
                continue
            before = steps[index - BINS:index]
            pixel = steps[index:index + BINS]
            if (all(code.length == 26 for code in before)
                    and all(code.escaped for code in pixel)):
                events.add("four 26-bit codes then four escapes")
            if (view == 2 and all(code.length <= 8 for code in before)
                    and all(code.escaped for code in pixel)):
                events.add("short codes then four escapes")
    wanted = {"k0 q15", "k0 q16", "k0 q31", "29-bit code then escapes",
              "four 26-bit codes then four escapes", "short codes then four escapes"}
    missing = wanted - events
    if missing:
        raise ValueError("packer case misses: " + ", ".join(sorted(missing)))

# ---------------------------------------------------------------------------
# Beat rule views
# ---------------------------------------------------------------------------

def beat_rule_case():
    """Missing sub-frame 0, saturation, late sub-frame 0, reserved bits, pixel 2047."""
    full = [BEAT_COUNT_MAX] * BINS
    saturating = [make_beat(70, subframe_of_beat(n), full[:3] + [0]) for n in range(16)]
    saturating.append(make_beat(70, 1, [BEAT_COUNT_MAX, 15, 16, 7]))

    first = [
        [make_beat(0, 0, [100, 200, 300, 400], reserved=7),
         make_beat(0, 1, [1, 2, 3, 4])],
        [make_beat(5, 1, [500, 600, 700, 800]),
         make_beat(5, 3, [4095, 1, 0, 2])],
        saturating,
        [make_beat(200, 1, [1000, 1000, 1000, 1000]),
         make_beat(200, 2, [2000, 2000, 2000, 2000]),
         make_beat(200, 0, [11, 22, 33, 44]),
         make_beat(200, 3, [1, 1, 1, 1], reserved=2)],
        [make_beat(300, 1 + n % 3, full) for n in range(17)]
        + [make_beat(300, 0, [7, 8, 9, 10])],
        [make_beat(301, 0, [50, 60, 70, 80]),
         make_beat(301, 0, [5, 6, 7, 8])],
        [make_beat(63, 0, [4095, 0, 4095, 0]),
         make_beat(64, 0, [0, 4095, 0, 4095])],
        [make_beat(2047, 0, [1, 2, 3, 4]),
         make_beat(2047, 1, [4095, 4095, 4095, 4095], reserved=5),
         make_beat(2047, 2, [10, 20, 30, 40]),
         make_beat(2047, 3, [0, 0, 0, 4095])],
    ]
    rng = random.Random(2002)
    second = [[make_beat(pixel, 0, [rng.randint(0, BEAT_COUNT_MAX) for _ in range(BINS)])]
              for pixel in range(1000, 1011)]
    second.append([make_beat(2047, 0, [9, 9, 9, 9])])
    third = [
        [make_beat(200, 2, [5, 6, 7, 8])],
        [make_beat(70, 1, [1, 1, 1, 1])],
        [make_beat(2047, 3, [3, 0, 3, 0])],
    ]
    return [interleave(first), interleave(second), interleave(third), []]


def interleave(groups):
    """Round robin over pixels, keeping each pixel's own beat order."""
    beats = []
    for position in range(max(len(group) for group in groups)):
        beats.extend(group[position] for group in groups if position < len(group))
    return beats

# ---------------------------------------------------------------------------
# Small random views
# ---------------------------------------------------------------------------

def basic_case():
    rng = random.Random(3003)
    views = []
    for size in (256, 320, 384):
        views.append([make_beat(rng.randrange(PIXELS), rng.randrange(SUBFRAMES),
                                [rng.randint(0, BEAT_COUNT_MAX) for _ in range(BINS)])
                      for _ in range(size)])
    return views

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def run_case(views, module_id, k_init_register):
    model = TileAggregator()
    model.write_register(REGISTER_MODULE_ID, module_id)
    model.write_register(REGISTER_K_INIT, k_init_register)
    frames = []
    for beats in views:
        for beat in beats:
            model.beat(beat)
        frames.append(model.close())
    return frames


def write_lines(path, values, digits):
    with open(path, "w") as file:
        for value in values:
            file.write("%0*x\n" % (digits, value))


def write_case(folder, name, views, module_id, k_init_register):
    frames = run_case(views, module_id, k_init_register)
    meta = [len(views), module_id, k_init_register]
    for beats, frame in zip(views, frames):
        meta += [len(beats), len(frame)]

    base = os.path.join(folder, name)
    write_lines(base + ".beats.hex", [beat for beats in views for beat in beats], 16)
    write_lines(base + ".stream.hex", [word for frame in frames for word in frame], 17)
    write_lines(base + ".meta.hex", meta, 8)
    return frames


README = """\
Test cases
==========

The files in this folder are generated by the reference model and must not
be edited by hand. They are written again by::

    python3 model/make_cases.py tests/cases

The seeds are fixed, so the files are reproducible. Every case holds
``NAME.beats.hex``, ``NAME.stream.hex`` and ``NAME.meta.hex`` in the formats
of the specification, section 12.1.

The register values of each case are given in the following table.

{registers}

The views of each case are listed in the following table.

{views}

The worst-case view of the workload is the largest stream that the greedy
search of the model finds. The Golomb-Rice adaptation raises ``k`` after
every escape, so no view can reach 8,192 escaped counts.

The packer case holds the directed views of the code packer. Its first view
gives quotients 15, 16 and 31 at ``k = 0``. Its second view gives a pixel of
four 26-bit codes followed by a pixel of four escapes, and a 29-bit code
followed by escapes. A 29-bit code (``k = 13``, quotient 15) is the longest
code short of an escape, because a mapped residual has at most 17 bits. Its
third view mixes short codes with pixels of four escapes.

The beats case covers missing sub-frame 0 beats, saturation at 65,535,
sub-frame 0 beats that arrive after other sub-frames of their pixel (they add
like every other beat), reserved beat bits set, pixel 2047 and an empty view.
Its ``K_INIT`` value of 0x1f is taken as 16.
"""


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header])
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_readme(folder, view_rows):
    register_rows = [(name, "0x%02x" % module_id, "0x%02x" % k_init_register)
                     for name, module_id, k_init_register, _ in CASES]
    text = README.format(
        registers=rst_table(("Case", "MODULE_ID", "K_INIT"), register_rows),
        views=rst_table(("Case", "View", "Content", "Beats", "Payload words"), view_rows))
    with open(os.path.join(folder, "README.rst"), "w") as file:
        file.write(text)


CASES = [
    ("workload", 0x35, 0x02, ["smooth", "random", "worst case", "random"]),
    ("packer",   0x35, 0x00, ["escape boundary", "long codes", "mixed escapes"]),
    ("beats",    0xC3, 0x1F, ["beat rules", "random pixels", "cleared pixels", "empty"]),
    ("basic",    0x35, 0x02, ["random", "random", "random"]),
]


def build_views(name, k_init_register):
    if name == "workload":
        return workload_case(effective_k_init(k_init_register))
    if name == "packer":
        views = packer_case()
        check_packer_case(views)
        return views
    if name == "beats":
        return beat_rule_case()
    return basic_case()


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rows = []
    for name, module_id, k_init_register, contents in CASES:
        views = build_views(name, k_init_register)
        frames = write_case(folder, name, views, module_id, k_init_register)
        for view, (beats, frame, content) in enumerate(zip(views, frames, contents)):
            payload = len(frame) - 2
            rows.append((name, view, content, len(beats), payload))
            if name == "workload":
                print("workload view %d %-10s payload %4d words, header to trailer %.1f ns"
                      % (view, content, payload, (len(frame) - 1) * LINK_WORD_NS))
    write_readme(folder, rows)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py FOLDER")
    main(sys.argv[1])
