#!/usr/bin/env python3
"""Order of the top's scan chains, from the placed scan elements."""
import argparse
import itertools
import json
import math
import sys

CHAINS = 8
HOP_MAX_UM = 25.0
PARTITIONS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]

# Domains in chain order. The TAP and AHB flops sit at the outer corner next to the scan
# ports, so the first chain starts there and changes domain twice. The falling-edge flops
# of a domain lead it, so that each flop of the chain takes exactly one shift cycle.
DOMAIN_ORDER = ["tck", "hclk", "clk"]


def read_elements(path):
    elements = []
    for line in open(path):
        name, master, x, y, domain, edge = line.rstrip("\n").split("\t")
        elements.append({"name": name, "master": master, "x": float(x), "y": float(y),
                         "domain": domain, "edge": edge})
    return elements


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def spare(element):
    """A spare flop stays beside the rest of its set, where the spare cell stage put it"""
    return element["name"].startswith("spare_")


def first_stage(element):
    return "stage1" in element["name"].split("$")[0]


def tour(elements, start, reach=12.0):
    """Walk from a start point that always takes, among the unvisited flops within reach, the
    one with the fewest unvisited flops within reach of it (Warnsdorff's rule), the nearer on a
    tie. Flops at the edge of a group are so taken on the way and not left behind."""
    left = list(elements)
    bins = {}
    for element in left:
        bins.setdefault((int(element["x"] // reach), int(element["y"] // reach)), []).append(element)
    close = {}
    for element in left:
        bx, by = int(element["x"] // reach), int(element["y"] // reach)
        close[element["name"]] = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                                  for other in bins.get((bx + dx, by + dy), [])
                                  if other is not element and distance(element, other) <= reach]
    free = {element["name"]: len(close[element["name"]]) for element in left}
    unvisited = {element["name"]: element for element in left}
    path = []
    here = start
    while unvisited:
        if "name" in here and here["name"] in close:
            options = [other for other in close[here["name"]] if other["name"] in unvisited]
        else:
            options = []
        if options:
            element = min(options, key=lambda other: (free[other["name"]], distance(here, other)))
        else:
            element = min(unvisited.values(), key=lambda other: distance(here, other))
        del unvisited[element["name"]]
        for other in close[element["name"]]:
            free[other["name"]] -= 1
        path.append(element)
        here = element
    return path


def cost(a, b):
    """Length of a hop, with the part over 20 um weighed twenty times, so that the walk
    trades many short hops for one long one"""
    if b is None:
        return 0.0
    span = distance(a, b)
    return span + 20.0 * max(0.0, span - (HOP_MAX_UM - 5.0))


def neighbours(elements, count=16):
    """The nearest few elements of each, from a grid of 10 um bins"""
    bins = {}
    for element in elements:
        bins.setdefault((int(element["x"] // 10), int(element["y"] // 10)), []).append(element)
    near = {}
    for element in elements:
        bx, by = int(element["x"] // 10), int(element["y"] // 10)
        reach = 1
        while True:
            found = [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                     for other in bins.get((bx + dx, by + dy), []) if other is not element]
            if len(found) >= count or reach > 25:
                break
            reach += 1
        found.sort(key=lambda other: distance(element, other))
        near[element["name"]] = found[:count]
    return near


def two_opt(path, fixed_end, near):
    """Reverse a stretch wherever that lowers the cost of the two hops at its ends, trying
    near elements as new neighbours. The first element (the anchor) stays, and so does the
    last where the walk must end there."""
    count = len(path)
    last = count - 2 if fixed_end else count - 1
    changed_any = False
    for _ in range(100):
        position = {element["name"]: index for index, element in enumerate(path)}
        changed = False
        for i in range(1, count):
            a, b = path[i - 1], path[i]
            tried = [(c, "a") for c in near.get(a["name"], [])] + [(c, "b") for c in near.get(b["name"], [])]
            for c, side in tried:
                j = position.get(c["name"])
                if j is None or j == 0:
                    continue
                if side == "a" and j >= i and j <= last:
                    d = path[j + 1] if j + 1 < count else None
                    gain = cost(a, b) + cost(c, d) - cost(a, c) - cost(b, d)
                    start, stop = i, j
                elif side == "a" and j < i - 1:
                    e = path[j + 1]
                    gain = cost(c, e) + cost(a, b) - cost(c, a) - cost(e, b)
                    start, stop = j + 1, i - 1
                elif side == "b" and j < i - 1:
                    e = path[j - 1]
                    gain = cost(e, c) + cost(a, b) - cost(e, a) - cost(c, b)
                    start, stop = j, i - 1
                elif side == "b" and j > i + 1 and j - 1 <= last:
                    e = path[j - 1]
                    gain = cost(a, b) + cost(e, c) - cost(a, e) - cost(b, c)
                    start, stop = i, j - 1
                else:
                    continue
                if gain > 0.01:
                    path[start:stop + 1] = path[start:stop + 1][::-1]
                    for index in range(start, stop + 1):
                        position[path[index]["name"]] = index
                    changed = changed_any = True
                    break
        if not changed:
            break
    return changed_any


def or_opt(path, fixed_end, near, longest=3):
    """Move a stretch of one to three elements, either way round, next to a near element
    wherever that lowers the cost"""
    changed_any = False
    for _ in range(50):
        changed = False
        i = 1
        while i < len(path):
            count = len(path)
            last = count - 1 if fixed_end else count
            done = False
            for length in range(1, longest + 1):
                if i + length > last:
                    break
                stretch = path[i:i + length]
                names = {element["name"] for element in stretch}
                before = path[i - 1]
                after = path[i + length] if i + length < count else None
                removed = cost(before, stretch[0]) + cost(stretch[-1], after) - cost(before, after)
                rest = path[:i] + path[i + length:]
                position = None
                for c in near.get(stretch[0]["name"], []) + near.get(stretch[-1]["name"], []):
                    if c["name"] in names:
                        continue
                    if position is None:
                        position = {element["name"]: index for index, element in enumerate(rest)}
                    j = position[c["name"]]
                    following = rest[j + 1] if j + 1 < len(rest) else None
                    if following is None and fixed_end:
                        continue
                    for piece in (stretch, stretch[::-1]):
                        added = cost(c, piece[0]) + cost(piece[-1], following) - cost(c, following)
                        if added < removed - 0.01:
                            path[:] = rest[:j + 1] + piece + rest[j + 1:]
                            done = True
                            break
                    if done:
                        break
                if done:
                    break
            if done:
                changed = changed_any = True
            i += 1
        if not changed:
            break
    return changed_any


def clusters(members, reach=HOP_MAX_UM - 5.0):
    """Groups of flops joined by hops of at most 20 um"""
    group = {element["name"]: element["name"] for element in members}

    def root(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    bins = {}
    for element in members:
        bins.setdefault((int(element["x"] // reach), int(element["y"] // reach)), []).append(element)
    for element in members:
        bx, by = int(element["x"] // reach), int(element["y"] // reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in bins.get((bx + dx, by + dy), []):
                    if distance(element, other) <= reach:
                        group[root(element["name"])] = root(other["name"])
    parts = {}
    for element in members:
        parts.setdefault(root(element["name"]), []).append(element)
    return list(parts.values())


def gather_strays(elements, reach=HOP_MAX_UM - 5.0, small=3):
    """Registers in a group of up to three with no other scan flop of their clock within
    20 um are moved next to the nearest flop outside the group, since no order of the chain
    could reach them in short hops. Detailed placement then finds them legal sites there."""
    moves = []
    for domain in sorted({element["domain"] for element in elements}):
        members = [element for element in elements if element["domain"] == domain]
        size_of = {}
        for part in clusters(members, reach):
            for element in part:
                size_of[element["name"]] = len(part)
        # Targets first, from the places as they are, so that two strays do not meet
        targets = []
        for element in members:
            if len(members) <= small or size_of[element["name"]] > small or spare(element):
                continue
            outside = [other for other in members if size_of[other["name"]] > small]
            target = min(outside, key=lambda other: distance(element, other))
            targets.append((element, target["x"] + (1.0 if element["x"] > target["x"] else -1.0), target["y"]))
        for element, x, y in targets:
            element["x"], element["y"] = x, y
            moves.append(element)
    return moves


def long_hops(path, fixed_end):
    """Reverse a stretch that ends at a long hop wherever that lowers the cost, trying every
    other hop of the walk as the stretch's other end"""
    count = len(path)
    last = count - 2 if fixed_end else count - 1
    changed = False
    for _ in range(100):
        bad = [i for i in range(1, count) if distance(path[i - 1], path[i]) > HOP_MAX_UM - 5.0]
        best = None
        for i in bad:
            a, b = path[i - 1], path[i]
            for j in range(1, count):
                if j < i - 1:
                    gain = cost(path[j - 1], path[j]) + cost(a, b) - cost(path[j - 1], a) - cost(path[j], b)
                    move = (j, i - 1)
                elif i < j <= last:
                    d = path[j + 1] if j + 1 < count else None
                    gain = cost(a, b) + cost(path[j], d) - cost(a, path[j]) - cost(b, d)
                    move = (i, j)
                else:
                    continue
                if gain > 0.01 and (best is None or gain > best[0]):
                    best = (gain, move)
        if best is None:
            break
        start, stop = best[1]
        path[start:stop + 1] = path[start:stop + 1][::-1]
        changed = True
    return changed


def relocate(path, fixed_end, limit=HOP_MAX_UM - 5.0, rounds=20):
    """Move each element that sits behind a long hop to the cheapest place between two
    close neighbours."""
    for _ in range(rounds):
        moved = False
        last = len(path) - 1 if fixed_end else len(path)
        for index in range(1, last):
            element = path[index]
            after = path[index + 1] if index + 1 < len(path) else None
            if distance(path[index - 1], element) <= limit and (after is None or distance(element, after) <= limit):
                continue
            rest = path[:index] + path[index + 1:]
            best, best_cost = None, None
            for slot in range(1, len(rest) + (0 if fixed_end else 1)):
                left = rest[slot - 1]
                right = rest[slot] if slot < len(rest) else None
                if distance(left, element) > limit or (right is not None and distance(element, right) > limit):
                    continue
                cost = distance(left, element) + (distance(element, right) - distance(left, right)
                                                  if right is not None else 0.0)
                if best_cost is None or cost < best_cost:
                    best, best_cost = slot, cost
            if best is not None:
                rest.insert(best, element)
                path[:] = rest
                moved = True
        if not moved:
            break
    return path


def sweep(group, arm_x, arm_y, die_x):
    """Order along the bottom arm: out along the notch channel, then down the end channel.
    Each 2.5 um step along that line is crossed in turn, in alternate directions, so a hop
    is at most a step and the channel's width."""
    end_channel = die_x - 8.0

    def along(element):
        if element["x"] < end_channel:
            return element["x"] - arm_x, element["y"]
        return end_channel - arm_x + (arm_y - element["y"]), element["x"]

    steps = {}
    for element in group:
        position, across = along(element)
        steps.setdefault(int(position // 2.5), []).append((across, element))
    ordered = []
    for number, step in enumerate(sorted(steps)):
        row = sorted(steps[step], key=lambda item: item[0], reverse=number % 2 == 1)
        ordered.extend(element for _, element in row)
    return ordered


def improve(path, fixed_end):
    near = neighbours(path)
    for _ in range(6):
        moved = two_opt(path, fixed_end, near)
        moved = long_hops(path, fixed_end) or moved
        moved = or_opt(path, fixed_end, near) or moved
        relocate(path, fixed_end)
        if not moved:
            break
    return path


def walk(group, anchor, end=None):
    """Short-hop walk through a group from the anchor, ending at end if one is given"""
    inner = [element for element in group if element is not end]
    path = [anchor] + tour(inner, anchor) + ([end] if end else [])
    return improve(path, end is not None)[1:]


def keep_first_stages_inside(path, ends):
    """A synchronizer's first stage may feed only its second stage and scan inputs, which
    scan_en masks. Where one would feed a lockup latch, at the end of a segment or of a
    domain, it trades places with the flop before it."""
    for index in ends:
        if first_stage(path[index]) and index > 0 and not first_stage(path[index - 1]) \
                and path[index - 1]["domain"] == path[index]["domain"]:
            path[index - 1], path[index] = path[index], path[index - 1]
    return path


def bridge_long_hops(path, ends):
    """Flops behind a hop over the limit move onto the line toward the flop after them,
    evenly spaced, so that the gap is crossed in hops under the limit: one flop for a gap of
    up to twice the limit, more for a longer one. Only the bottom arm needs this, where the
    flush stage sits beyond u_bank1 with no other flop of the notch channel near it."""
    moves = []
    index = 1
    while index < len(path) - 1:
        before = path[index - 1]
        if index - 1 in ends or distance(before, path[index]) <= HOP_MAX_UM:
            index += 1
            continue
        # A spare flop at the far side of the gap swaps places in the chain with the flop after
        # it, which then crosses the gap in its stead
        if spare(path[index]) and index not in ends and index + 1 < len(path) - 1 and not spare(path[index + 1]) \
                and path[index + 1]["domain"] == path[index]["domain"]:
            path[index], path[index + 1] = path[index + 1], path[index]
        if spare(path[index]):
            index += 1
            continue
        for count in range(1, 5):
            last = index + count
            if last >= len(path) or any(hop in ends for hop in range(index, last)):
                break
            if len({element["domain"] for element in path[index - 1:last + 1]}) > 1 or any(spare(element) for element in path[index:last]):
                break
            after = path[last]
            if distance(before, after) <= (count + 1) * HOP_MAX_UM:
                for step, element in enumerate(path[index:last], 1):
                    element["x"] = before["x"] + (after["x"] - before["x"]) * step / (count + 1)
                    element["y"] = before["y"] + (after["y"] - before["y"]) * step / (count + 1)
                    moves.append(element)
                index = last - 1
                break
        index += 1
    return moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--elements", required=True, help="name, master, x, y, domain, edge per line")
    parser.add_argument("--start", required=True, help="x,y of the scan ports in um")
    parser.add_argument("--outline", required=True, help="arm_x,arm_y,die_x of the L in um")
    parser.add_argument("--partition-chains", help="the partition's chains.json, for its segment lengths")
    parser.add_argument("--plan", required=True, help="chain and element per line, for the stitch script")
    parser.add_argument("--chains", required=True, help="chains.json for the shift simulation and the checks")
    args = parser.parse_args()

    elements = read_elements(args.elements)
    moves = gather_strays(elements)
    x, y = (float(value) for value in args.start.split(","))
    arm_x, arm_y, die_x = (float(value) for value in args.outline.split(","))
    here = {"name": "scan ports", "x": x, "y": y}

    # Top segments sized so that the whole chains come out equal: a longer partition
    # segment k (four copies in chain k) is paid back by a shorter top segment k
    partition = [0] * CHAINS
    if args.partition_chains:
        for segment in json.load(open(args.partition_chains))["segments"]:
            partition[segment["segment"]] = segment["length"]
    total = len(elements) + len(PARTITIONS) * sum(partition)
    whole = total / CHAINS
    sizes = [round(whole - len(PARTITIONS) * partition[k]) for k in range(CHAINS)]
    sizes[-1] = len(elements) - sum(sizes[:-1])

    # Groups in chain order: each domain's falling-edge flops, then its rising-edge ones. The
    # core clock's flops beside the AHB and TAP, where they stand apart from the rest, lead
    # the whole walk, so that the gap between the two lies at a change of domain and its
    # lockup latch splits it.
    groups = []
    for domain in DOMAIN_ORDER:
        for edge in ("fall", "rise"):
            group = [e for e in elements if e["domain"] == domain and e["edge"] == edge]
            if group:
                groups.append((domain, edge, group))
    core = groups[-1][2]
    outer = []
    parts = clusters([e for e in core if not (e["x"] > arm_x and e["y"] < arm_y)])
    if len(parts) > 1:
        main_part = max(parts, key=len)
        for part in parts:
            if part is not main_part and min(distance(here, e) for e in part) < min(distance(here, e) for e in main_part):
                outer.extend(part)
    if outer:
        names = {e["name"] for e in outer}
        groups = [(groups[-1][0], "rise", outer)] + groups[:-1] + [(groups[-1][0], "rise", [e for e in core if e["name"] not in names])]

    # The small groups at the outer corner go in the order whose longest step between two
    # groups is shortest. A step between domains counts half, since its lockup latch stands
    # midway. The core clock's main group stays last.
    def gap(first, second):
        span = min(distance(a, b) for a in first[2] for b in second[2])
        return span / 2 if first[0] != second[0] else span

    # Every top segment must end on a core-clock flop, because its lockup latch feeds
    # u_bank0, and a latch on another clock would make a crossing there. Orders that put a
    # segment's end into another domain's group come only if no other order is left.
    segment_ends = [index - 1 for index in itertools.accumulate(sizes)]

    def ends_on_core_clock(chain):
        start = 0
        for domain, _, group in chain:
            if any(start <= index < start + len(group) for index in segment_ends) \
                    and domain != DOMAIN_ORDER[-1]:
                return False
            start += len(group)
        return True

    best = None
    for order in itertools.permutations(groups[:-1]):
        chain = list(order) + [groups[-1]]
        worst = max((gap(chain[i], chain[i + 1]) for i in range(len(chain) - 1)), default=0.0)
        key = (not ends_on_core_clock(chain), worst)
        if best is None or key < best[0]:
            best = (key, chain)
    groups = best[1]

    path = []
    for number, (domain, edge, group) in enumerate(groups):
        # The core clock's flops in the bottom arm (the flush stage and the ends of the
        # partition interfaces) come last, swept out to the end of the arm, where the
        # chain leaves for the partitions. The walk through the corner ends next to
        # the inner corner, where that sweep starts.
        if number == len(groups) - 1:
            arm = [e for e in group if e["x"] > arm_x and e["y"] < arm_y]
            corner = [e for e in group if not (e["x"] > arm_x and e["y"] < arm_y)]
            inner_corner = {"x": arm_x, "y": arm_y}
            end = min((e for e in corner if not first_stage(e)),
                      key=lambda element: distance(inner_corner, element))
            steps = walk(corner, here, end)
            arm_steps = improve([steps[-1]] + sweep(arm, arm_x, arm_y, die_x), False)
            steps = steps + arm_steps[1:]
        else:
            # Each other walk ends at its flop nearest the next group, where the next one starts
            following = groups[number + 1][2]
            end = min((e for e in group if not first_stage(e)),
                      key=lambda element: min(distance(element, other) for other in following))
            steps = walk(group, here, end) if len(group) > 1 else group
        path.extend(steps)
        here = steps[-1]
    unknown = {e["domain"] for e in elements} - set(DOMAIN_ORDER)
    if unknown:
        sys.exit(f"scan_plan: flops on clocks outside the plan: {sorted(unknown)}")


    ends = set(itertools.accumulate(sizes)) - {0}
    ends = {index - 1 for index in ends}
    ends |= {index for index in range(len(path) - 1) if path[index]["domain"] != path[index + 1]["domain"]}
    keep_first_stages_inside(path, sorted(ends))
    moves += bridge_long_hops(path, ends)

    plan = open(args.plan, "w")
    for element in moves:
        plan.write(f"-\tmove\t{element['name']}\t{element['x']:.3f}\t{element['y']:.3f}\n")
    chains = []
    start = 0
    longest = 0.0
    # The stitch names each lockup latch by its chain and a count over the whole plan
    lockups = 0
    for k in range(CHAINS):
        segment = path[start:start + sizes[k]]
        start += sizes[k]
        ordered = []
        previous = None
        for element in segment:
            if previous is not None and previous["domain"] != element["domain"]:
                # Midway between the two domains' flops, so that both hops stay short
                ordered.append({"kind": "lockup", "name": f"scan_lockup_{k}_{lockups}", "clock": previous["domain"],
                                "after": previous["name"],
                                "x": (previous["x"] + element["x"]) / 2, "y": (previous["y"] + element["y"]) / 2})
                lockups += 1
                longest = max(longest, distance(previous, element) / 2)
            elif previous is not None:
                longest = max(longest, distance(previous, element))
            ordered.append({"kind": "flop", "name": element["name"], "clock": element["domain"],
                            "edge": element["edge"], "inverted": True,
                            "scan_mux": element["master"].startswith("DFFASR")})
            previous = element
        ordered.append({"kind": "lockup", "name": f"scan_lockup_{k}_{lockups}", "clock": previous["domain"],
                        "after": previous["name"], "x": previous["x"], "y": previous["y"]})
        lockups += 1
        for partition_name in PARTITIONS:
            ordered.append({"kind": "partition", "instance": partition_name, "segment": k,
                            "length": partition[k]})
        ordered.append({"kind": "flop", "name": f"scan_out_flop_{k}", "clock": "clk", "edge": "rise",
                        "inverted": True, "scan_mux": False})
        for item in ordered:
            if item["kind"] == "flop":
                plan.write(f"{k}\tflop\t{item['name']}\n")
            elif item["kind"] == "lockup":
                plan.write(f"{k}\tlockup\t{item['clock']}\t{item['x']:.3f}\t{item['y']:.3f}\n")
            else:
                plan.write(f"{k}\tpartition\t{item['instance']}\n")
        flops = sum(1 for item in ordered if item["kind"] == "flop")
        chains.append({"chain": k, "scan_in": f"scan_in[{k}]", "scan_out": f"scan_out[{k}]",
                       "top_flops": flops, "length": flops + len(PARTITIONS) * partition[k],
                       "elements": ordered})
    plan.close()

    lengths = [chain["length"] for chain in chains]
    summary = {"generator": "flow/moorea_rob/scan_plan.py", "chains": chains,
               "partition_segment_lengths": partition, "longest_top_hop_um": round(longest, 2),
               "length_spread": max(lengths) - min(lengths)}
    json.dump(summary, open(args.chains, "w"), indent=1)
    print(f"scan plan: {len(path)} top flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"longest hop {longest:.1f} um, {len(moves)} flops moved to shorten hops")
    if longest > HOP_MAX_UM:
        print(f"scan plan: a hop of {longest:.1f} um is over {HOP_MAX_UM:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
