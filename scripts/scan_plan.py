#!/usr/bin/env python3
"""Scan chain plan"""

import argparse
import multiprocessing
import random
import sys

START = -1
END = -2
NEIGHBOURS = 10
LATCH_COSTS = (80.0, 200.0)
LANES = (45.0, 90.0, 120.0)
SLICE_LATCHES = 24
END_FALLING_COST = 1e4
# Iterated local search after the best start: kicks for each flop of a path,
# and the number of positions within which a kick swaps two stretches
KICKS_PER_FLOP = 2
KICK_SPAN = 40


class Flop:
    def __init__(self, words):
        self.name = words[1]
        self.falling = words[2] == "fall"
        self.sync_first = words[3] == "1"
        values = [float(word) for word in words[4:]]
        self.centre = (values[0], values[1])
        self.scd = (values[2], values[3])
        self.outs = [(values[k], values[k + 1]) for k in range(4, len(values) - 1, 2)]


class Path:
    """One stitched path between two fixed points.

    The cost of a hop is the distance from the scan input to the nearest pin
    of the driving net (its output pin or any of its loads), because the
    router joins a new load to the net's tree where it passes closest. Costs
    are therefore not symmetric, and the moves below price a reversed
    stretch from its own hops.
    """

    def __init__(self, starts, end, flops, latch_cost=None):
        self.starts = starts
        self.end = end
        self.flops = flops
        self.latch_cost = latch_cost
        if latch_cost is None:
            self.group = [0 if flop.falling else 1 for flop in flops]
        else:
            self.group = [0] * len(flops)
        self.near = self.neighbours()
        self.cache = {}

    def neighbours(self):
        cell = 25.0
        grid = {}
        for index, flop in enumerate(self.flops):
            grid.setdefault((int(flop.centre[0] // cell), int(flop.centre[1] // cell)), []).append(index)
        result = []
        for index, flop in enumerate(self.flops):
            x, y = flop.centre
            column, row = int(x // cell), int(y // cell)
            radius = 1
            while True:
                found = [other for a in range(column - radius, column + radius + 1)
                         for b in range(row - radius, row + radius + 1)
                         for other in grid.get((a, b), ()) if other != index]
                if len(found) >= 2 * NEIGHBOURS or len(found) == len(self.flops) - 1:
                    break
                radius += 1
            found.sort(key=lambda other: (abs(self.flops[other].centre[0] - x) + abs(self.flops[other].centre[1] - y), other))
            result.append(found[:NEIGHBOURS])
        return result

    def cost(self, source, target):
        key = (source, target)
        if key not in self.cache:
            self.cache[key] = self.hop_cost(source, target)
        return self.cache[key]

    def hop_cost(self, source, target):
        outs = self.starts if source == START else self.flops[source].outs
        x, y = self.end if target == END else self.flops[target].scd
        cost = min(abs(px - x) + abs(py - y) for px, py in outs)
        if self.latch_cost is not None and source != START:
            if target == END:
                cost += END_FALLING_COST if self.flops[source].falling else 0.0
            elif self.flops[target].falling and not self.flops[source].falling:
                cost += self.latch_cost
        return cost

    def length(self, order):
        sequence = [START] + order + [END]
        return sum(self.cost(a, b) for a, b in zip(sequence, sequence[1:]))

    def nearest_neighbour(self):
        order = []
        here = START
        for group in (0, 1):
            rest = [index for index in range(len(self.flops)) if self.group[index] == group]
            while rest:
                best = min(range(len(rest)), key=lambda k: (self.cost(here, rest[k]), rest[k]))
                here = rest.pop(best)
                order.append(here)
        return order

    def serpentine(self, axis, width):
        """Sweep lanes of the given width across one axis, alternating direction, each group in turn."""
        order = []
        for group in (0, 1):
            members = [index for index in range(len(self.flops)) if self.group[index] == group]
            if not members:
                continue
            low = min(self.flops[index].centre[axis] for index in members)
            lanes = {}
            for index in members:
                lanes.setdefault(int((self.flops[index].centre[axis] - low) // width), []).append(index)
            for number, lane in enumerate(sorted(lanes)):
                order += sorted(lanes[lane], key=lambda index: (self.flops[index].centre[1 - axis], index),
                                reverse=number % 2 == 0)
        return order

    def best_order(self):
        """Improve each starting order and keep the shortest."""
        best = None
        for start in [self.nearest_neighbour()] + [self.serpentine(axis, width) for axis in (0, 1) for width in LANES]:
            order = self.improve(start)
            if best is None or self.length(order) < self.length(best) - 1e-6:
                best = order
        return best

    def improve(self, order):
        for _ in range(30):
            moved = self.two_opt(order)
            moved = self.or_opt(order) or moved
            if not moved:
                break
        return order

    def perturb(self, order, kicks, seed=1):
        """Iterated local search from an improved order.

        Each kick swaps two neighbouring stretches within KICK_SPAN
        positions (a double bridge, which keeps every hop's direction),
        improves the order around them, and is kept if the whole path is
        shorter. A fixed seed gives the same order on every run.
        """
        generator = random.Random(seed)
        best = list(order)
        best_length = self.length(best)
        count = len(best)
        if count < 8:
            return best
        span = min(KICK_SPAN, count - 1)
        for _ in range(kicks):
            i = generator.randrange(0, count - span + 1)
            a, b = sorted(generator.sample(range(i + 1, i + span), 2))
            if len({self.group[k] for k in best[i:b]}) > 1:
                continue
            trial = best[:i] + best[a:b] + best[i:a] + best[b:]
            low, high = max(1, i - 3), b + 4
            for _ in range(10):
                moved = self.two_opt(trial, low, high)
                moved = self.or_opt(trial, low, high) or moved
                if not moved:
                    break
            length = self.length(trial)
            if length < best_length - 1e-6:
                best, best_length = trial, length
        return best

    def two_opt(self, order, low=1, high=None):
        """Reverse stretches that stay inside one group, starting at positions low to high."""
        sequence = [START] + order + [END]
        count = len(sequence)
        moved = False
        forward = None
        i = low
        stop = count - 2 if high is None else min(high, count - 2)
        while i < stop:
            if forward is None:
                position = {node: k for k, node in enumerate(sequence)}
                forward = [0.0] * count
                backward = [0.0] * count
                for k in range(1, count):
                    forward[k] = forward[k - 1] + self.cost(sequence[k - 1], sequence[k])
                    backward[k] = backward[k - 1] + (self.cost(sequence[k], sequence[k - 1]) if 1 < k < count - 1 else 0.0)
            before = sequence[i - 1]
            group = self.group[sequence[i]]
            applied = False
            for candidate in self.near[before if before != START else sequence[i]]:
                j = position[candidate]
                if j <= i or j >= count - 1 or self.group[candidate] != group:
                    continue
                after = sequence[j + 1]
                old = self.cost(before, sequence[i]) + forward[j] - forward[i] + self.cost(sequence[j], after)
                new = self.cost(before, sequence[j]) + backward[j] - backward[i] + self.cost(sequence[i], after)
                if new < old - 1e-6:
                    sequence[i:j + 1] = sequence[i:j + 1][::-1]
                    forward = None
                    moved = applied = True
                    break
            if not applied:
                i += 1
        order[:] = sequence[1:-1]
        return moved

    def or_opt(self, order, low=1, high=None):
        """Move runs of one to three flops, either way round, within their group, starting at positions low to high."""
        sequence = [START] + order + [END]
        moved = False
        for size in (1, 2, 3):
            i = low
            while i + size < len(sequence) and (high is None or i < high):
                run = sequence[i:i + size]
                group = self.group[run[0]]
                if self.group[run[-1]] != group:
                    i += 1
                    continue
                before, after = sequence[i - 1], sequence[i + size]
                removed = self.cost(before, run[0]) + self.cost(run[-1], after) - self.cost(before, after)
                inner = sum(self.cost(a, b) for a, b in zip(run, run[1:]))
                inner_reversed = sum(self.cost(b, a) for a, b in zip(run, run[1:]))
                position = {node: k for k, node in enumerate(sequence)}
                best = None
                for candidate in sorted(set(self.near[run[0]]) | set(self.near[run[-1]])):
                    q = position[candidate]
                    if i <= q < i + size:
                        continue
                    for left in (q - 1, q):
                        if left < 0 or left + 1 >= len(sequence) or i - 1 <= left < i + size:
                            continue
                        u, w = sequence[left], sequence[left + 1]
                        group_u = self.group[u] if u != START else -1
                        group_w = self.group[w] if w != END else 2
                        if not group_u <= group <= group_w or group not in (group_u, group_w):
                            continue
                        base = self.cost(u, w)
                        for flip, cost_inner in ((False, inner), (True, inner_reversed)):
                            first, last = (run[-1], run[0]) if flip else (run[0], run[-1])
                            gain = removed + inner - (self.cost(u, first) + cost_inner + self.cost(last, w) - base)
                            if gain > 1e-6 and (best is None or gain > best[0]):
                                best = (gain, left, flip)
                if best is None:
                    i += 1
                    continue
                _, left, flip = best
                piece = run[::-1] if flip else run
                rest = sequence[:i] + sequence[i + size:]
                left = left if left < i else left - size
                sequence = rest[:left + 1] + piece + rest[left + 1:]
                moved = True
        order[:] = sequence[1:-1]
        return moved


def split_count(total, parts):
    return [total // parts + (1 if k < total % parts else 0) for k in range(parts)]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def latches_needed(cells):
    return sum(1 for before, after in zip(cells, cells[1:]) if after.falling and not before.falling)


def order_path(starts, end, flops, latch_budget=0):
    """Order flops between fixed points.

    Without a latch budget the falling-edge flops come first. With one, a
    falling-edge run may follow a rising-edge flop behind a lockup latch,
    and each latch is priced as extra wire until the count fits the budget.
    The path still ends on a rising-edge flop, so that the latch or port
    after it is not reached through a transparent latch in the same phase.
    """
    orders = []
    owners = []
    path = Path(starts, end, flops)
    latched = latch_budget > 0 and any(flop.falling for flop in flops) and not all(flop.falling for flop in flops)
    orders.append(path.improve(path.nearest_neighbour()) if latched else path.best_order())
    owners.append(path)
    if latched:
        for latch_cost in LATCH_COSTS:
            trial = Path(starts, end, flops, latch_cost)
            for start in (trial.nearest_neighbour(), trial.serpentine(1, LANES[0])):
                order = trial.improve(start)
                cells = [flops[k] for k in order]
                if latches_needed(cells) <= latch_budget and not cells[-1].falling:
                    orders.append(order)
                    owners.append(trial)
    best = min(range(len(orders)), key=lambda k: (path.length(orders[k]), k))
    order = orders[best]

    # Search on from the shortest order with the costs that found it, and
    # keep the result only if it is shorter and still within the rules
    searched = owners[best].perturb(order, KICKS_PER_FLOP * len(flops))
    cells = [flops[k] for k in searched]
    if path.length(searched) < path.length(order) - 1e-6 and (
            not latched or (latches_needed(cells) <= latch_budget and not cells[-1].falling)):
        order = searched
    cells = [flops[k] for k in order]

    # Never end a path on a synchronizer's first stage
    if cells and cells[-1].sync_first:
        swap = next((k for k in range(len(cells) - 2, -1, -1)
                     if not cells[k].sync_first and cells[k].falling == cells[-1].falling), None)
        if swap is None:
            raise PlanError("scan plan: no flop to end a path on but a synchronizer's first stage")
        cells[swap], cells[-1] = cells[-1], cells[swap]
    return cells, Path(starts, end, cells).length(list(range(len(cells))))


class PlanError(Exception):
    """A path that the rules leave no order for. Raised rather than
    SystemExit, which would end a worker process without a result."""


def order_job(job):
    return order_path(*job)


def order_paths(jobs, jobs_allowed):
    """Order every path, in parallel processes where allowed. Each path is
    ordered on its own from a fixed seed, so the result does not depend on
    the number of processes."""
    if jobs_allowed <= 1 or len(jobs) <= 1:
        return [order_job(job) for job in jobs]
    with multiprocessing.Pool(min(jobs_allowed, len(jobs))) as pool:
        return pool.map(order_job, jobs, chunksize=1)


def read_request(path):
    level = None
    entry = None
    paths = []
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "level":
                level = words[1]
            elif words[0] == "entry":
                entry = (float(words[1]), float(words[2]))
            elif words[0] == "path":
                paths.append({"name": words[1], "start": (float(words[2]), float(words[3])),
                              "end": (float(words[4]), float(words[5]))})
            elif words[0] == "flop":
                flops.append(Flop(words))
            else:
                raise SystemExit("scan plan: unread line in %s: %s" % (path, line.strip()))
    if level is None or not paths or not flops:
        raise SystemExit("scan plan: %s names no level, path or flop" % path)
    return level, entry, paths, flops


def plan_slice(paths, flops, jobs_allowed):
    """Deal the flops to the tours in strips, west to east, in the order of their inputs.

    The westmost tour, which holds the SRAM channels, may take up to
    SLICE_LATCHES latches, which are cells without a shift cycle. It gives a
    third of that count in flops to the others, so that its chains stay
    within the balance limit in both cells and shift cycles.
    """
    tours = sorted(paths, key=lambda path: (path["start"][0], path["name"]))
    dealt = sorted(flops, key=lambda flop: (flop.centre[0], flop.centre[1], flop.name))
    first_size = len(dealt) // len(tours) - SLICE_LATCHES // 3
    sizes = [first_size] + split_count(len(dealt) - first_size, len(tours) - 1)
    jobs = []
    first = 0
    for tour, size in zip(tours, sizes):
        members = dealt[first:first + size]
        first += size
        print("scan plan: %s takes %d flops from x %.1f to %.1f" % (
            tour["name"], size, members[0].centre[0], members[-1].centre[0]))
        jobs.append(([tour["start"]], tour["end"], members, SLICE_LATCHES if tour is tours[0] else 0))
    orders = order_paths(jobs, jobs_allowed)
    return [(tour["name"], cells, length) for tour, (cells, length) in zip(tours, orders)]


def plan_top(paths, flops, jobs_allowed):
    """Give each chain a head register by its input, then two neighbouring bands of the rest.

    Heads are named hN and tails tN. Head N starts on the free falling-edge
    flop nearest its input, and the flops left over are cut into twice as
    many bands as chains, north to south. Chain N takes bands 2N and 2N+1,
    the head the northern one, so that both crossings of the west region
    carry flops and neither runs as a bare wire.
    """
    heads = sorted((path for path in paths if path["name"].startswith("h")), key=lambda path: int(path["name"][1:]))
    tails = {path["name"]: path for path in paths if path["name"].startswith("t")}
    if len(tails) != len(heads) or any("t" + head["name"][1:] not in tails for head in heads):
        raise SystemExit("scan plan: heads and tails do not pair up")
    free = list(flops)
    registers = []
    for head in heads:
        candidates = [flop for flop in free if flop.falling and not flop.sync_first]
        if not candidates:
            raise SystemExit("scan plan: no falling-edge flop left for %s" % head["name"])
        best = min(candidates, key=lambda flop: (distance(flop.scd, head["start"]), flop.name))
        free.remove(best)
        registers.append(best)
        print("scan plan: head %s on %s, %.1f um from its input" % (head["name"], best.name, distance(best.scd, head["start"])))

    free.sort(key=lambda flop: (-flop.centre[1], flop.centre[0], flop.name))
    bands = []
    first = 0
    for size in split_count(len(free), 2 * len(heads)):
        bands.append(free[first:first + size])
        first += size

    jobs = []
    for index, (head, register) in enumerate(zip(heads, registers)):
        tail = tails["t" + head["name"][1:]]
        jobs.append((register.outs, head["end"], bands[2 * index], 0))
        jobs.append(([tail["start"]], tail["end"], bands[2 * index + 1], 0))
    orders = order_paths(jobs, jobs_allowed)
    result = []
    for index, (head, register) in enumerate(zip(heads, registers)):
        tail = tails["t" + head["name"][1:]]
        cells, length = orders[2 * index]
        length += distance(head["start"], register.scd)
        result.append((head["name"], [register] + cells, length))
        cells, length = orders[2 * index + 1]
        if not cells or cells[-1].falling:
            raise SystemExit("scan plan: %s has no rising-edge flop to end on" % tail["name"])
        result.append((tail["name"], cells, length))
    return result


def main():
    parser = argparse.ArgumentParser(description="Deal the scan flops to their paths and order each path")
    parser.add_argument("request")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=1, help="processes that order paths side by side")
    args = parser.parse_args()

    level, entry, paths, flops = read_request(args.request)
    print("scan plan: %s, %d paths, %d flops (%d falling-edge)" % (
        level, len(paths), len(flops), sum(1 for flop in flops if flop.falling)))
    try:
        result = plan_slice(paths, flops, args.jobs) if entry is None else plan_top(paths, flops, args.jobs)
    except PlanError as error:
        raise SystemExit(str(error))

    with open(args.output, "w") as handle:
        for name, cells, length in result:
            handle.write("path %s %d %d %.1f %d\n" % (
                name, len(cells), sum(1 for flop in cells if flop.falling), length, latches_needed(cells)))
            for before, flop in zip([None] + cells, cells):
                latch = before is not None and flop.falling and not before.falling
                handle.write("cell %s%s\n" % (flop.name, " latch" if latch else ""))
    total = sum(length for _, _, length in result)
    latches = sum(latches_needed(cells) for _, cells, _ in result)
    print("scan plan: %d paths, %.1f mm of scan path, %d lockup latches inside paths, written to %s" % (
        len(result), total / 1000, latches, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
