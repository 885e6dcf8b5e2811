import re
import sys
from collections import Counter

from openroad import Design, Tech

# Instance names as the flow's steps give them, first match wins.
KINDS = [
    ("fill", r"^(FILLER|FILL)"),
    ("tap", r"^(TAP|PHY|WELLTAP)"),
    ("macro diode", r"^(macro_diode_|antenna_left_)"),
    ("antenna repair diode", r"^ANTENNA"),
    ("clock tree delay buffer", r"^delaybuf_"),
    ("clock tree dummy load", r"^clkload"),
    ("clock tree buffer", r"^clkbuf_"),
    ("clock balance buffer", r"^clkbalance_"),
    ("clock root and gate driver", r"^(clkroot_pin|clkgate_driver_)"),
    ("hold buffer", r"^(hold\d|clkeco_hold_)"),
    ("timing repair buffer", r"^(rebuffer|split\d|clone|gate_clone)"),
    ("slew, load and fanout buffer", r"^(fanout|wire\d|load_slew|max_length|max_cap|buffer\d)"),
    ("port buffer", r"^(input\d|output\d)"),
    ("scan output buffer", r"^scan_out_buffer_"),
    ("tie", r"^tie_"),
]


def kind_of(inst):
    name = inst.getName()
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    return "synthesised logic" if not inst.getMaster().isSequential() else "synthesised register"


def main(database):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    counts = Counter()
    areas = Counter()
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = kind_of(inst)
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / 1e6
    for kind in sorted(counts, key=lambda k: -counts[k]):
        print(f"{kind:32s} {counts[kind]:8d} {areas[kind]:12.0f}")
    print(f"{'total':32s} {sum(counts.values()):8d} {sum(areas.values()):12.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
