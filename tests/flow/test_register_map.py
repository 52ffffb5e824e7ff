import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_register_map.py"
CASES = ROOT / "tests" / "cases"
INTERFACE = ROOT / "doc" / "interface.rst"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *(str(a) for a in arguments)],
                          capture_output=True, text=True, timeout=60)


def test_interface_map_has_no_shared_address():
    result = run(INTERFACE)
    assert result.returncode == 0, result.stdout + result.stderr
    # 844 addresses of release 2.2, 14 counts and heads per receive group and 28 memory test
    # registers taken out, one lane select per group added
    assert "check_register_map: 790 addresses, none shared, each in one unit range\n" in result.stdout


def test_moved_register_collides(tmp_path):
    text = INTERFACE.read_text()
    row = "0x3040          ``MEM_START``"
    assert row in text
    moved = tmp_path / "interface.rst"
    moved.write_text(text.replace(row, "0x3000          ``MEM_START``"))
    result = run(moved)
    assert result.returncode == 1
    assert "MEM_START`` at 0x3000 collides with ``CAP_ARM``" in result.stdout


def test_collision_in_an_indexed_row_fails():
    result = run(CASES / "register_map_collision.rst")
    assert result.returncode == 1
    assert "``RX_SPARE`` at 0x2046 collides with ``RX_TRIM0..7``" in result.stdout


def test_address_outside_the_units_fails():
    result = run(CASES / "register_map_outside.rst")
    assert result.returncode == 1
    assert "``TX_PATTERN`` at 0x4000 lies in 0 unit ranges" in result.stdout


def test_unparsed_row_fails():
    result = run(CASES / "register_map_unparsed.rst")
    assert result.returncode == 1
    assert "no range for 'k'" in result.stdout


def test_missing_file_or_table_fails(tmp_path):
    assert "is missing" in run(tmp_path / "absent.rst").stdout
    empty = tmp_path / "empty.rst"
    empty.write_text("Interface\n=========\n\nNo map.\n")
    result = run(empty)
    assert result.returncode == 1
    assert "no register table" in result.stdout
    result = run(INTERFACE, "--units", empty)
    assert result.returncode == 1
    assert "no Range and Unit table" in result.stdout
