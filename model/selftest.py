"""Self-test of the reference model: small hand-worked cases, then the stored case files."""

import sys

from model import cases
from model.rob_model import DEPTH, CaseError, MicroOp, RobModel, id_word, idcode

failures = []


def expect(name, seen, wanted):
    if seen != wanted:
        failures.append(f"{name}: got {seen!r}, expected {wanted!r}")


def uop(old, new, dest=True):
    return MicroOp(old, new, dest).encode()


def retire_in_order(wrong):
    model = RobModel()
    first = model.draw(0b0001, 0x100)
    second = model.draw(0b0001, 0x104)
    model.write(0, first, 0b11, [uop(1, 11), uop(2, 12, dest=False)])
    model.write(0, second, 0b01, [uop(3, 13), 0])
    model.writeback_bundle([(0, 0, second, 0, False, 0, 0)])
    model.writeback_bundle([(0, 0, first, 0, False, 0, 0), (0, 1, first, 1, False, 0, 0)])
    model.settle()
    expect("retire order", model.retired, [second, first] if wrong else [first, second])
    freed = model.freed()
    expect("slot 0 frees previous registers in order", [r for r, _ in freed[(0, 0)]], [1, 3])
    expect("no destination frees nothing", freed[(0, 1)], [])


def flush_and_walk():
    model = RobModel()
    older = model.draw(0b0001, 0x200)
    faulting = model.draw(0b0110, 0x204)
    younger = model.draw(0b0100, 0x208)
    model.write(0, older, 0b01, [uop(5, 15), 0])
    model.write(1, faulting, 0b01, [uop(6, 16), 0])
    model.write(2, faulting, 0b10, [0, uop(7, 17)])
    model.write(2, younger, 0b11, [uop(8, 18), uop(9, 19)])
    model.writeback_bundle([(0, 0, older, 0, False, 0, 0)])
    model.writeback_bundle([(2, 0, faulting, 1, True, 3, 0x30)])
    model.writeback_bundle([(1, 2, faulting, 0, True, 4, 0x40)])
    model.settle()
    expect("older group retires", model.retired, [older])
    expect("one flush", len(model.flushes), 1)
    record = model.flushes[0]["record"]
    expect("record is the earliest cluster", (record.cluster, record.slot, record.cause), (1, 0, 4))
    expect("flush PC", model.flushes[0]["pc"], 0x204)
    expect("walk covers the faulting group and younger", model.flushes[0]["walked"], 2)
    freed = model.freed()
    expect("walk frees new registers", ([r for r, _ in freed[(2, 0)]], [r for r, _ in freed[(2, 1)]]), ([18], [17, 19]))
    expect("next group reuses the faulting number", model.next_offset, 1)
    expect("counters", model.counters, {"DISPATCHED": 3, "RETIRED": 1, "FLUSHES": 1, "WALKED": 2})


def redraw():
    model = RobModel()
    first = model.draw(0b0011, 0x300)
    model.write(0, first, 0b01, [uop(1, 11), 0])
    model.write(1, first, 0b11, [uop(2, 12), uop(3, 13)])
    model.writeback_bundle([(0, 0, first, 0, True, 5, 0x50), (1, 1, first, 0, False, 0, 0), (1, 2, first, 1, False, 0, 0)])
    model.settle()
    again = model.draw(0b0011, 0x304)
    expect("a flushed number is drawn again", model.groups[again].offset, model.groups[first].offset)
    model.write(0, again, 0b01, [uop(4, 14), 0])
    model.write(1, again, 0b11, [uop(5, 15), uop(6, 16)])
    model.writeback_bundle([(1, 3, again, 1, True, 7, 0x70)])
    model.writeback_bundle([(0, 0, again, 0, False, 0, 0), (1, 0, again, 0, False, 0, 0)])
    model.settle()
    record = model.flushes[-1]["record"]
    expect("a group drawn again reports its own record", (record.cluster, record.slot, record.cause), (1, 1, 7))


