"""Directed cases of the testbench: operation lists and the results that the reference model expects."""

import argparse
import os
import random

from model.rob_model import CLUSTERS, COUNTER_NAMES, DEPTH, SLOTS, CaseError, MicroOp, RobModel

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/cases.py"

# Operation codes shared with the testbench
OP_END, OP_DRAW, OP_WRITE, OP_WRITEBACK, OP_WAIT, OP_SETTLE, OP_WAIT_FLUSH, OP_COUNTERS = 0, 1, 2, 3, 4, 5, 6, 7
EXPECT_DRAW, EXPECT_RETIRE, EXPECT_FLUSH, EXPECT_FLUSH_ADDRESS, EXPECT_FREE, EXPECT_COUNTER = 1, 2, 3, 4, 5, 6
EXPECT_END = 15
MAX_OPS = 4096
MAX_EXPECT = 4096


class Case:
    """Builds one case: every call drives the model and appends the matching operation word."""

    def __init__(self, name, seed):
        self.name = name
        self.model = RobModel()
        self.random = random.Random(seed)
        self.ops = []
        self.counter_checks = []
        self.registers = 0
        self.draws_open = False

    # Stimulus
    def draw(self, mask=0xF, pc=None):
        if pc is None:
            pc = self.random.getrandbits(46) << 2
        index = self.model.draw(mask, pc)
        self.draws_open = True
        self.ops.append(OP_DRAW << 124 | mask << 116 | pc)
        return index

    def uop(self, dest=True):
        old = self.registers & 0xFF
        new = (self.registers * 37 + 101) & 0xFF
        self.registers += 1
        return MicroOp(old, new, dest).encode(self.random.getrandbits(5))

    def write(self, cluster, index, uop_valid=0b11, delay=0, dest=(True, True), uops=None):
        if uops is None:
            uops = [self.uop(dest[0]) if uop_valid & 1 else 0, self.uop(dest[1]) if uop_valid & 2 else 0]
        self.model.write(cluster, index, uop_valid, uops)
        self.ops.append(OP_WRITE << 124 | cluster << 116 | index << 96 | uop_valid << 92 | delay << 80
                        | (uops[1] & 0x3FFFFF) << 32 | (uops[0] & 0x3FFFFF))

    def write_all(self, index, uop_valid=0b11, delay=0, clusters=None):
        group = self.model.groups[index]
        for cluster in group.members():
            if clusters is None or cluster in clusters:
                self.write(cluster, index, uop_valid, delay)

    def writebacks(self, bundle, delay=0, in_window=False):
        """One cycle of writebacks: (cluster, port, index, slot[, cause, address]) with a cause meaning an exception."""
        entries = []
        first = True
        for item in bundle:
            cluster, port, index, slot = item[:4]
            exception = len(item) > 4
            cause = item[4] if exception else 0
            address = item[5] if exception else 0
            group = self.model.groups[index]
            if cluster not in group.written or not (group.written[cluster][0] >> slot) & 1:
                raise CaseError(f"{self.name}: writeback to draw {index} cluster {cluster} slot {slot} before its write")
            if exception and self.draws_open:
                raise CaseError(f"{self.name}: an exception may overtake draws still in flight; wait first")
            entries.append((cluster, port, index, slot, exception, cause, address))
            self.ops.append(OP_WRITEBACK << 124 | (0 if first else 1) << 123 | int(in_window) << 122
                            | cluster << 116 | port << 114 | index << 96 | slot << 95 | int(exception) << 94
                            | cause << 88 | (delay if first else 0) << 80 | address)
            first = False
        self.model.writeback_bundle(entries)

    def complete(self, index, delay=0, skip=(), faults=None):
        """Completes every written slot of a group, port = slot, with faults {(cluster, slot): (cause, address)}."""
        faults = faults or {}
        group = self.model.groups[index]
        bundle = []
        for cluster in group.members():
            uop_valid = group.written[cluster][0]
            for slot in range(SLOTS):
                if (uop_valid >> slot) & 1 and (cluster, slot) not in skip:
                    fault = faults.get((cluster, slot))
                    bundle.append((cluster, slot, index, slot) + (tuple(fault) if fault else ()))
        if bundle:
            self.writebacks(bundle, delay)

    def wait(self, cycles):
        """Waits until every issued operation is done, then the given number of cycles."""
        self.draws_open = False
        self.ops.append(OP_WAIT << 124 | cycles)

    def settle(self):
        self.model.settle()
        self.draws_open = False
        self.ops.append(OP_SETTLE << 124)

    def wait_flush(self):
        flushes = len(self.model.flushes)
        self.model.settle()
        if len(self.model.flushes) == flushes:
            raise CaseError(f"{self.name}: no flush is due")
        self.draws_open = False
        self.ops.append(OP_WAIT_FLUSH << 124)

    def counters(self):
        self.settle()
        self.counter_checks.append(dict(self.model.counters))
        self.ops.append(OP_COUNTERS << 124)

    # Expected results
    def expected(self):
        model = self.model
        words = []
        for group in model.groups:
            words.append(EXPECT_DRAW << 124 | group.index << 96 | group.offset)
        for index in model.retired:
            words.append(EXPECT_RETIRE << 124 | index << 96)
        for flush in model.flushes:
            record = flush["record"]
            words.append(EXPECT_FLUSH << 124 | flush["index"] << 96 | record.cause << 90 | record.cluster << 88
                         | record.slot << 87 | flush["walked"] << 64 | flush["pc"])
            words.append(EXPECT_FLUSH_ADDRESS << 124 | record.address)
        for (cluster, lane), registers in sorted(model.freed().items()):
            for register, index in registers:
                words.append(EXPECT_FREE << 124 | cluster << 116 | lane << 115 | index << 96 | register)
        for check in self.counter_checks:
            for number, name in enumerate(COUNTER_NAMES):
                words.append(EXPECT_COUNTER << 124 | number << 112 | check[name])
        words.append(EXPECT_END << 124)
        return words

    def files(self):
        ops = self.ops + [OP_END << 124]
        expect = self.expected()
        if len(ops) > MAX_OPS or len(expect) > MAX_EXPECT:
            raise CaseError(f"{self.name}: {len(ops)} operations, {len(expect)} results; the bench holds {MAX_OPS}")
        header = f"// Generated by {GENERATOR} from the reference model; do not edit. Case {self.name}.\n"
        return {f"{self.name}.ops.hex": header + "".join(f"{word:032x}\n" for word in ops),
                f"{self.name}.expect.hex": header + "".join(f"{word:032x}\n" for word in expect)}


