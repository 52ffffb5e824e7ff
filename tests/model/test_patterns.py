import re
import subprocess
import sys
from pathlib import Path

import pytest

from korat_model import patterns

ROOT = Path(__file__).resolve().parents[2]
INTERFACE = ROOT / "doc" / "interface.rst"


def printed(table):
    result = subprocess.run([sys.executable, "-m", "korat_model.patterns", table],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.splitlines()


def documented(lines, text):
    """True when the lines stand in the text as one block, indentation aside."""
    body = [line.strip() for line in text.splitlines()]
    width = len(lines)
    return any(body[start:start + width] == lines for start in range(len(body) - width + 1))


# SEQUENCES
def test_link_sequence_is_maximal():
    bits = patterns.link_reference(2 * patterns.LINK_PERIOD + patterns.LINK_ORDER)
    head = bits[:patterns.LINK_ORDER]
    starts = [k for k in range(1, patterns.LINK_PERIOD + 1)
              if bits[k:k + patterns.LINK_ORDER] == head]
    assert starts == [patterns.LINK_PERIOD]


def test_link_period_does_not_repeat_within_a_marker_period():
    assert patterns.PERIOD_BITS < patterns.LINK_PERIOD
    assert len({tuple(patterns.link_words(lane)) for lane in range(patterns.LINK_LANES)}) == 8


def test_seeds_are_the_first_bits_sent():
    for lane in range(patterns.LINK_LANES):
        word = patterns.link_words(lane)[0]
        assert word >> (patterns.WORD_BITS - patterns.LINK_ORDER) == patterns.link_seed(lane)


def test_swapped_or_skewed_lane_loses_lock():
    words = [patterns.link_words(lane) for lane in range(patterns.LINK_LANES)]
    for sent in range(patterns.LINK_LANES):
        assert patterns.link_errors(words[sent], sent) == 0
        for checked in range(patterns.LINK_LANES):
            if checked != sent:
                assert patterns.link_errors(words[sent], checked) > 2 * patterns.LOCK_LOSS_ERRORS
        bits = patterns.link_bits(sent)
        for late in (1, 2, 3):
            shifted = [0] * late + bits[:-late]
            received = [int("".join(map(str, shifted[24 * i:24 * i + 24])), 2)
                        for i in range(patterns.MARKER_PERIOD)]
            assert patterns.link_errors(received, sent) > 2 * patterns.LOCK_LOSS_ERRORS


def test_memory_words_by_hand():
    # Seed 1: s[0] = 1 and s[1..30] = 0, so s[31] = s[3] ^ s[0], s[59] = s[31] ^ s[28]
    # and s[62] = s[34] ^ s[31] are 1, and every other bit up to s[63] is 0
    assert patterns.memory_words(1, 1) == [1 | 1 << 31 | 1 << 59 | 1 << 62]


def test_memory_words_are_distinct_over_a_range():
    words = patterns.memory_words(0x12345678, 4096)
    assert len(set(words)) == len(words)
    assert patterns.MEMORY_WORD_BITS * patterns.RANK_WORDS < patterns.MEMORY_PERIOD


def test_memory_errors_of_a_stuck_line():
    words = patterns.memory_words(0x7FFFFFFF, 64)
    stuck = [word | 1 << 37 for word in words]
    result = patterns.memory_errors(stuck, 0x7FFFFFFF)
    wrong = sum(1 for word in words if not word >> 37 & 1)
    assert 0 < wrong < len(words)
    assert result["lines"] == [0, 0, 1 << 5, 0]
    assert result["devices"] == [0, 0, wrong, 0]
    first = next(address for address, word in enumerate(words) if not word >> 37 & 1)
    assert result["first"] == (first, stuck[first])


def test_memory_errors_keep_a_line_that_failed_once():
    # DQ 63 wrong in word 10 alone, DQ 3 in word 20 and DQ 9 in word 40, then clean words
    words = patterns.memory_words(0x0ACE1357, 64)
    received = list(words)
    received[10] ^= 1 << 63
    received[20] ^= 1 << 3
    received[40] ^= 1 << 9
    result = patterns.memory_errors(received, 0x0ACE1357)
    assert result["lines"] == [1 << 9 | 1 << 3, 0, 0, 1 << 15]
    assert result["devices"] == [2, 0, 0, 1]
    assert result["first"] == (10, received[10])


def test_memory_errors_of_clean_and_inverted_words():
    words = patterns.memory_words(0x00000777, 200)
    clean = patterns.memory_errors(words, 0x00000777)
    assert clean == {"lines": [0] * 4, "devices": [0] * 4, "first": None}
    inverted = [word ^ (1 << 64) - 1 for word in words]
    result = patterns.memory_errors(inverted, 0x00000777)
    assert result["lines"] == [0xFFFF] * 4
    assert result["devices"] == [200] * 4
    assert result["first"] == (0, inverted[0])


def test_memory_errors_of_another_seed_name_lines_per_device():
    # Two words read against another seed leave some lines of each device clean, so
    # a line given to the wrong device or bit shows
    received = patterns.memory_words(0x0ACE1357, 2)
    result = patterns.memory_errors(received, 0x00000777)
    for d, mask in enumerate(result["lines"]):
        wrong = 0
        for got, want in zip(received, patterns.memory_words(0x00000777, 2)):
            wrong |= (got ^ want) >> 16 * d & 0xFFFF
        assert mask == wrong
        assert 0 < mask < 0xFFFF


@pytest.mark.parametrize("call", [lambda: patterns.memory_words(0, 4),
                                  lambda: patterns.memory_words(1 << 31, 4),
                                  lambda: patterns.memory_words(1, 0),
                                  lambda: patterns.link_seed(8),
                                  lambda: patterns.sequence([0] * 15, patterns.LINK_TAPS, 40)])
def test_bad_arguments_raise(call):
    with pytest.raises(ValueError):
        call()


# DOCUMENTED TABLES
@pytest.mark.parametrize("table", ["link", "memory"])
def test_interface_holds_the_printed_tables(table):
    assert documented(printed(table), INTERFACE.read_text())


def test_changed_figure_is_caught():
    lines = printed("link")
    text = INTERFACE.read_text()
    seed = f"``0x{patterns.link_seed(3):04X}``"
    assert seed in text
    assert not documented(lines, text.replace(seed, "``0x7CC7``"))
