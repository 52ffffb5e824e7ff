from pathlib import Path

# The whole design moves every crossbar group register to its select after placement, in
# constraints/synchronisers.py. The unit runs the same helpers and the same crossbar step from
# that file, without the synchroniser pairs, which a unit netlist does not have.
text = Path("constraints/synchronisers.py").read_text()
marks = ["\nREACH = ", "\n# PAIRS FROM THE CROSSING LIST", "\n# CROSSBAR GROUP REGISTERS", "\ncount = sum("]
if any(mark not in text for mark in marks):
    raise SystemExit("tap_engine_pre_route: constraints/synchronisers.py no longer has its helper and crossbar sections")
exec(text[text.index(marks[0]):text.index(marks[1])])

# nextpnr-ecp5 --out-of-context writes every placed cell as locked, and movable() leaves locked
# cells alone, so the group registers are bound again at the placer's own strength first.
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and ".u_mult.s3_group[" in name and cell.belStrength == STRENGTH_LOCKED:
        site = cell.bel
        ctx.unbindBel(site)
        ctx.bindBel(site, cell, STRENGTH_WEAK)

report_path = placed_netlist().parent / "crossbar.txt"
lines = []
exec(text[text.index(marks[2]):text.index(marks[3])])
report_path.write_text("\n".join(lines) + "\n")
print(lines[-1])
