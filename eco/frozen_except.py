import json
import sys
from pathlib import Path

# FROZEN EXCEPTIONS OF THE ECO CONFIGURATION
# Rewrites the except list of [frozen] in the ECO's sign-off configuration from the patch record: the registers
# that the change adds, the clock leaf buffers that it adds for them, and the cells of release 1.1 that it removes. The list is committed, so that a later
# patch that touches other cells fails the frozen check.
BEGIN = "# BEGIN FROZEN EXCEPTIONS (written by eco/frozen_except.py from the patch record)"
END = "# END FROZEN EXCEPTIONS"


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main(record_path, config_path):
    record = json.loads(Path(record_path).read_text())
    added = sorted(plain(name) for name in record["added_registers"])
    clock = sorted(plain(name) for name in record["added_clock_cells"])
    removed = sorted(plain(name) for name in record["removed"])
    lines = [BEGIN, "except = ["]
    lines.append(f"    # {len(added)} registers that the VC remap adds")
    lines += [f'    "{name}",' for name in added]
    lines.append(f"    # {len(clock)} clock leaf buffers added for new registers far from every leaf with room")
    lines += [f'    "{name}",' for name in clock]
    lines.append(f"    # {len(removed)} gates and buffers of release 1.1 in front of the changed registers, removed")
    lines += [f'    "{name}",' for name in removed]
    lines += ["]", END]
    config = Path(config_path).read_text()
    start, end = config.index(BEGIN), config.index(END) + len(END)
    Path(config_path).write_text(config[:start] + "\n".join(lines) + config[end:])
    print(f"frozen exceptions: {len(added)} registers added, {len(clock)} clock leaf buffers added, "
          f"{len(removed)} cells removed")


if __name__ == "__main__":
    main(*sys.argv[1:])
