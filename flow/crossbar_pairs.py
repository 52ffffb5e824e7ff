LAST_LUT = ".u_select.u_last"
GROUP_REGISTER = ".u_mult.s3_group["


def slice_of(bel):
    return bel.rsplit(".", 1)[0]


def driver_of(cell, port):
    net = cell.ports[port].net if port in cell.ports else None
    if net is None or net.driver.cell is None:
        return None, None
    return net.driver.cell, net.driver.port


def check_pairs(cells):
    """Return the number of group registers and a list of problems."""
    cells = list(cells)
    lasts = {name: 0 for name, cell in cells if cell.type == "TRELLIS_COMB" and name.endswith(LAST_LUT)}
    registers, problems = 0, []

    # GROUP REGISTERS
    for name, cell in cells:
        if cell.type != "TRELLIS_FF" or GROUP_REGISTER not in name:
            continue
        registers += 1
        select, port = driver_of(cell, "DI")
        if select is None or select.type != "TRELLIS_COMB" or port != "F":
            problems.append(f"{name} is not fed by the F output of a LUT")
            continue
        if select.name not in lasts:
            problems.append(f"{name} is fed by {select.name}, not by the last LUT of a select")
            continue
        lasts[select.name] += 1
        if cell.bel is None or select.bel is None or slice_of(cell.bel) != slice_of(select.bel):
            problems.append(f"{name} at {cell.bel} is not in the slice of its select at {select.bel}")

    # SELECTS
    # Every last LUT must feed exactly one group register, so a register that the name match
    # misses leaves its select unpaired rather than going unchecked.
    for name, count in sorted(lasts.items()):
        if count != 1:
            problems.append(f"{name} feeds {count} group registers, not one")
    if registers == 0:
        problems.append("no crossbar group register in the netlist")
    return registers, problems
