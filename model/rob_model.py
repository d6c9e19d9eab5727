"""Transaction-level reference model of Moorea-ROB, as the interface page describes it at its ports."""

import os
import re
from dataclasses import dataclass, field

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "rob_pkg.sv")


def read_package(path=PACKAGE):
    sizes = {}
    with open(path) as source:
        for line in source:
            match = re.search(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", line)
            if not match:
                continue
            text = match.group(2).strip().replace("_", "")
            hexadecimal = re.fullmatch(r"\d*'h([0-9a-fA-F]+)", text)
            if hexadecimal:
                sizes[match.group(1)] = int(hexadecimal.group(1), 16)
            elif text.isdigit():
                sizes[match.group(1)] = int(text)
    return sizes


SIZES = read_package()
DEPTH = SIZES["DEPTH"]
CLUSTERS = SIZES["CLUSTERS"]
SLOTS = SIZES["SLOTS"]

COUNTER_NAMES = ("DISPATCHED", "RETIRED", "FLUSHES", "WALKED")


def id_word():
    """ID over AHB: tag, version and ring depth"""
    return SIZES["AHB_ID_TAG"] << 16 | SIZES["VERSION"] << 8 | (DEPTH & 0xFF)


def idcode():
    return SIZES["IDCODE"]


class CaseError(Exception):
    """The operation list asks for something whose outcome the interface leaves to timing."""


@dataclass
class MicroOp:
    old: int
    new: int
    dest: bool

    @staticmethod
    def decode(word):
        return MicroOp(old=word & 0xFF, new=(word >> 8) & 0xFF, dest=bool((word >> 21) & 1))

    def encode(self, architectural=0):
        return self.old | (self.new << 8) | ((architectural & 0x1F) << 16) | (int(self.dest) << 21)


@dataclass
class Record:
    cluster: int
    slot: int
    cause: int
    address: int


@dataclass
class Group:
    index: int
    offset: int
    mask: int
    pc: int
    written: dict = field(default_factory=dict)      # cluster -> (uop_valid, [MicroOp, MicroOp])
    complete: set = field(default_factory=set)       # (cluster, slot)
    exceptions: dict = field(default_factory=dict)   # (cluster, slot) -> Record
    state: str = "live"                              # live, retired, flushed

    def members(self):
        return [c for c in range(CLUSTERS) if (self.mask >> c) & 1]

    def is_complete(self):
        for cluster in self.members():
            if cluster not in self.written:
                return False
            uop_valid, _ = self.written[cluster]
            for slot in range(SLOTS):
                if (uop_valid >> slot) & 1 and (cluster, slot) not in self.complete:
                    return False
        return True

    def record(self):
        if not self.exceptions:
            return None
        return self.exceptions[min(self.exceptions)]

    def freed(self, cluster, use_new):
        if cluster not in self.written:
            return []
        uop_valid, uops = self.written[cluster]
        result = []
        for slot in range(SLOTS):
            if (uop_valid >> slot) & 1 and uops[slot].dest:
                result.append((slot, uops[slot].new if use_new else uops[slot].old))
        return result


class RobModel:
    """Ring, completion, retire, flush and walk, free list, counters, MBIST status and the start-ignored flag."""

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.groups = []                 # every drawn group, by draw index
        self.ring = []                   # indices of live groups, oldest first
        self.next_offset = 0
        self.retired = []
        self.flushes = []
        self.free_events = {c: [] for c in range(CLUSTERS)}   # (kind, draw index) in port order
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.counting = True
        self.mbist = {"busy": 0, "done": 0, "pass": 0, "source": 0, "fail": 0}
        self.start_ignored = False

    def core_reset(self):
        self.__init__(self.depth)

    # Dispatch
    def draw(self, mask, pc):
        if not 0 < mask < (1 << CLUSTERS):
            raise CaseError("dispatch mask must name at least one cluster")
        if self.flush_due():
            raise CaseError("a draw races with a flush decision; settle first")
        if len(self.ring) >= self.depth:
            self.settle()
        if len(self.ring) >= self.depth:
            raise CaseError("ring full and nothing can retire")
        index = len(self.groups)
        group = Group(index=index, offset=self.next_offset, mask=mask, pc=pc)
        self.next_offset = (self.next_offset + 1) % self.depth
        self.groups.append(group)
        self.ring.append(index)
        self.count("DISPATCHED")
        return index

    def write(self, cluster, index, uop_valid, uop_words):
        group = self.groups[index]
        if not (group.mask >> cluster) & 1:
            raise CaseError(f"write to cluster {cluster} outside the mask of draw {index}")
        if cluster in group.written:
            raise CaseError(f"second write of draw {index} to cluster {cluster}")
        if uop_valid == 0:
            raise CaseError("a write carries at least one micro-op")
        group.written[cluster] = (uop_valid, [MicroOp.decode(word) for word in uop_words])

    # Writebacks, one bundle a cycle; the lower port keeps its record on a shared slot
    def writeback_bundle(self, bundle):
        for cluster, port, index, slot, exception, cause, address in sorted(bundle, key=lambda w: (w[0], w[1])):
            group = self.groups[index]
            if group.state != "live":
                continue
            if cluster not in group.written or not (group.written[cluster][0] >> slot) & 1:
                continue
            group.complete.add((cluster, slot))
            if exception and (cluster, slot) not in group.exceptions:
                group.exceptions[(cluster, slot)] = Record(cluster, slot, cause, address)

    # Retire and flush of the oldest group, as often as they apply
    def flush_due(self):
        if not self.ring:
            return False
        oldest = self.groups[self.ring[0]]
        return oldest.is_complete() and bool(oldest.exceptions)

    def settle(self):
        while self.ring:
            oldest = self.groups[self.ring[0]]
            if not oldest.is_complete():
                return
            if oldest.exceptions:
                self.flush(oldest)
                continue
            oldest.state = "retired"
            self.ring.pop(0)
            self.retired.append(oldest.index)
            self.count("RETIRED")
            for cluster in oldest.members():
                self.free_events[cluster].append(("retire", oldest.index))

    def flush(self, faulting):
        record = faulting.record()
        walked = list(self.ring)
        self.flushes.append({"index": faulting.index, "pc": faulting.pc, "record": record, "walked": len(walked)})
        self.count("FLUSHES")
        for index in walked:
            group = self.groups[index]
            group.state = "flushed"
            self.count("WALKED")
            for cluster in group.members():
                self.free_events[cluster].append(("walk", index))
        self.ring = []
        self.next_offset = faulting.offset

    # Freed registers per cluster and slot lane, in port order
    def freed(self):
        lanes = {(c, s): [] for c in range(CLUSTERS) for s in range(SLOTS)}
        for cluster, events in self.free_events.items():
            for kind, index in events:
                group = self.groups[index]
                if kind == "walk" and cluster not in group.written:
                    raise CaseError(f"walk of draw {index} waits for a cluster {cluster} write that never arrives")
                for slot, register in group.freed(cluster, use_new=(kind == "walk")):
                    lanes[(cluster, slot)].append((register, index))
        return lanes

    # Counters and MBIST
    def count(self, name):
        if self.counting:
            self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    # Requests of one clk cycle; both sources together are taken or refused together
    def mbist_request(self, ahb, tap, flushing=False):
        if not (ahb or tap):
            return False
        if self.ring or self.mbist["busy"] or flushing:
            self.start_ignored = True
            return False
        self.mbist = {"busy": 1, "done": 0, "pass": 0, "source": 0 if ahb else 1, "fail": 0}
        self.start_ignored = False
        return True

    def mbist_finish(self, fail_bits=0):
        self.mbist.update(busy=0, done=1, fail=fail_bits, **{"pass": int(fail_bits == 0)})

    def mbist_status(self):
        """The 16-bit status, as the TAP reads it"""
        status = self.mbist
        return (status["busy"] | status["done"] << 1 | status["pass"] << 2 | status["source"] << 3
                | (status["fail"] & 0x3FF) << 4)

    def ahb_mbist_status(self):
        return int(self.start_ignored) << 16 | self.mbist_status()
