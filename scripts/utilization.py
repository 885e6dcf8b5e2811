import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

STARTING_UTILIZATION = 0.52      # the specification's starting utilization, which fixed the outline
TOLERANCE = 0.01


def give_up(message):
    print(f"utilization: {message}")
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        give_up(f"missing file {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    if block is None:
        give_up(f"{path} holds no block")
    return block


# AREAS
# Fill cells are left out, since they take up whatever room is left. Diodes and tie cells count as cells.
def areas(block):
    scale = block.getDbUnitsPerMicron() ** 2
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif master.getType() != "CORE_SPACER":
            cells += area
    return cells / scale, macros / scale


def core_area(block):
    core = block.getCoreArea()
    return core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2


# Standard cells and macros over the core, and standard cells over the core less the macros
def utilization(block):
    cells, macros = areas(block)
    core = core_area(block)
    return (cells + macros) / core, cells / (core - macros)


# Synthesized cells and placed macros over the core of the floorplan
def starting_utilization(synthesized, floorplan):
    cells, _ = areas(synthesized)
    _, macros = areas(floorplan)
    return (cells + macros) / core_area(floorplan)


def starting_failures(value):
    failures = []
    if abs(settings.UTILIZATION - STARTING_UTILIZATION) > 1e-9:
        failures.append(f"the flow's settings plan {100 * settings.UTILIZATION:.0f}% starting utilization, "
                        f"the specification {100 * STARTING_UTILIZATION:.0f}%")
    if abs(value - STARTING_UTILIZATION) > TOLERANCE:
        failures.append(f"starting utilization {100 * value:.1f}%, the specification's is "
                        f"{100 * STARTING_UTILIZATION:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    synthesized = read(arguments.synth)
    placed = read(arguments.placed)
    final = read(arguments.final)
    failures = []

    # STARTING UTILIZATION
    start = starting_utilization(synthesized, placed)
    print(f"FIGURE utilization_start_pct {100 * start:.2f}")
    failures += starting_failures(start)

    # PLACED AND FINAL DATABASES
    for label, block in (("placed", placed), ("final", final)):
        cells, macros = areas(block)
        if cells <= 0 or macros <= 0 or core_area(block) <= macros:
            failures.append(f"the {label} database has {cells:.0f} um2 of cells, {macros:.0f} um2 of macros "
                            f"and a core of {core_area(block):.0f} um2")
            continue
        total, free = utilization(block)
        print(f"utilization: {label}: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area(block):.0f} um2")
        print(f"FIGURE utilization_{label}_pct {100 * total:.2f}")
        print(f"FIGURE utilization_{label}_cells_pct {100 * free:.2f}")
        if free > 1:
            failures.append(f"the {label} cells need {100 * free:.1f}% of the room beside the macros")

    if failures:
        print("FAIL utilization: " + "; ".join(failures))
        sys.exit(1)
    print("PASS utilization")


if __name__ == "__main__":
    main()