def rules():
    model = RobModel()
    index = model.draw(0b0001, 0)
    model.write(0, index, 0b01, [uop(1, 2), 0])
    model.writeback_bundle([(0, 3, index, 0, True, 9, 0x9), (0, 1, index, 0, True, 7, 0x7)])
    expect("lower port keeps the record", model.groups[index].record().cause, 7)
    model.writeback_bundle([(0, 0, index, 1, False, 0, 0)])
    expect("unwritten slot is not completed", (0, 1) in model.groups[index].complete, False)
    try:
        model.draw(0b0001, 0)
        failures.append("a draw racing a due flush was accepted")
    except CaseError:
        pass

    model = RobModel()
    for number in range(DEPTH + 3):
        index = model.draw(0b1000, number)
        model.write(3, index, 0b01, [uop(number & 0xFF, 0), 0])
        model.writeback_bundle([(3, 0, index, 0, False, 0, 0)])
    expect("group numbers wrap", model.groups[-1].offset, 2)

    model = RobModel()
    model.draw(0b0001, 0)
    expect("MBIST refused with groups in the ring", model.mbist_request(ahb=True, tap=False), False)
    model = RobModel()
    expect("MBIST from both sources at once", model.mbist_request(ahb=True, tap=True), True)
    model.mbist_finish()
    expect("MBIST status owned by AHB", model.mbist_status(), 0b0110)
    model.counting = False
    model.draw(0b0001, 0)
    expect("disabled counters hold", model.counters["DISPATCHED"], 0)


def start_ignored():
    model = RobModel()
    model.draw(0b0001, 0)
    model.mbist_request(ahb=False, tap=True)
    expect("refused TAP start sets the flag", model.ahb_mbist_status(), 0x10000)
    expect("TAP view has no flag", model.mbist_status(), 0)
    model.core_reset()
    expect("core reset clears the flag", model.ahb_mbist_status(), 0)
    expect("AHB start taken", model.mbist_request(ahb=True, tap=False), True)
    model.mbist_request(ahb=True, tap=False)
    expect("AHB start while busy sets the flag", model.ahb_mbist_status(), 0x10001)
    model.mbist_finish()
    expect("flag outlives the run", model.ahb_mbist_status(), 0x10006)
    expect("TAP start taken", model.mbist_request(ahb=False, tap=True), True)
    expect("taken start clears the flag", model.ahb_mbist_status(), 0x00009)
    model.mbist_finish()
    model.mbist_request(ahb=True, tap=False, flushing=True)
    expect("start during a flush sets the flag", model.ahb_mbist_status(), 0x1000E)
    model.mbist_request(ahb=True, tap=True)
    model.mbist_finish()
    expect("both sources taken in one cycle", model.ahb_mbist_status(), 0x00006)
    model.draw(0b0010, 0)
    expect("both sources refused in one cycle", model.mbist_request(ahb=True, tap=True), False)
    expect("flag after both refused", model.ahb_mbist_status(), 0x10006)


def identification():
    expect("ID of revision 2", id_word(), 0x524F0280)
    expect("IDCODE of revision 2", idcode(), 0x24D52001)


def stored_cases():
    files = cases.build_all()
    for name, text in sorted(files.items()):
        path = f"{cases.CASE_FOLDER}/{name}"
        try:
            stored = open(path).read()
        except OSError:
            failures.append(f"missing case file {name}")
            continue
        if stored != text:
            failures.append(f"case file {name} differs from the model")


def main():
    # --wrong swaps one expectation, to show that a fault is reported
    wrong = "--wrong" in sys.argv
    retire_in_order(wrong)
    flush_and_walk()
    redraw()
    rules()
    start_ignored()
    identification()
    stored_cases()
    for failure in failures:
        print("FAIL", failure)
    print(f"model self-test: {len(failures)} failure(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
