#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flip_bit.py    Link word dump copy with one bit inverted
# -----------------------------------------------------------------------------

import sys

if len(sys.argv) != 5:
    print("usage: flip_bit.py SOURCE.words COPY.words WORD BIT")
    sys.exit(2)
source, copy, word, bit = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

lines = open(source).read().splitlines()
if not 1 <= word <= len(lines):
    print(f"{source} holds {len(lines)} words, no word {word}")
    sys.exit(2)

# Data bit of the word, counted from the least significant
first, last, data = lines[word - 1].split()
lines[word - 1] = f"{first} {last} {int(data, 16) ^ (1 << bit):016x}"
open(copy, "w").write("\n".join(lines) + "\n")
print(f"word {word} bit {bit}: {data} to {lines[word - 1].split()[2]}")