def cause_for(cluster, slot, index):
    return (cluster * 8 + slot * 4 + index) & 0x3F, (0xA000_0000_0000 | index << 8 | cluster << 4 | slot)


# Ring: drain and refill, first group after a flush
def ring_refill():
    case = Case("ring_refill", 11)
    for _ in range(3):
        indices = [case.draw() for _ in range(6)]
        for index in indices:
            case.write_all(index)
        for index in indices:
            case.complete(index)
        case.settle()
    faulting = case.draw()
    case.write_all(faulting)
    case.wait(0)
    case.complete(faulting, faults={(1, 0): cause_for(1, 0, faulting)})
    case.wait_flush()
    case.settle()
    first = case.draw()
    case.write_all(first)
    case.wait(20)
    case.complete(first)
    case.counters()
    return case


# Ring: wrap, then groups that skip clusters and groups with one micro-op
def ring_wrap():
    case = Case("ring_wrap", 12)
    for _ in range(DEPTH + 12):
        index = case.draw()
        case.write_all(index)
        case.complete(index)
    masks = [0b0001, 0b0010, 0b0100, 0b1000, 0b0101, 0b1010, 0b0011, 0b1100, 0b0110, 0b1001, 0b0111, 0b1110]
    for step in range(3 * len(masks)):
        index = case.draw(masks[step % len(masks)])
        uop_valid = (0b01, 0b10, 0b11)[step % 3]
        for cluster in case.model.groups[index].members():
            case.write(cluster, index, uop_valid, dest=(step % 4 != 1, step % 5 != 2))
        case.complete(index)
    case.counters()
    return case


# Ring: drain then one dispatch; full ring with retire and reuse of one entry
def ring_drain():
    case = Case("ring_drain", 13)
    first = case.draw()
    case.write_all(first)
    case.complete(first)
    case.settle()
    single = case.draw(0b0110)
    case.write_all(single)
    case.wait(40)
    case.complete(single)
    case.settle()

    ring = [case.draw() for _ in range(DEPTH)]
    for index in ring:
        case.write_all(index)
    case.wait(20)
    for step in range(12):
        case.complete(ring[step])
        reused = case.draw()
        case.write_all(reused, delay=step % 6)
        ring.append(reused)
    for index in ring[12:]:
        case.complete(index)
    case.counters()
    return case


