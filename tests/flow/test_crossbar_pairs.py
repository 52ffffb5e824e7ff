import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from crossbar_pairs import check_pairs  # noqa: E402

# The placed cells stand in for those of nextpnr's Python context, named as the probe of the
# enabled select places them (X62/Y35/SLICEB.K0 feeding X62/Y35/SLICEB.FF0).
PREFIX = "u_core.u_taps.tap_lane[0].mult[1].u_mult"


def cell(name, kind, bel, **inputs):
    ports = {}
    for port, (driver, driver_port) in inputs.items():
        net = SimpleNamespace(driver=SimpleNamespace(cell=driver, port=driver_port))
        ports[port] = SimpleNamespace(net=net)
    return SimpleNamespace(name=name, type=kind, bel=bel, ports=ports)


def crossbar(count=2, register_bel=None, register_name=None, port="DI", driver_port="F",
             last_name=".u_select.u_last"):
    cells = []
    for index in range(count):
        last = cell(f"{PREFIX}.group[0].select[{index}]{last_name}", "TRELLIS_COMB",
                    f"X62/Y{35 + index}/SLICEB.K0")
        name = register_name if register_name and index == 0 else f"{PREFIX}.s3_group[0]_TRELLIS_FF_Q_{index}"
        bel = register_bel if register_bel and index == 0 else f"X62/Y{35 + index}/SLICEB.FF0"
        cells += [(last.name, last), (name, cell(name, "TRELLIS_FF", bel, **{port: (last, driver_port)}))]
    return cells


def test_paired_registers_pass():
    assert check_pairs(crossbar()) == (2, [])


def test_register_in_another_slice_fails():
    count, problems = check_pairs(crossbar(register_bel="X62/Y35/SLICEC.FF0"))
    assert problems == [f"{PREFIX}.s3_group[0]_TRELLIS_FF_Q_0 at X62/Y35/SLICEC.FF0 is not in the slice "
                        f"of its select at X62/Y35/SLICEB.K0"]


def test_register_in_another_tile_fails():
    _, problems = check_pairs(crossbar(register_bel="X70/Y35/SLICEB.FF0"))
    assert len(problems) == 1 and "is not in the slice of its select" in problems[0]


def test_old_crossbar_through_m_fails():
    # the L6MUX21 select leaves at OFX and the register takes it through M
    _, problems = check_pairs(crossbar(port="M", driver_port="OFX", last_name=".lut[3].u_lut"))
    assert problems == [f"{PREFIX}.s3_group[0]_TRELLIS_FF_Q_{index} is not fed by the F output of a LUT"
                        for index in range(2)]


def test_register_fed_by_another_lut_fails():
    _, problems = check_pairs(crossbar(last_name=".beam_LUT4_Z"))
    assert len(problems) == 2 and all("not by the last LUT of a select" in problem for problem in problems)


def test_register_missed_by_its_name_leaves_its_select_unpaired():
    _, problems = check_pairs(crossbar(register_name=f"{PREFIX}.picked_TRELLIS_FF_DI_0"))
    assert problems == [f"{PREFIX}.group[0].select[0].u_select.u_last feeds 0 group registers, not one"]


def test_netlist_without_group_registers_fails():
    _, problems = check_pairs(crossbar(count=0))
    assert problems == ["no crossbar group register in the netlist"]


def test_register_fed_through_ofx_fails():
    _, problems = check_pairs(crossbar(driver_port="OFX"))
    assert len(problems) == 4 and problems[0].endswith("is not fed by the F output of a LUT")
