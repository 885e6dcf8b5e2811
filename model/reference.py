import json
from collections import deque
from dataclasses import dataclass, field

# SIZES AND RESET VALUES

LINKS = 4
PORTS = 2
STREAMS = 16
QUEUES = 16
CELLS = 256
WORDS_PER_CELL = 8
COUNTER_MAX = 0xFFFF

ID_VALUE = 0xB15CA602
TIMEOUT_RESET = 4096
QUANTUM_RESET = 0x0404

OKAY = "OKAY"
ERROR = "ERROR"

# A timeout event must follow an idle gap at least this close to TIMEOUT.
# The exact cycle of the cut depends on the input pipeline, so a gap within
# the margin may or may not time out and the model accepts either.
TIMEOUT_MARGIN = 8


class CaseError(Exception):
    pass


# CRC-16/MCRF4XX

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc


def word_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def payload_crc(words):
    return crc16(word_bytes(words))


def crc_good(words):
    if len(words) < 2:
        return True
    return (words[-1] & 0xFFFF) == payload_crc(words[1:-1])


# BEATS AND CELLS

@dataclass
class Beat:
    data: int
    enables: int
    last: bool


def beats_of(words):
    beats = []
    for index in range(0, len(words), 2):
        pair = words[index:index + 2]
        if len(pair) == 2:
            data = pair[0] | (pair[1] << 32)
            enables = 0xFF
        else:
            data = pair[0]
            enables = 0x0F
        beats.append(Beat(data, enables, index + 2 >= len(words)))
    return beats


def cells_of(word_count):
    return (word_count + WORDS_PER_CELL - 1) // WORDS_PER_CELL


def beat_bytes(beat):
    raw = beat.data.to_bytes(8, "little")
    return bytes(raw[lane] for lane in range(8) if beat.enables >> lane & 1)


# PACKETS

@dataclass
class Packet:
    stream: int
    port: int
    queue: int
    vc: int = 0                 # at the port, from the map at the start word
    words: list = field(default_factory=list)
    cells: int = 0

    @property
    def data_type(self):
        return self.words[0] & 0x3F

    @property
    def beat_count(self):
        return (len(self.words) + 1) // 2


@dataclass
class StreamMap:
    enable: bool = False
    port: int = 0
    queue: int = 0
    allocation: int = 0
    remap: bool = False
    out_vc: int = 0

    def encode(self):
        return (int(self.enable) | self.port << 4 | self.queue << 8 | int(self.remap) << 14 | self.out_vc << 12
                | self.allocation << 16)

    def port_vc(self, stream):
        return self.out_vc if self.remap else stream % 4


@dataclass
class LinkState:
    open: Packet = None
    vc: int = None              # vc of the last start
    words_since_start: int = None
    last_idle: int = 0          # idle cycles just before the next word or event


# DWRR SCHEDULER

class Scheduler:
    def __init__(self, queue_count):
        self.deficit = [0] * queue_count
        self.pointer = queue_count - 1

    def arrive(self, queue, quantum):
        self.deficit[queue] = quantum

    def pick(self, holding, quantum):
        if not holding:
            return None
        eligible = [queue for queue in holding if self.deficit[queue] > 0]

        # refill folded into the pick
        if not eligible:
            for queue in holding:
                self.deficit[queue] += quantum[queue]
            eligible = holding

        count = len(self.deficit)
        for step in range(1, count + 1):
            queue = (self.pointer + step) % count
            if queue in eligible:
                self.pointer = queue
                return queue
        return None

    def run(self, queues, quantum, window=None):
        # In every cycle the pick is taken from the deficits registered at
        # the start of that cycle, then the beat issued in that cycle is
        # charged. The next pick is made in the cycle of the current packet's
        # last beat, so it sees every beat of that packet but the last.
        count = len(queues)
        picks = []
        beats = [0] * count
        current = None
        remaining = 0
        cycle = 0
        while True:
            if window is not None and cycle > window:
                break
            holding = [queue for queue in range(count) if queues[queue]]
            if current is None and not holding:
                break

            chosen = None
            if current is None or remaining == 1:
                chosen = self.pick(holding, quantum)

            if current is not None:
                queue = current[0]
                beats[queue] += 1
                if queues[queue]:
                    self.deficit[queue] -= 1
                remaining -= 1
                if remaining == 0:
                    current = None

            if chosen is not None:
                packet = queues[chosen].popleft()
                if not queues[chosen]:
                    self.deficit[chosen] = 0
                current = (chosen, packet)
                remaining = packet.beat_count
                picks.append({"cycle": cycle, "queue": chosen, "packet": packet})
            cycle += 1
        return picks, beats


