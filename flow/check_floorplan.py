import json
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

import settings
from floorplan import macro_role
from pins import pin_group
from scan import clock_domain, first_stages, flops

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from utilization import starting_failures, starting_utilization  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    return tech, design


def upstream_register(net, registers):
    # Repair may put buffers between two chain registers.
    for _ in range(32):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst in registers:
            return inst
        source = inst.findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def main(database):
    folder = Path(database).parent
    tech, design = load(database)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # OUTLINE AND UTILIZATION
    aspect = die.dx() / die.dy()
    check(abs(aspect / settings.ASPECT - 1) <= 0.01, f"aspect ratio {aspect:.4f}, planned {settings.ASPECT}")
    synthesis = odb.dbDatabase.create()
    odb.read_db(synthesis, str(folder / "1_synth.odb"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / scale ** 2
    check(abs(macro_area - settings.MACRO_AREA_UM2) <= 0.001 * settings.MACRO_AREA_UM2,
          f"macro area {macro_area:.0f} um2, planned {settings.MACRO_AREA_UM2:.0f}")
    utilization = starting_utilization(synthesis.getChip().getBlock(), block)
    for message in starting_failures(utilization):
        check(False, message)

    # MACROS, HALOS AND KEEP-OUTS
    check(len(macros) == 10, f"{len(macros)} macros, planned 10")
    rows = [row.getBBox() for row in block.getRows()]

    def overlaps(row, box):
        return row.xMin() < box[2] and box[0] < row.xMax() and row.yMin() < box[3] and box[1] < row.yMax()

    for inst in macros:
        name = inst.getName()
        role = macro_role(inst)
        orientation = inst.getOrient()
        check(orientation == settings.ORIENTATION.get(role), f"{name} is {orientation}, planned {settings.ORIENTATION.get(role)}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        halo = inst.getHalo()
        check(halo is not None and halo.xMin() >= settings.HALO_X * scale - 1 and halo.yMin() >= settings.HALO_Y * scale - 1,
              f"{name} has no halo of {settings.HALO_X} x {settings.HALO_Y} um")
        box = inst.getBBox()
        keep_out = (box.xMin() - int(settings.HALO_X * scale) + 1, box.yMin() - int(settings.HALO_Y * scale) + 1,
                    box.xMax() + int(settings.HALO_X * scale) - 1, box.yMax() + int(settings.HALO_Y * scale) - 1)
        check(not any(overlaps(row, keep_out) for row in rows), f"a row runs into the keep-out of {name}")
        if role == ("payload", 0, 0):
            check(box.yMax() == core.yMax(), f"{name} is not against the north core edge")
        if role == ("payload", 1, 0):
            check(box.yMin() == core.yMin(), f"{name} is not against the south core edge")
    blockages = list(block.getBlockages())
    check(sum(1 for b in blockages if b.isSoft()) >= 4, "the RAM channel mouths have no soft blockages")
    check(sum(1 for b in blockages if b.getMaxDensity() > 0) >= 2, "the RAM channels have no partial blockages")

    # PINS
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    check(box.getTechLayer().getName() == settings.TOP_ROUTING_LAYER,
                          f"supply pin {term.getName()} on {box.getTechLayer().getName()}")
            continue
        edge, _ = pin_group(term.getName())
        pins = list(term.getBPins())
        check(len(pins) == 1, f"port {term.getName()} has {len(pins)} pins")
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                check(layer in settings.PIN_LAYERS_ALLOWED, f"port {term.getName()} on {layer}")
                side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                        "north": box.yMax() == die.yMax()}
                check(side.get(edge, False), f"port {term.getName()} is not on the {edge} edge")

    def mean_y(prefix):
        ys = [pin.getBBox().yCenter() for term in block.getBTerms() if term.getName().startswith(prefix)
              for pin in term.getBPins()]
        return sum(ys) / len(ys)

    check(mean_y("link0_") > mean_y("link1_") > mean_y("link2_") > mean_y("link3_"), "links are not in order from the north")
    check(mean_y("port0_") > mean_y("port1_"), "port0 is not north of port1")

    # LAYERS
    top = block.getTech().findLayer(settings.TOP_ROUTING_LAYER).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    check(False, f"{net.getName()} has a shape on {layer.getName()}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    check(False, f"{net.getName()} is routed on {layer.getName()}")
                    break

    # SCAN CHAINS
    record = json.loads((folder / "scan_chains.json").read_text())["chains"]
    registers = flops(block)
    domains = {inst: clock_domain(inst) for inst in registers}
    by_name = {inst.getName(): inst for inst in registers}
    synchronizers = first_stages(block, domains)
    check(len(record) == settings.SCAN_CHAINS, f"{len(record)} scan chains, planned {settings.SCAN_CHAINS}")
    chained = 0
    for chain in record:
        names = chain["registers"]
        chained += len(names)
        insts = [by_name.get(name) for name in names]
        check(all(insts), f"chain {chain['chain']} names registers that are not in the database")
        if not all(insts):
            continue
        clocks = {domains[inst] for inst in insts}
        check(len(clocks) == 1, f"chain {chain['chain']} mixes clocks {sorted(map(str, clocks))}")
        check(names[-1] not in synchronizers, f"chain {chain['chain']} ends on synchronizer stage {names[-1]}")
        scan_in = block.findBTerm(chain["scan_in"]).getNet()
        check(insts[0].findITerm("SCD").getNet() is not None, f"chain {chain['chain']} has an open scan input")
        for previous, inst in zip(insts, insts[1:]):
            net = inst.findITerm("SCD").getNet()
            if net is None or upstream_register(net, set(registers)) != previous:
                check(False, f"chain {chain['chain']} is broken before {inst.getName()}")
                break
        out_net = block.findBTerm(chain["scan_out"]).getNet()
        check(upstream_register(out_net, set(registers)) == insts[-1], f"{chain['scan_out']} is not driven by its chain")
        del scan_in
    check(chained == len(registers), f"{chained} of {len(registers)} scan registers are on chains")
    lengths = sorted(chain["length"] for chain in record if chain["clock"] == "core_clk")
    check(lengths and lengths[-1] - lengths[0] <= 1, f"core_clk chains are not balanced: {lengths}")

    if failures:
        for message in failures:
            print(f"FAIL {message}")
        sys.exit(1)
    print(f"PASS floorplan and scan targets hold: aspect {aspect:.3f}, starting utilization {100 * utilization:.1f}%, "
          f"{len(macros)} macros as planned, {len(record)} chains")


if __name__ == "__main__":
    main(sys.argv[1])
