import argparse
import sys

# LINK PATTERN
# PRBS-15, x^15 + x^14 + 1, restarted at every marker word.
LINK_ORDER = 15
LINK_TAPS = (14, 15)
LINK_PERIOD = (1 << LINK_ORDER) - 1
LINK_LANES = 8
LINK_SPACING = 4096          # bits between the seeds of neighbouring lanes
WORD_BITS = 24
MARKER_PERIOD = 256
PERIOD_BITS = WORD_BITS * MARKER_PERIOD
LOCK_LOSS_ERRORS = PERIOD_BITS // 8

# MEMORY PATTERN
# PRBS-31, x^31 + x^28 + 1, 64 bits per word from the first word of the range.
MEMORY_ORDER = 31
MEMORY_TAPS = (28, 31)
MEMORY_PERIOD = (1 << MEMORY_ORDER) - 1
MEMORY_WORD_BITS = 64
RANK_WORDS = 1 << 23
DEVICES = 4
DEVICE_BITS = 16
DEVICE_MASK = (1 << DEVICE_BITS) - 1


def sequence(head, taps, count):
    """Bits s[0] .. s[count - 1] with s[n] = s[n - a] ^ s[n - b] after the head."""
    a, b = taps
    if len(head) != b:
        raise ValueError(f"a head of {b} bits is needed, got {len(head)}")
    if not any(head):
        raise ValueError("the all-zero head never leaves zero")
    bits = list(head[:count])
    for n in range(len(bits), count):
        bits.append(bits[n - a] ^ bits[n - b])
    return bits


# LINK SEEDS
def link_reference(count):
    return sequence([1] * LINK_ORDER, LINK_TAPS, count)


def link_seed_bits(lane):
    if not 0 <= lane < LINK_LANES:
        raise ValueError(f"lane {lane} outside 0 to {LINK_LANES - 1}")
    start = LINK_SPACING * lane
    return link_reference(start + LINK_ORDER)[start:]


def link_seed(lane):
    """The first 15 bits sent after the marker, s[0] in bit 14."""
    value = 0
    for bit in link_seed_bits(lane):
        value = value << 1 | bit
    return value


def link_bits(lane, count=PERIOD_BITS):
    return sequence(link_seed_bits(lane), LINK_TAPS, count)


def link_words(lane):
    """Data words of one marker period, index 0 first, each sent MSB first."""
    bits = link_bits(lane)
    words = []
    for index in range(MARKER_PERIOD):
        word = 0
        for bit in bits[WORD_BITS * index:WORD_BITS * (index + 1)]:
            word = word << 1 | bit
        words.append(word)
    return words


def link_errors(sent, lane):
    """Bit errors that the checker of lane counts over one period of received words."""
    return sum(bin(got ^ want).count("1") for got, want in zip(sent, link_words(lane)))


# MEMORY WORDS
def memory_head(seed):
    if not 0 < seed < 1 << MEMORY_ORDER:
        raise ValueError(f"seed 0x{seed:X} outside 1 to 0x{(1 << MEMORY_ORDER) - 1:X}")
    return [seed >> k & 1 for k in range(MEMORY_ORDER)]


def memory_words(seed, count):
    """Words 0 .. count - 1 of a test range, bit b of word i is s[64 i + b]."""
    if not 0 < count <= RANK_WORDS:
        raise ValueError(f"count {count} outside 1 to {RANK_WORDS}")
    bits = sequence(memory_head(seed), MEMORY_TAPS, MEMORY_WORD_BITS * count)
    words = []
    for index in range(count):
        word = 0
        for b, bit in enumerate(bits[MEMORY_WORD_BITS * index:MEMORY_WORD_BITS * (index + 1)]):
            word |= bit << b
        words.append(word)
    return words


def memory_errors(received, seed):
    """Failing-line masks and failing-word counts per device and the first failing word,
    as the result registers give them. Bit i of a device's mask is its DQ line i."""
    lines = [0] * DEVICES
    device_errors = [0] * DEVICES
    first = None
    for address, (got, want) in enumerate(zip(received, memory_words(seed, len(received)))):
        wrong = got ^ want
        if wrong and first is None:
            first = (address, got)
        for d in range(DEVICES):
            device_wrong = wrong >> (DEVICE_BITS * d) & DEVICE_MASK
            lines[d] |= device_wrong
            device_errors[d] += device_wrong != 0
    return {"lines": lines, "devices": device_errors, "first": first}


# TABLES
def link_table():
    lines = ["====  ======  ==========  ============  ============",
             "Lane  Phase   Seed        Word 0        Word 1",
             "====  ======  ==========  ============  ============"]
    for lane in range(LINK_LANES):
        words = link_words(lane)
        lines.append(f"{lane:<4}  {LINK_SPACING * lane:<6}  ``0x{link_seed(lane):04X}``  "
                     f"``0x{words[0]:06X}``  ``0x{words[1]:06X}``")
    lines.append(lines[0])
    return lines


def memory_table(seed=(1 << MEMORY_ORDER) - 1, count=4):
    lines = ["=======  ==============================",
             f"Address  Word (``MEM_SEED`` 0x{seed:08X})",
             "=======  =============================="]
    for address, word in enumerate(memory_words(seed, count)):
        lines.append(f"{address:<7}  ``0x{word:016X}``")
    lines.append(lines[0])
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m korat_model.patterns")
    parser.add_argument("table", choices=("link", "memory"))
    arguments = parser.parse_args(argv)
    lines = link_table() if arguments.table == "link" else memory_table()
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