@dataclass
class ShapePacket:
    beat_count: int


def backlogged_schedule(quanta, packet_beats, window):
    # every queue listed in packet_beats holds packets for the whole window
    queue_count = len(quanta)
    queues = [deque() for _ in range(queue_count)]
    scheduler = Scheduler(queue_count)
    for queue, beats in enumerate(packet_beats):
        if beats:
            depth = window // beats + 2
            queues[queue].extend(ShapePacket(beats) for _ in range(depth))
            scheduler.arrive(queue, quanta[queue])
    picks, served = scheduler.run(queues, quanta, window)
    return [pick["queue"] for pick in picks], served


# HUB

class Hub:
    def __init__(self, queue_count=QUEUES, egress="immediate"):
        if egress not in ("immediate", "held"):
            raise CaseError(f"unknown egress mode {egress}")
        self.queue_count = queue_count
        self.egress = egress
        self.output = [[] for _ in range(PORTS)]
        self.reset_core()

    def reset_core(self):
        self.timeout = TIMEOUT_RESET
        self.maps = [StreamMap(False, stream // 8, stream % self.queue_count, 0) for stream in range(STREAMS)]
        self.quantum = [[QUANTUM_RESET] * self.queue_count for _ in range(PORTS)]
        self.granted = [0] * STREAMS
        self.in_use = [0] * STREAMS
        self.counters = {name: [0] * STREAMS for name in ("packets", "errors", "truncated", "dropped")}
        self.sent = [0] * PORTS

        # credit accounting
        self.framed = [0] * STREAMS
        self.returned = [0] * STREAMS
        self.drop_credits = [0] * STREAMS
        self.grants = [[] for _ in range(STREAMS)]
        self.history = [[] for _ in range(STREAMS)]

        self.links = [LinkState() for _ in range(LINKS)]
        self.store = [[deque() for _ in range(self.queue_count)] for _ in range(PORTS)]
        self.schedulers = [Scheduler(self.queue_count) for _ in range(PORTS)]

    # REGISTER DECODE

    def decode(self, address):
        if address == 0x000:
            return "id", None
        if address == 0x004:
            return "config", None
        if address == 0x008:
            return "timeout", None
        if 0x040 <= address < 0x080:
            return "map", (address - 0x040) // 4
        if 0x080 <= address < 0x100:
            port = (address - 0x080) // 0x40
            queue = (address - 0x080) % 0x40 // 4
            if queue < self.queue_count:
                return "quantum", (port, queue)
            return None, None
        if 0x100 <= address < 0x200:
            stream = (address - 0x100) // 16
            name = ("packets", "errors", "truncated", "dropped")[(address - 0x100) % 16 // 4]
            return name, stream
        if 0x200 <= address < 0x208:
            return "sent", (address - 0x200) // 4
        if 0x300 <= address < 0x340:
            return "status", (address - 0x300) // 4
        return None, None

    def access(self, address, size):
        if size != 2 or address % 4 or not 0 <= address < 0x1000:
            return None, None
        return self.decode(address)

    # REGISTER READ

    def read(self, address, size=2):
        kind, index = self.access(address, size)
        if kind is None:
            return ERROR, 0
        if kind == "id":
            return OKAY, ID_VALUE
        if kind == "config":
            return OKAY, self.queue_count | CELLS << 16
        if kind == "timeout":
            return OKAY, self.timeout
        if kind == "map":
            return OKAY, self.maps[index].encode()
        if kind == "quantum":
            port, queue = index
            return OKAY, self.quantum[port][queue]
        if kind == "sent":
            return OKAY, self.sent[index]
        if kind == "status":
            return OKAY, self.in_use[index] | self.granted[index] << 16
        return OKAY, self.counters[kind][index]

    # REGISTER WRITE

    def write(self, address, data, size=2):
        kind, index = self.access(address, size)
        if kind is None or kind in ("id", "config", "status"):
            return ERROR
        if kind == "timeout":
            self.timeout = data & 0xFFFF
            return OKAY
        if kind == "map":
            return self.write_map(index, data)
        if kind == "quantum":
            return self.write_quantum(index[0], index[1], data & 0xFFFF)
        if kind == "sent":
            self.sent[index] = 0
            return OKAY
        self.counters[kind][index] = 0
        return OKAY

    def largest_allocation(self, port, queue, skip=None):
        return max([entry.allocation for stream, entry in enumerate(self.maps)
                    if stream != skip and entry.port == port and entry.queue == queue] + [0])

    def write_quantum(self, port, queue, value):
        if value < 4 * self.largest_allocation(port, queue) + 4:
            return ERROR
        self.quantum[port][queue] = value
        return OKAY

    def write_map(self, stream, data):
        old = self.maps[stream]
        new = StreamMap(bool(data & 1), data >> 4 & 1, data >> 8 & 0xF, data >> 16 & 0x1FF, bool(data >> 14 & 1),
                        data >> 12 & 3)
        route = (new.port, new.queue, new.remap, new.out_vc)
        old_route = (old.port, old.queue, old.remap, old.out_vc)
        same_fields = route == old_route and new.allocation == old.allocation

        # clearing the enable, or no change, is always accepted
        if same_fields and (old.enable or not new.enable):
            self.maps[stream] = new
            return OKAY

        if old.enable:
            return ERROR
        if self.in_use[stream] and route != old_route:
            return ERROR
        if new.allocation > CELLS or new.allocation < self.granted[stream]:
            return ERROR
        others = sum(entry.allocation for index, entry in enumerate(self.maps)
                     if index != stream and entry.port == new.port)
        if others + new.allocation > CELLS:
            return ERROR
        if new.queue >= self.queue_count:
            return ERROR
        largest = max(new.allocation, self.largest_allocation(new.port, new.queue, skip=stream))
        if self.quantum[new.port][new.queue] < 4 * largest + 4:
            return ERROR

        self.maps[stream] = new
        if new.enable:
            increase = new.allocation - self.granted[stream]
            if increase > 0:
                self.grants[stream].append(increase)
            self.granted[stream] = new.allocation
        return OKAY

    # CREDITS

    def credits_held(self, stream):
        return self.granted[stream] - (self.framed[stream] - self.returned[stream])

    def frame_cell(self, stream, packet):
        if self.credits_held(stream) < 1:
            raise CaseError(f"stream {stream} frames a cell with no credit")
        self.framed[stream] += 1
        if packet is None:
            self.returned[stream] += 1
            self.drop_credits[stream] += 1
        else:
            packet.cells += 1
            self.in_use[stream] += 1

    def free_cells(self, packet):
        self.in_use[packet.stream] -= packet.cells
        self.returned[packet.stream] += packet.cells

    def count(self, name, stream):
        self.counters[name][stream] = min(self.counters[name][stream] + 1, COUNTER_MAX)

    # INGRESS

    def close(self, link, outcome):
        state = self.links[link]
        packet = state.open
        state.open = None
        self.history[packet.stream].append({"outcome": outcome, "words": len(packet.words), "cells": packet.cells})
        if outcome == "good":
            self.count("packets", packet.stream)
            queue = self.store[packet.port][packet.queue]
            if not queue:
                self.schedulers[packet.port].arrive(packet.queue, self.quantum[packet.port][packet.queue])
            queue.append(packet)
            if self.egress == "immediate":
                self.drain(packet.port)
            return
        self.count("errors" if outcome == "error" else "truncated", packet.stream)
        self.free_cells(packet)

    def timer_paused(self, link):
        packet = self.links[link].open
        stream = packet.stream
        return self.credits_held(stream) == 0 and self.in_use[stream] > packet.cells

    def link_idle(self, link, cycles, timeout_follows):
        state = self.links[link]
        state.last_idle = cycles
        if state.open is None or self.timeout == 0 or self.timer_paused(link):
            return
        if cycles >= self.timeout + TIMEOUT_MARGIN and not timeout_follows:
            raise CaseError(f"link {link} is idle {cycles} cycles in a packet without a timeout")

    def link_event(self, link, kind):
        state = self.links[link]
        if state.open is None:
            raise CaseError(f"{kind} on link {link} with no open packet")
        if kind == "timeout":
            if self.timeout == 0 or self.timer_paused(link):
                raise CaseError(f"timeout on link {link} while its timer is off or paused")
            if state.last_idle + TIMEOUT_MARGIN <= self.timeout:
                raise CaseError(f"timeout on link {link} after only {state.last_idle} idle cycles")
        elif kind != "overflow":
            raise CaseError(f"unknown event {kind}")
        self.close(link, "truncated")
        state.last_idle = 0

    def link_word(self, link, data, start=False, end=False, err=False, vc=0):
        if not 0 <= link < LINKS or not 0 <= vc < 4:
            raise CaseError("link or vc out of range")
        state = self.links[link]
        state.last_idle = 0
        stream = 4 * link + vc

        if start:
            if state.open is not None:
                self.close(link, "truncated")
            state.vc = vc
            state.words_since_start = 0
            entry = self.maps[stream]
            if entry.enable:
                state.open = Packet(stream, entry.port, entry.queue, entry.port_vc(stream))
            else:
                self.count("dropped", stream)
                self.history[stream].append({"outcome": "dropped"})
        elif state.words_since_start is None:
            return
        elif vc != state.vc:
            raise CaseError(f"link {link} changes vc without a start")

        # cell framing shared with the link
        if state.words_since_start % WORDS_PER_CELL == 0:
            self.frame_cell(stream, state.open)
        state.words_since_start += 1

        if state.open is None:
            return
        state.open.words.append(data)
        if err:
            self.close(link, "error")
        elif end:
            self.close(link, "good" if crc_good(state.open.words) else "error")

    # EGRESS

    def drain(self, port):
        picks, _ = self.schedulers[port].run(self.store[port], self.quantum[port])
        for pick in picks:
            packet = pick["packet"]
            self.output[port].append(packet)
            self.free_cells(packet)
            self.sent[port] = min(self.sent[port] + 1, COUNTER_MAX)

    # REPORTS

    def stream_report(self):
        report = {}
        for stream in range(STREAMS):
            if not (self.history[stream] or self.grants[stream] or self.framed[stream]):
                continue
            report[str(stream)] = {
                "packets": self.counters["packets"][stream],
                "errors": self.counters["errors"][stream],
                "truncated": self.counters["truncated"][stream],
                "dropped": self.counters["dropped"][stream],
                "cells_framed": self.framed[stream],
                "credits_returned": self.returned[stream],
                "drop_credits": self.drop_credits[stream],
                "grants": list(self.grants[stream]),
                "granted": self.granted[stream],
                "in_use": self.in_use[stream],
                "history": list(self.history[stream]),
            }
        return report

    def port_report(self):
        report = {}
        for port in range(PORTS):
            packets = []
            for packet in self.output[port]:
                beats = beats_of(packet.words)
                packets.append({
                    "stream": packet.stream,
                    "queue": packet.queue,
                    "vc": packet.vc,
                    "dt": packet.data_type,
                    "words": len(packet.words),
                    "beat_count": len(beats),
                    "last_be": beats[-1].enables,
                    "beats": [[beat.data, beat.enables, int(beat.last)] for beat in beats],
                })
            report[str(port)] = {
                "sent": self.sent[port],
                "order": [packet["stream"] for packet in packets],
                "packets": packets,
                "bytes": port_bytes(self.output[port]).hex(),
            }
        return report


def port_bytes(packets):
    return b"".join(beat_bytes(beat) for packet in packets for beat in beats_of(packet.words))


# CASE FILES

def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return value


def expand_words(items, link_vc=0):
    # Expands packet shorthands into plain link words. The generated header
    # carries the payload length in bits [23:8] and the data type in [5:0].
    words = []
    vc = link_vc
    for item in items:
        if "packet" in item:
            spec = item["packet"]
            vc = spec.get("vc", vc)
            payload = spec.get("payload", 0)
            if isinstance(payload, int):
                seed = number(spec.get("seed", 0x10000000 * (vc + 1)))
                payload = [(seed + index * 0x01010101) & 0xFFFFFFFF for index in range(payload)]
            else:
                payload = [number(word) for word in payload]
            header = number(spec.get("dt", 0x2A)) & 0x3F | len(payload) << 8
            footer = payload_crc(payload)
            crc = spec.get("crc", "good")
            if crc == "bad":
                footer ^= 0x0001
            elif crc != "good":
                footer = number(crc)
            footer |= number(spec.get("footer_high", 0)) << 16
            closing = spec.get("close", "end")
            words.append({"data": header, "start": 1, "vc": vc})
            words.extend({"data": word, "vc": vc} for word in payload)
            words.append({"data": footer, "vc": vc, closing: 1})
        elif "short" in item:
            spec = item["short"]
            vc = spec.get("vc", vc)
            words.append({"data": number(spec["data"]), "start": 1, "end": 1, "vc": vc})
        elif "repeat" in item:
            repeated = expand_words(item["items"], vc)
            words.extend(repeated * item["repeat"])
            if repeated:
                vc = repeated[-1].get("vc", vc)
        else:
            word = dict(item)
            if "data" in word:
                word["data"] = number(word["data"])
                vc = word.setdefault("vc", vc)
            words.append(word)
    return words


def run_link(hub, link, items):
    words = expand_words(items, hub.links[link].vc or 0)
    for index, word in enumerate(words):
        if "idle" in word:
            following = words[index + 1] if index + 1 < len(words) else {}
            hub.link_idle(link, word["idle"], following.get("event") == "timeout")
        elif "event" in word:
            hub.link_event(link, word["event"])
        else:
            hub.link_word(link, word["data"], bool(word.get("start")), bool(word.get("end")),
                          bool(word.get("err")), word["vc"])


def run_case(case):
    hub = Hub(case.get("queues", QUEUES), case.get("egress", "immediate"))
    steps = []
    for step in case.get("steps", []):
        record = None
        if "write" in step:
            record = {"response": hub.write(number(step["write"]), number(step["data"]), step.get("size", 2))}
        elif "read" in step:
            response, value = hub.read(number(step["read"]), step.get("size", 2))
            record = {"response": response, "value": value}
        elif "link" in step:
            run_link(hub, step["link"], step["words"])
        elif "drain" in step:
            for port in step["drain"]:
                hub.drain(port)
        elif "snapshot" in step:
            record = {"streams": hub.stream_report(), "ports": hub.port_report()}
        elif "reset" in step:
            if step["reset"] == "core":
                hub.reset_core()
            elif step["reset"] != "fabric":
                raise CaseError(f"unknown reset {step['reset']}")
        else:
            raise CaseError(f"unknown step {step}")
        steps.append(record)

    # ready rises at the end of every case
    for port in range(PORTS):
        hub.drain(port)

    result = {"steps": steps, "streams": hub.stream_report(), "ports": hub.port_report()}

    if "crc" in case:
        values = []
        for vector in case["crc"]:
            if "ascii" in vector:
                data = vector["ascii"].encode()
            elif "bytes" in vector:
                data = bytes.fromhex(vector["bytes"])
            else:
                data = word_bytes([number(word) for word in vector["words"]])
            values.append(crc16(data))
        result["crc"] = values

    if "scheduler" in case:
        setup = case["scheduler"]
        quanta = [number(value) for value in setup["quanta"]]
        order, served = backlogged_schedule(quanta, setup["packet_beats"], setup["window"])
        result["scheduler"] = {"order": order, "beats": served}
    return result


def load_case(path):
    with open(path) as handle:
        return json.load(handle)


def port_byte_order(case, port):
    # only for cases in which every stream has a queue of its own
    report = run_case(case)["ports"][str(port)]
    owners = {}
    for packet in report["packets"]:
        if owners.setdefault(packet["queue"], packet["stream"]) != packet["stream"]:
            raise CaseError(f"queue {packet['queue']} is shared by two streams")
    return bytes.fromhex(report["bytes"])