# Exceptions: every slot faults; two clusters fault in one group in reverse order
def exceptions_all_slots():
    case = Case("exceptions_all_slots", 21)
    for _ in range(2):
        index = case.draw()
        case.write_all(index)
        case.wait(0)
        case.complete(index, faults={(c, s): cause_for(c, s, index) for c in range(CLUSTERS) for s in range(SLOTS)})
        case.wait_flush()
        case.settle()
    burst = [case.draw() for _ in range(8)]
    for index in burst:
        case.write_all(index)
    for index in reversed(burst):
        case.wait(0)
        case.complete(index, faults={(c, s): cause_for(c, s, index) for c in range(CLUSTERS) for s in range(SLOTS)})
    case.wait_flush()
    case.settle()

    index = case.draw()
    case.write_all(index)
    case.wait(0)
    case.writebacks([(3, 1, index, 1) + cause_for(3, 1, index)])
    case.wait(0)
    case.writebacks([(1, 0, index, 0) + cause_for(1, 0, index)], delay=6)
    case.complete(index, skip={(3, 1), (1, 0)}, delay=2)
    case.wait_flush()
    case.settle()

    # Two exceptions on one slot in one cycle: the lower port keeps its record
    index = case.draw()
    case.write_all(index)
    case.wait(0)
    case.writebacks([(2, 3, index, 0, 0x2A, 0xBEEF_0000_3000), (2, 1, index, 0, 0x15, 0xBEEF_0000_1000)])
    case.complete(index, skip={(2, 0)}, delay=1)
    case.wait_flush()
    case.counters()
    return case


# Exceptions: the last completion of the oldest group faults; slot 1 acknowledged before slot 0 faults
def exceptions_late_fault():
    case = Case("exceptions_late_fault", 22)
    index = case.draw()
    case.write_all(index)
    case.complete(index, skip={(2, 0)})
    case.wait(30)
    case.writebacks([(2, 0, index, 0) + cause_for(2, 0, index)])
    case.wait_flush()
    case.settle()

    index = case.draw()
    younger = case.draw()
    case.write_all(index)
    case.write_all(younger)
    case.wait(0)
    case.writebacks([(0, 1, index, 1) + cause_for(0, 1, index)])
    case.wait(30)
    case.writebacks([(0, 0, index, 0) + cause_for(0, 0, index)])
    case.complete(index, skip={(0, 0), (0, 1)}, delay=3)
    case.complete(younger)
    case.wait_flush()
    case.settle()

    # An exception on a slot that is already complete is still recorded
    older = case.draw()
    index = case.draw()
    case.write_all(older)
    case.write_all(index)
    case.complete(index)
    case.wait(10)
    case.writebacks([(3, 2, index, 1) + cause_for(3, 1, index)])
    case.wait(10)
    case.complete(older)
    case.wait_flush()
    case.counters()
    return case


# Exceptions: late writebacks to flushed groups during the walk, then the entries are reused
def exceptions_late_writeback():
    case = Case("exceptions_late_writeback", 23)
    faulting = case.draw()
    flushed = [case.draw() for _ in range(6)]
    for index in [faulting] + flushed:
        case.write_all(index)
    case.wait(0)
    case.complete(faulting, faults={(3, 1): cause_for(3, 1, faulting)})
    case.wait_flush()
    for step in range(24):
        bundle = []
        for cluster in range(CLUSTERS):
            target = flushed[(step + cluster) % len(flushed)]
            bundle.append((cluster, 0, target, 0))
            bundle.append((cluster, 1, target, 1))
        case.writebacks(bundle, in_window=True)
    case.settle()
    reused = [case.draw() for _ in range(7)]
    for index in reused:
        case.write_all(index)
    case.wait(40)
    for index in reused:
        case.complete(index)
    case.counters()
    return case


