import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

import settings


def to_dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def to_um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


# MACRO ROLES
# A macro is found by its master and by the port and bank numbers in its hierarchical name.

def macro_role(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    port = re.search(r'port[^.\d]*?(\d+)', name)
    if port is None:
        raise SystemExit(f"macro {name} has no port number in its name")
    if master == settings.LINK_MACRO:
        return ("link", int(port.group(1)), None)
    if master == settings.PAYLOAD_MACRO:
        bank = re.search(r'bank[^.\d]*?(\d+)', name)
        if bank is None:
            raise SystemExit(f"macro {name} has no bank number in its name")
        return ("payload", int(port.group(1)), int(bank.group(1)))
    raise SystemExit(f"macro {name} of master {master} is not in the plan")


def half_order(inst):
    # The low half of a bank goes west, so bit i of both banks stands at one x.
    last = inst.getName().split(".")[-1]
    rank = {"u_lo": 0, "u_low": 0, "u_hi": 1, "u_high": 1}.get(last, 2)
    return (rank, inst.getName())


def macros_by_role(block):
    groups = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            groups.setdefault(macro_role(inst), []).append(inst)
    for role, insts in groups.items():
        insts.sort(key=half_order)
        expected = 2 if role[0] == "payload" else 1
        if len(insts) != expected:
            raise SystemExit(f"{role}: {len(insts)} macros, the plan has {expected}")
    if len(groups) != len(settings.ORIENTATION):
        raise SystemExit(f"found macro groups {sorted(groups)}, the plan has {sorted(settings.ORIENTATION)}")
    return groups


def standard_cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            area += master.getWidth() * master.getHeight()
    return area / block.getDbUnitsPerMicron() ** 2


def macro_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            area += master.getWidth() * master.getHeight()
    return area / block.getDbUnitsPerMicron() ** 2


def main(source, target, record):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()

    standard_area = standard_cell_area(block)
    macros = macro_area(block)
    die_width, die_height = settings.DIE_UM
    margin_x = settings.CORE_MARGIN_X
    margin_y = settings.CORE_MARGIN_Y
    design.evalTclString(
        f"initialize_floorplan -site {settings.SITE} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{margin_x} {margin_y} {die_width - margin_x:.3f} {die_height - margin_y:.3f}}}")

    # TRACKS
    for layer in settings.TRACK_LAYERS:
        design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {settings.TRACK_X_PITCH} "
                             f"-y_offset 0 -y_pitch {settings.TRACK_Y_PITCH}")
    design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")

    # MACRO ROWS
    # Payload pins are on the macro's south edge in R0. Bank 0 stands against the die edge and bank 1 faces it
    # across the RAM channel, so both rows have their pins in the channel and bit i of both banks at one x.
    core = block.getCoreArea()
    core_x0, core_y0 = to_um(block, core.xMin()), to_um(block, core.yMin())
    core_x1, core_y1 = to_um(block, core.xMax()), to_um(block, core.yMax())
    centre_x = (core_x0 + core_x1) / 2
    groups = macros_by_role(block)
    payload = groups[("payload", 0, 0)][0].getMaster()
    link = groups[("link", 0, None)][0].getMaster()
    payload_width, payload_height = to_um(block, payload.getWidth()), to_um(block, payload.getHeight())
    link_width, link_height = to_um(block, link.getWidth()), to_um(block, link.getHeight())
    row_width = 2 * payload_width + settings.MACRO_GAP
    row_x0 = centre_x - row_width / 2
    row_y = {
        (0, 0): core_y1 - payload_height,
        (0, 1): core_y1 - 2 * payload_height - settings.RAM_CHANNEL,
        (1, 0): core_y0,
        (1, 1): core_y0 + payload_height + settings.RAM_CHANNEL,
    }
    link_y = {
        0: row_y[(0, 1)] - settings.BAND_GAP - link_height,
        1: row_y[(1, 1)] + payload_height + settings.BAND_GAP,
    }
    logic_band = link_y[0] - (link_y[1] + link_height)
    if logic_band < 40:
        raise SystemExit(f"centre band between the link RAMs is {logic_band:.1f} um: the core is too short")

    placed = []
    for (kind, port, bank), orientation in settings.ORIENTATION.items():
        for index, inst in enumerate(groups[(kind, port, bank)]):
            if kind == "payload":
                x = row_x0 + index * (payload_width + settings.MACRO_GAP)
                y = row_y[(port, bank)]
            else:
                x = centre_x - link_width / 2
                y = link_y[port]
            design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                                 f"-orientation {orientation}")
            inst.setPlacementStatus("FIRM")
            box = inst.getBBox()
            halo_x, halo_y = to_dbu(block, settings.HALO_X), to_dbu(block, settings.HALO_Y)
            odb.dbBox_create(inst, halo_x, halo_y, halo_x, halo_y)
            placed.append({"name": inst.getName(), "role": [kind, port, bank], "orientation": orientation,
                           "x": to_um(block, box.xMin()), "y": to_um(block, box.yMin())})

    # MACRO LEGALITY
    grid = block.getTech().getManufacturingGrid()
    boxes = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    for index, (name, box) in enumerate(boxes):
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            raise SystemExit(f"macro {name} is outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            raise SystemExit(f"macro {name} is off the manufacturing grid")
        for other, other_box in boxes[index + 1:]:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
                    box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                raise SystemExit(f"macros {name} and {other} overlap")

    # ROWS AROUND MACROS
    design.evalTclString(f"cut_rows -halo_width_x {settings.HALO_X} -halo_width_y {settings.HALO_Y}")

    # RAM CHANNELS
    # A partial blockage keeps room for the bank wiring while the capture flops still sit at the pins, and soft
    # blockages keep the placer off the channel mouths, where the write and read buses turn into the channel.
    row_x1 = row_x0 + row_width
    for port in (0, 1):
        bottom = min(row_y[(port, 0)], row_y[(port, 1)]) + payload_height
        top = bottom + settings.RAM_CHANNEL
        inner = odb.dbBlockage_create(block, to_dbu(block, row_x0 + settings.MOUTH_LENGTH), to_dbu(block, bottom),
                                      to_dbu(block, row_x1 - settings.MOUTH_LENGTH), to_dbu(block, top))
        inner.setMaxDensity(settings.CHANNEL_DENSITY * 100)
        for x0, x1 in ((row_x0 - settings.HALO_X, row_x0 + settings.MOUTH_LENGTH),
                       (row_x1 - settings.MOUTH_LENGTH, row_x1 + settings.HALO_X)):
            mouth = odb.dbBlockage_create(block, to_dbu(block, x0), to_dbu(block, bottom), to_dbu(block, x1),
                                          to_dbu(block, top))
            mouth.setSoft()

    design.writeDb(target)
    die = block.getDieArea()
    summary = {
        "standard_cell_area_um2": round(standard_area, 1),
        "macro_area_um2": round(macros, 1),
        "die_um": [to_um(block, die.xMax()), to_um(block, die.yMax())],
        "core_um": [core_x0, core_y0, core_x1, core_y1],
        "utilization": round((standard_area + macros) / ((core_x1 - core_x0) * (core_y1 - core_y0)), 4),
        "centre_band_um": round(logic_band, 1),
        "macros": placed,
    }
    Path(record).write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps({key: value for key, value in summary.items() if key != "macros"}))


if __name__ == "__main__":
    main(*sys.argv[1:4])
