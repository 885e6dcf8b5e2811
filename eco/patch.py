import json
import math
import sys

import odb
from openroad import Design, Tech

from changed import changed_registers
from netlist import Netlist, is_boundary, is_output, is_register

FANOUT_LIMIT = 8
REACH = 300   # um, registers nearer than this share copied gates
# um. The farthest register from its leaf buffer in release 1.1's tree: 34 um at the median, 79 um at the 99th
# percentile, 98 um at most (1,877 leaves, measured on release 1.1's final database). A new register joins an
# existing leaf only if that leaf's buffer lies within this reach.
CLOCK_REACH = 80
CLOCK_CLUSTER = 60   # um, new registers of one new leaf lie within this distance of its first register


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


class Patch:
    def __init__(self, design, mapped, changed, added):
        self.design = design
        self.block = design.getBlock()
        self.db = design.getDb()
        self.netlist = mapped
        self.changed = changed
        self.added = added
        self.driver = {}
        for inst, (cell, pins) in mapped.cells.items():
            for pin, net in pins.items():
                if net and is_output(pin):
                    self.driver[net] = (inst, pin)
        self.net_map = {}
        self.new_insts = []
        self.new_registers = {}
        self.dead_nets = []
        self.touched = set()
        self.copies = {}
        self.taps = {}
        self.clock_cells = []
        self.count = 0

    # NAMES AND OBJECTS
    def find_inst(self, name):
        inst = self.block.findInst(escaped(name))
        if inst is None:
            raise SystemExit(f"eco patch: {name} is not in the start database")
        return inst

    def new_name(self, kind):
        self.count += 1
        return f"eco1_{kind}_{self.count}"

    def create_inst(self, master_name, name):
        master = self.db.findMaster(master_name)
        if master is None:
            raise SystemExit(f"eco patch: no master {master_name}")
        inst = odb.dbInst_create(self.block, master, name)
        self.new_insts.append(inst)
        return inst

    def create_net(self, name):
        return odb.dbNet_create(self.block, name)

    # CONE COPY
    # A net of the new netlist is found in the database at a register, macro or port of the same name; any
    # gate between is copied, buffers left out.
    def port_net(self, name):
        term = self.block.findBTerm(name)
        if term is None:
            raise SystemExit(f"eco patch: no port {name}")
        net = term.getNet()
        sinks = loads(net)
        if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            return sinks[0].getInst().findITerm("X").getNet()
        return net

    def db_net(self, net, group):
        key = (group, net)
        if key in self.net_map:
            return self.net_map[key]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            raise SystemExit(f"eco patch: constant {net} reaches a gate; ties are expected")
        if net not in self.driver:
            if net in self.netlist.inputs:
                found = self.port_net(net)
                self.net_map[key] = found
                return found
            raise SystemExit(f"eco patch: net {net} of the new netlist has no driver")
        inst_name, pin = self.driver[net]
        cell, pins = self.netlist.cells[inst_name]
        if is_boundary(cell):
            if inst_name in self.new_registers:
                found = self.new_registers[inst_name].findITerm(pin).getNet()
            else:
                found = self.tap(self.find_inst(inst_name), pin, group)
        elif cell.startswith("sg13g2_buf"):
            found = self.db_net(pins["A"], group)
        else:
            inst = self.create_inst(cell, self.new_name("cell"))
            self.copies[(group, inst_name)] = inst
            found = self.create_net(self.new_name("net"))
            self.net_map[key] = found
            for cell_pin, cell_net in sorted(pins.items()):
                if is_output(cell_pin):
                    inst.findITerm(cell_pin).connect(found)
                else:
                    inst.findITerm(cell_pin).connect(self.db_net(cell_net, group))
        self.net_map[key] = found
        return found

    # TAPS
    # A register or macro output of the start database feeds the copied gates through a buffer of its own beside
    # it, so that its own loads, and the paths through them, see one small load more and no long wire.
    def tap(self, inst, pin, group):
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is None:
            net = self.create_net(self.new_name("net"))
            iterm.connect(net)
        key = (inst.getName(), pin, group)
        if key not in self.taps:
            buffer = self.create_inst("sg13g2_buf_2", self.new_name("tap"))
            output = self.create_net(self.new_name("net"))
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(output)
            self.touched.add(net.getName())
            x, y = center(inst)
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            self.taps[key] = output
        return self.taps[key]

    # REGISTERS
    def create_registers(self):
        for name in self.added:
            cell, pins = self.netlist.cells[name]
            if not is_register(cell):
                raise SystemExit(f"eco patch: added endpoint {name} is a {cell}, not a register")
            inst = self.create_inst(cell.replace("sg13g2_dfrbp", "sg13g2_sdfrbp"), escaped(name))
            inst.findITerm("Q").connect(self.create_net(escaped(pins["Q"])))
            self.new_registers[name] = inst

    def connect_data(self):
        for name in self.changed:
            cell, pins = self.netlist.cells[name]
            if not is_register(cell):
                raise SystemExit(f"eco patch: changed endpoint {name} is a {cell}, not a register")
            iterm = self.find_inst(name).findITerm("D")
            self.dead_nets.append(iterm.getNet())
            self.touched.add(iterm.getNet().getName())
            iterm.disconnect()
            iterm.connect(self.db_net(pins["D"], self.group[name]))
        for name, inst in self.new_registers.items():
            cell, pins = self.netlist.cells[name]
            inst.findITerm("D").connect(self.db_net(pins["D"], self.group[name]))

    # PLACEMENT
    # A new register starts at the mean place of the registers and ports that its cone reads, and a changed one
    # stays. Registers within a reach of one another form a group, and each group gets its own copy of the gates
    # in front of it, built beside its registers, so that the long wires are the inputs from far registers and
    # not the paths inside a cone.
    def cone_of(self, net):
        gates, leaves = set(), set()
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                leaves.add(("port", net))
                continue
            inst_name, pin = self.driver[net]
            cell, pins = self.netlist.cells[inst_name]
            if is_boundary(cell):
                leaves.add(("cell", inst_name))
                continue
            if not cell.startswith("sg13g2_buf"):
                gates.add(inst_name)
            stack.extend(n for p, n in pins.items() if not is_output(p) and n)
        return gates, leaves

    def leaf_point(self, leaf):
        kind, name = leaf
        if kind == "port":
            term = self.block.findBTerm(name)
            if term is None:
                return None
            box = term.getBBox()
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if name in self.added:
            return None
        inst = self.block.findInst(escaped(name))
        return center(inst) if inst is not None and inst.isPlaced() else None

    def group_endpoints(self, reach):
        self.location = {}
        for name in sorted(self.added):
            leaves = self.cone_of(self.netlist.cells[name][1]["D"])[1]
            points = [point for point in (self.leaf_point(leaf) for leaf in leaves) if point]
            if not points:
                raise SystemExit(f"eco patch: the cone of {name} reads no placed register or port")
            self.location[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        for name in sorted(self.changed):
            self.location[name] = center(self.find_inst(name))
        centers = []
        self.group = {}
        for name in sorted(self.location):
            point = self.location[name]
            for index, other in enumerate(centers):
                if math.dist(point, other) < reach:
                    self.group[name] = index
                    break
            else:
                centers.append(point)
                self.group[name] = len(centers) - 1
        return centers

    def place(self):
        owners = {}
        for name in self.location:
            for gate in self.cone_of(self.netlist.cells[name][1]["D"])[0]:
                owners.setdefault((self.group[name], gate), []).append(self.location[name])
        for name, inst in self.new_registers.items():
            inst.setLocation(*self.location[name])
            inst.setPlacementStatus("PLACED")
        for key, inst in self.copies.items():
            points = owners.get(key)
            if not points:
                raise SystemExit(f"eco patch: copied gate {key[1]} lies in no register's cone of its group")
            inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            inst.setPlacementStatus("PLACED")
        unplaced = [inst.getName() for inst in self.new_insts if not inst.isPlaced()]
        if unplaced:
            raise SystemExit(f"eco patch: new cells without a place, e.g. {unplaced[:3]}")

    # CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
    # A new register joins the nearest register on the same reset of the new netlist, and the nearest register
    # for scan enable, on that register's nets in the database, where the net still has room under the fanout
    # limit. Clock: a new register joins the leaf of a register on the same clock of the new netlist (the same
    # clock gate) whose leaf buffer is nearest, if that buffer lies within CLOCK_REACH and the leaf has room.
    # Release 1.1's leaves are mostly full, and joining the nearest leaf with room once put new registers 200 to
    # 413 um from their buffer (clock pin slew 211 ps at the typical corner, against 150 ps). The new registers
    # that no such leaf takes get leaves of their own: a buffer of the nearest leaf buffer's kind, fed from that
    # buffer's input net (the tree's level above the leaf), placed among at most eight new registers within
    # CLOCK_CLUSTER of each other. Its arrival is that of a leaf of the same level, so the tree stays balanced.
    def join_nets(self):
        by_net = {}
        for name, (cell, pins) in self.netlist.cells.items():
            if is_register(cell) and name not in self.new_registers:
                for pin in ("CLK", "RESET_B"):
                    by_net.setdefault((pin, pins[pin]), []).append(name)
        new_names = {inst.getName() for inst in self.new_registers.values()}
        registers = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbp")
                     and inst.getName() not in new_names]
        joined = []
        for name, inst in sorted(self.new_registers.items()):
            cell, pins = self.netlist.cells[name]
            x, y = center(inst)
            for pin in ("RESET_B", "SCE"):
                if pin == "SCE":
                    candidates = registers
                else:
                    candidates = [self.find_inst(other) for other in by_net.get((pin, pins[pin]), [])]
                if not candidates:
                    raise SystemExit(f"eco patch: no register shares {pin} with {name}")
                ranked = sorted(candidates, key=lambda other: math.dist((x, y), center(other)))
                chosen = None
                for other in ranked[:400]:
                    net = other.findITerm(pin).getNet()
                    if len(loads(net)) < FANOUT_LIMIT:
                        chosen = net
                        break
                if chosen is None:
                    raise SystemExit(f"eco patch: no {pin} net with room near {name}")
                inst.findITerm(pin).connect(chosen)
                joined.append({"register": name, "pin": pin, "net": chosen.getName()})
        joined += self.join_clocks(by_net)
        return joined

    def leaves_of(self, by_net, clock):
        leaves = {}
        for other in by_net.get(("CLK", clock), []):
            net = self.find_inst(other).findITerm("CLK").getNet()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                raise SystemExit(f"eco patch: clock leaf {net.getName()} has {len(drivers)} drivers")
            leaves[net.getName()] = (net, drivers[0].getInst())
        return sorted(leaves.values(), key=lambda leaf: leaf[0].getName())

    def join_clocks(self, by_net):
        reach = CLOCK_REACH * self.block.getDbUnitsPerMicron()
        joined, homeless = [], {}
        for name, inst in sorted(self.new_registers.items()):
            clock = self.netlist.cells[name][1]["CLK"]
            leaves = self.leaves_of(by_net, clock)
            if not leaves:
                raise SystemExit(f"eco patch: no register shares CLK with {name}")
            point = center(inst)
            chosen = None
            for net, driver in sorted(leaves, key=lambda leaf: math.dist(point, center(leaf[1]))):
                if math.dist(point, center(driver)) > reach:
                    break
                if len(loads(net)) < FANOUT_LIMIT:
                    chosen = net
                    break
            if chosen is None:
                homeless.setdefault(clock, []).append(name)
                continue
            inst.findITerm("CLK").connect(chosen)
            joined.append({"register": name, "pin": "CLK", "net": chosen.getName()})
        cluster_reach = CLOCK_CLUSTER * self.block.getDbUnitsPerMicron()
        for clock, names in sorted(homeless.items()):
            leaves = self.leaves_of(by_net, clock)
            left = list(names)
            while left:
                seed = center(self.new_registers[left[0]])
                members = [name for name in left if math.dist(seed, center(self.new_registers[name])) <= cluster_reach]
                members = members[:FANOUT_LIMIT]
                left = [name for name in left if name not in members]
                points = [center(self.new_registers[name]) for name in members]
                middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
                feed = None
                for net, driver in sorted(leaves, key=lambda leaf: math.dist(middle, center(leaf[1]))):
                    inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
                    if len(inputs) == 1 and inputs[0].getNet() is not None \
                            and len(loads(inputs[0].getNet())) < FANOUT_LIMIT:
                        feed = (inputs[0].getNet(), driver)
                        break
                if feed is None:
                    raise SystemExit(f"eco patch: no clock net with room above a leaf near {members[0]}")
                upper, sibling = feed
                master = sibling.getMaster()
                buffer = self.create_inst(master.getName(), self.new_name("clkleaf"))
                leaf = self.create_net(buffer.getName() + "_net")
                leaf.setSigType("CLOCK")
                in_pin = next(m.getName() for m in master.getMTerms() if m.getIoType() == "INPUT"
                              and m.getSigType() not in ("POWER", "GROUND"))
                out_pin = next(m.getName() for m in master.getMTerms() if m.getIoType() == "OUTPUT")
                buffer.findITerm(in_pin).connect(upper)
                buffer.findITerm(out_pin).connect(leaf)
                buffer.setLocation(*middle)
                buffer.setPlacementStatus("PLACED")
                self.clock_cells.append(buffer.getName())
                for name in members:
                    self.new_registers[name].findITerm("CLK").connect(leaf)
                    joined.append({"register": name, "pin": "CLK", "net": leaf.getName(),
                                   "leaf_buffer": buffer.getName(), "fed_from": upper.getName(),
                                   "beside": sibling.getName()})
        return joined

    # SWEEP
    # Gates and buffers whose outputs no longer reach a load are removed, back along their inputs. Antenna
    # diodes do not count as loads.
    def sweep(self):
        removed = []
        work = list(self.dead_nets)
        while work:
            net = work.pop()
            if net is None or net.getSigType() != "SIGNAL" or net.getBTerms():
                continue
            sinks = loads(net)
            if any(not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna") for iterm in sinks):
                continue
            for iterm in sinks:
                removed.append((iterm.getInst().getName(), iterm.getInst().getMaster().getName()))
                odb.dbInst_destroy(iterm.getInst())
            for iterm in [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if is_boundary(master) or master.startswith("sg13g2_sdfrbp"):
                    continue
                for other in inst.getITerms():
                    if other.isInputSignal() and other.getNet() is not None:
                        work.append(other.getNet())
                        self.touched.add(other.getNet().getName())
                removed.append((inst.getName(), master))
                odb.dbInst_destroy(inst)
            if not list(net.getITerms()):
                odb.dbNet_destroy(net)
        return removed


# SCAN CHAINS
# The new registers join the core chains after their nearest core register, and the seven core chains are then
# split again into equal lengths. Where a register's predecessor is unchanged its scan input is left alone, so
# the hold buffers of the chain stay. A new link takes the old scan input net of the register that followed the
# predecessor, which is the predecessor's output behind those buffers.
def split(ordered, parts):
    size, extra = divmod(len(ordered), parts)
    pieces, start = [], 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        pieces.append(ordered[start:end])
        start = end
    return pieces


def restitch(patch, record, fabric_chain):
    block = patch.block
    chains = record["chains"]
    old = {entry["chain"]: list(entry["registers"]) for entry in chains}
    core_indices = [index for index in sorted(old) if index != fabric_chain]
    sequence = [name for index in core_indices for name in old[index]]
    synchronizers = set(record["synchronizer_first_stages"])

    previous_of, next_of = {}, {}
    for index, names in old.items():
        for position, name in enumerate(names):
            previous_of[name] = names[position - 1] if position else ("in", index)
            next_of[name] = names[position + 1] if position + 1 < len(names) else ("out", index)
    scan_in_net = {name: block.findInst(name).findITerm("SCD").getNet() for name in previous_of}
    tail_net = {}
    for index in old:
        tail_net[index] = block.findInst(f"scan_out_buffer_{index}").findITerm("A")

    location = {name: center(block.findInst(name)) for name in sequence}
    after = {}
    for name, inst in sorted(patch.new_registers.items()):
        point = center(inst)
        nearest = min(sequence, key=lambda other: math.dist(point, location[other]))
        after.setdefault(nearest, []).append(inst.getName())
    merged = []
    for name in sequence:
        merged.append(name)
        merged.extend(after.get(name, []))
    pieces = split(merged, len(core_indices))
    for piece in pieces:
        if piece[-1] in synchronizers:
            for position in range(len(piece) - 2, -1, -1):
                if piece[position] not in synchronizers:
                    piece.append(piece.pop(position))
                    break
    new = dict(zip(core_indices, pieces))
    new[fabric_chain] = old[fabric_chain]

    used_nets = set()
    relinked = 0
    for index, names in new.items():
        for position, name in enumerate(names):
            wanted = names[position - 1] if position else ("in", index)
            if previous_of.get(name) == wanted:
                continue
            iterm = block.findInst(name).findITerm("SCD")
            if isinstance(wanted, tuple):
                old_head = old[index][0]
                net = scan_in_net[old_head]
            else:
                follower = next_of.get(wanted)
                if isinstance(follower, str) and follower not in used_nets and previous_of.get(follower) == wanted:
                    net = scan_in_net[follower]
                    used_nets.add(follower)
                else:
                    net = block.findInst(wanted).findITerm("Q").getNet()
            if iterm.getNet() is not None:
                patch.dead_nets.append(iterm.getNet())
                patch.touched.add(iterm.getNet().getName())
                iterm.disconnect()
            iterm.connect(net)
            patch.touched.add(net.getName())
            relinked += 1
        tail = names[-1]
        if next_of.get(tail) != ("out", index):
            buffer_input = tail_net[index]
            patch.dead_nets.append(buffer_input.getNet())
            patch.touched.add(buffer_input.getNet().getName())
            buffer_input.disconnect()
            buffer_input.connect(block.findInst(tail).findITerm("Q").getNet())
            patch.touched.add(buffer_input.getNet().getName())
            relinked += 1

    summary = []
    for entry in chains:
        index = entry["chain"]
        summary.append(dict(entry, length=len(new[index]), registers=new[index]))
    return {"chains": summary, "synchronizer_first_stages": record["synchronizer_first_stages"]}, relinked


def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("".join(f"{line}\n" for line in lines))


def main(start, old_generic, new_generic, mapped_path, chains_in, target, chains_out, report_path):
    added, changed = changed_registers(old_generic, new_generic)
    mapped = Netlist(mapped_path)
    work = target.rsplit(".", 1)[0]

    tech = Tech()
    design = Design(tech)

    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::eco_result")
        if status != "0":
            raise SystemExit(f"eco patch: {command.split()[0]} failed: {design.evalTclString('set ::eco_result')}")
        return design.evalTclString("set ::eco_result")
    tcl("source eco/eco1.tcl")
    tcl(f"eco_open {start}")
    block = design.getBlock()

    # Fill is taken out for the patch and put back where it is still free at the end of the ECO.
    write_lines(work + ".fill.txt", [f"{inst.getName()} {inst.getMaster().getName()} {inst.getLocation()[0]} "
                                     f"{inst.getLocation()[1]} {inst.getOrient()}"
                                     for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_fill")])
    tcl("remove_fillers")
    tcl("global_route -start_incremental")

    patch = Patch(design, mapped, changed, added)
    groups = patch.group_endpoints(REACH * block.getDbUnitsPerMicron())
    patch.create_registers()
    patch.connect_data()
    patch.place()
    joined = patch.join_nets()
    with open(chains_in) as file:
        record = json.load(file)
    fabric_chain = next(entry["chain"] for entry in record["chains"] if entry["clock"] == "fabric_clk")
    chains, relinked = restitch(patch, record, fabric_chain)
    removed = patch.sweep()
    new_names = {inst.getName() for inst in patch.new_insts}
    removed_new = [name for name, master in removed if name in new_names]
    if removed_new:
        raise SystemExit(f"eco patch: the sweep removed new cells, e.g. {removed_new[:3]}")
    with open(chains_out, "w") as file:
        json.dump(chains, file, indent=1)

    # PLACEMENT, REPAIR AND ROUTE
    write_lines(work + ".new.txt", sorted(new_names))
    write_lines(work + ".touched.txt", sorted(patch.touched))
    tcl(f"eco_new_cells [split [string trimright [read [open {work}.new.txt]]] \"\\n\"]")
    tcl(f"set ::eco_touched [dict create]; foreach name [split [string trimright [read [open {work}.touched.txt]]] \"\\n\"] "
        "{ dict set ::eco_touched $name 1 }")
    tcl("eco_legalize")
    tcl("set ::eco_touched [eco_repair $::eco_touched {estimate design setup}]")
    tcl("eco_legalize")
    tcl("set ::eco_violations [eco_route $::eco_touched]")
    tcl(f"eco_write_new {work}.new.txt")
    tcl(f"write_db {target}")
    tcl(f"set file [open {work}.route.txt w]; puts $file \"$::eco_violations $::eco_rerouted [dict size $::eco_new]\"; close $file")
    violations, rerouted, new_cells = (int(word) for word in open(work + ".route.txt").read().split())

    report = {
        "changed_registers": changed,
        "added_registers": added,
        "added_clock_cells": patch.clock_cells,
        "cells_added_by_patch": len(patch.new_insts),
        "gates_added_by_patch": len(patch.new_insts) - len(added) - len(patch.clock_cells),
        "cells_added_with_repair": new_cells,
        "cells_removed": len(removed),
        "removed": [name for name, master in removed],
        "groups": [[x / block.getDbUnitsPerMicron(), y / block.getDbUnitsPerMicron()] for x, y in groups],
        "scan_links_changed": relinked,
        "chain_lengths": [entry["length"] for entry in chains["chains"]],
        "nets_routed": rerouted,
        "route_violations": violations,
        "joined": joined,
    }
    with open(report_path, "w") as file:
        json.dump(report, file, indent=1)
    print(f"eco patch: {len(changed)} registers changed, {len(added)} added, {report['gates_added_by_patch']} gates "
          f"copied, {len(patch.clock_cells)} clock leaf buffers, {new_cells} cells new after repair, {len(removed)} cells removed, {relinked} scan links changed, "
          f"chains {report['chain_lengths']}, {rerouted} nets routed, {violations} route violations")
    if violations:
        raise SystemExit(f"eco patch: the route left {violations} violations")


if __name__ == "__main__":
    main(*sys.argv[1:])