# Exceptions: a group drawn again after its flush faults in a later cluster first, then in an earlier one
def exceptions_redraw():
    case = Case("exceptions_redraw", 24)
    index = case.draw()
    case.write_all(index)
    case.wait(0)
    case.writebacks([(0, 0, index, 0) + cause_for(0, 0, index), (0, 1, index, 1), (2, 0, index, 0), (2, 1, index, 1),
                     (3, 0, index, 0), (3, 1, index, 1)])
    case.writebacks([(1, 0, index, 0) + cause_for(1, 0, index)])
    case.writebacks([(1, 1, index, 1) + cause_for(1, 1, index)], delay=5)
    case.wait_flush()
    case.settle()

    again = case.draw()
    case.write_all(again)
    case.wait(0)
    case.writebacks([(2, 0, again, 0, 0x2C, 0xC0DE_0000_2C00), (2, 1, again, 1)])
    case.writebacks([(1, 0, again, 0), (1, 1, again, 1, 0x1D, 0xC0DE_0000_1D10)], delay=5)
    case.writebacks([(0, 0, again, 0), (0, 1, again, 1), (3, 0, again, 0), (3, 1, again, 1)], delay=1)
    case.wait_flush()
    case.counters()
    return case


# Back-pressure: flush while one cluster's micro-op writes are held back
def backpressure_held_writes():
    case = Case("backpressure_held_writes", 31)
    faulting = case.draw()
    group_list = [case.draw() for _ in range(7)]
    case.write_all(faulting)
    for index in group_list[:2]:
        case.write_all(index)
    for index in group_list[2:]:
        case.write_all(index, clusters=(0, 2, 3))
    case.wait(0)
    case.complete(faulting, faults={(0, 0): cause_for(0, 0, faulting)})
    case.wait_flush()
    case.wait(25)
    for index in group_list[2:]:
        case.write(1, index, 0b11, delay=3)
    case.counters()
    return case


# Back-pressure: writes of one cluster arrive after the flush in reverse group order
def backpressure_write_after_flush():
    case = Case("backpressure_write_after_flush", 32)
    faulting = case.draw()
    group_list = [case.draw(0b1111 if step % 2 else 0b0101) for step in range(8)]
    case.write_all(faulting)
    for index in group_list:
        case.write_all(index, uop_valid=0b01, clusters=(0, 1, 3))
    case.wait(0)
    case.complete(faulting, faults={(2, 1): cause_for(2, 1, faulting)})
    case.wait_flush()
    for index in reversed(group_list):
        case.write(2, index, 0b11, delay=2)
    case.counters()
    return case


# Back-pressure: a long walk held by one partition while the others run ahead
def backpressure_walk_hold():
    case = Case("backpressure_walk_hold", 33)
    faulting = case.draw()
    group_list = [case.draw() for _ in range(40)]
    case.write_all(faulting)
    case.write_all(group_list[0])
    for index in group_list[1:]:
        case.write_all(index, clusters=(0, 1, 2))
    case.wait(0)
    case.complete(faulting, faults={(1, 1): cause_for(1, 1, faulting)})
    case.wait_flush()
    case.wait(30)
    for index in group_list[1:]:
        case.write(3, index, 0b11, delay=4)
    case.counters()
    return case


# Back-pressure: micro-op writes long after their draw, one cluster in reverse order
def backpressure_late_writes():
    case = Case("backpressure_late_writes", 34)
    group_list = [case.draw() for _ in range(24)]
    for index in group_list:
        case.write_all(index, clusters=(0, 1, 3))
    case.wait(60)
    for index in reversed(group_list):
        case.write(2, index, 0b11, delay=1)
    for index in group_list:
        case.complete(index)
    case.counters()
    return case


CASES = {
    "ring": [ring_refill, ring_wrap, ring_drain],
    "exceptions": [exceptions_all_slots, exceptions_late_fault, exceptions_late_writeback, exceptions_redraw],
    "backpressure": [backpressure_late_writes, backpressure_held_writes, backpressure_write_after_flush,
                     backpressure_walk_hold],
}


def build_all():
    files = {}
    for builders in CASES.values():
        for builder in builders:
            files.update(builder().files())
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    arguments = parser.parse_args()
    files = build_all()
    stale = []
    for name, text in sorted(files.items()):
        path = os.path.join(CASE_FOLDER, name)
        if arguments.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
        else:
            os.makedirs(CASE_FOLDER, exist_ok=True)
            with open(path, "w") as output:
                output.write(text)
    if stale:
        raise SystemExit("stale case files: " + ", ".join(stale))
    print(f"{len(files)} case files {'match' if arguments.check else 'written'}")


if __name__ == "__main__":
    main()
