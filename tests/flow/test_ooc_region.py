from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FLOORPLAN = ROOT / "flow" / "ooc" / "tap_engine_floorplan.py"


@pytest.fixture
def read_region(monkeypatch):
    # the floorplan reads the whole design's site tables by relative path
    monkeypatch.chdir(ROOT)
    scope = {}
    exec(FLOORPLAN.read_text(), scope)
    return scope["read_region"]


def write(tmp_path, *lines):
    path = tmp_path / "region.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_closed_slices_by_bit(tmp_path, read_region):
    path = write(tmp_path, "# comment", "ram u_list.image.0.0 X64/Y82/EBR3", "closed 5 01f8", "closed 7 0004")
    rams, closed = read_region(path)
    assert rams == {"u_list.image.0.0": "X64/Y82/EBR3"}
    assert closed == {(1, 5, "A"), (2, 5, "A"), (2, 5, "B"), (2, 5, "C"), (2, 5, "D"), (3, 5, "D"),
                      (3, 7, "C")}


def test_committed_region_reads(read_region):
    rams, closed = read_region(ROOT / "flow" / "ooc" / "tap_engine_region.txt")
    assert len(rams) == 3
    assert closed


@pytest.mark.parametrize("line", ["closed 5 01g0", "closed 5 01F0", "closed y 0100", "closed 5",
                                  "region 2 2 111 15", "ram u_list.image.0.0"])
def test_bad_line_fails(tmp_path, read_region, line):
    path = write(tmp_path, "closed 4 0100", line)
    with pytest.raises(RuntimeError, match="is not a ram or closed line"):
        read_region(path)


def test_row_given_twice_fails(tmp_path, read_region):
    path = write(tmp_path, "closed 4 0100", "closed 4 0010")
    with pytest.raises(RuntimeError, match="is not a ram or closed line"):
        read_region(path)


def test_nothing_closed_fails(tmp_path, read_region):
    path = write(tmp_path, "ram u_list.image.0.0 X64/Y82/EBR3", "closed 4 0000")
    with pytest.raises(RuntimeError, match="closes no slice"):
        read_region(path)
