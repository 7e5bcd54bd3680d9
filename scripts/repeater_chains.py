#!/usr/bin/env python3
"""Repeater chains of the top's long nets over the free gcells, planned and checked once placed"""
import argparse
import heapq
import sys

# Cost of entering a gcell, in fifths of a free one
# A blocked gcell costs twelve free ones, so that a path leaves a pin's halo at once and crosses a block
# only where the way round is more than twelve times as long.
FREE = 5
GUIDED = 4
BLOCKED = 60


def fail(message):
    print(f"repeater chains: {message}", file=sys.stderr)
    sys.exit(1)


class Net:
    def __init__(self, fields):
        self.name, self.group = fields[0], fields[1]
        self.spacing, self.reach, self.x, self.y = (int(value) for value in fields[2:6])
        self.loads = []
        self.guides = []


def read_input(path):
    grid = None
    blocks, bands, nets = [], [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind, rest = fields[0], fields[1:]
            try:
                if kind == "grid":
                    grid = [int(value) for value in rest]
                elif kind == "block":
                    blocks.append([int(value) for value in rest])
                elif kind == "band":
                    bands.append([int(value) for value in rest])
                elif kind == "net":
                    nets.append(Net(rest))
                elif kind == "load":
                    nets[-1].loads.append((rest[0], int(rest[1]), int(rest[2])))
                elif kind == "guide":
                    nets[-1].guides.append([int(value) for value in rest])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if grid is None:
        fail(f"{path} has no grid line")
    return grid, blocks, bands, nets


class Grid:
    def __init__(self, grid, blocks):
        self.size, self.x0, self.y0, x1, y1 = grid
        self.columns = (x1 - self.x0 + self.size - 1) // self.size
        self.rows = (y1 - self.y0 + self.size - 1) // self.size
        self.free = [True] * (self.columns * self.rows)
        for bx0, by0, bx1, by1 in blocks:
            for i in range(max(0, (bx0 - self.x0) // self.size), min(self.columns, (bx1 - self.x0) // self.size + 1)):
                for j in range(max(0, (by0 - self.y0) // self.size), min(self.rows, (by1 - self.y0) // self.size + 1)):
                    x, y = self.centre(j * self.columns + i)
                    if bx0 <= x <= bx1 and by0 <= y <= by1:
                        self.free[j * self.columns + i] = False
        self.base = [FREE if free else BLOCKED for free in self.free]

    def cell(self, x, y):
        i = min(self.columns - 1, max(0, (x - self.x0) // self.size))
        j = min(self.rows - 1, max(0, (y - self.y0) // self.size))
        return j * self.columns + i

    def centre(self, cell):
        j, i = divmod(cell, self.columns)
        return self.x0 + i * self.size + self.size // 2, self.y0 + j * self.size + self.size // 2

    def neighbours(self, cell):
        j, i = divmod(cell, self.columns)
        if i > 0:
            yield cell - 1
        if i < self.columns - 1:
            yield cell + 1
        if j > 0:
            yield cell - self.columns
        if j < self.rows - 1:
            yield cell + self.columns

    def costs(self, guides):
        cost = {}
        for gx0, gy0, gx1, gy1 in guides:
            for i in range(max(0, (gx0 - self.x0) // self.size), min(self.columns, (gx1 - 1 - self.x0) // self.size + 1)):
                for j in range(max(0, (gy0 - self.y0) // self.size), min(self.rows, (gy1 - 1 - self.y0) // self.size + 1)):
                    cell = j * self.columns + i
                    if self.free[cell]:
                        cost[cell] = GUIDED
        return cost

    def search(self, start, goals, cost, target):
        """Cheapest path from start to any of goals, as a list of cells from start; A* towards target"""
        columns = self.columns
        tj, ti = divmod(target, columns)

        def estimate(cell):
            j, i = divmod(cell, columns)
            return GUIDED * (abs(i - ti) + abs(j - tj))

        best = {start: 0}
        parent = {start: None}
        queue = [(estimate(start), 0, start)]
        base = self.base
        while queue:
            _, spent, cell = heapq.heappop(queue)
            spent = -spent
            if cell in goals:
                path = []
                while cell is not None:
                    path.append(cell)
                    cell = parent[cell]
                return path[::-1]
            if spent > best[cell]:
                continue
            for next_cell in self.neighbours(cell):
                step = spent + cost.get(next_cell, base[next_cell])
                if step < best.get(next_cell, 1 << 60):
                    best[next_cell] = step
                    parent[next_cell] = cell
                    heapq.heappush(queue, (step + estimate(next_cell), -step, next_cell))
        fail(f"no path from gcell {start}")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Tree:
    """A net's route as a tree of gcells rooted at the driver's gcell"""

    def __init__(self, grid, net):
        self.grid = grid
        self.root = grid.cell(net.x, net.y)
        self.parent = {self.root: None}
        self.loads = {}
        # Pins lie off their gcell's centre, and that wire counts at the pin's gcell
        self.extra = {self.root: manhattan((net.x, net.y), grid.centre(self.root))}
        cost = grid.costs(net.guides)
        order = sorted(net.loads, key=lambda load: -manhattan((net.x, net.y), load[1:]))
        for pin, x, y in order:
            cell = grid.cell(x, y)
            if cell not in self.parent:
                path = grid.search(cell, self.parent, cost, self.nearest(cell))
                for child, parent in zip(path, path[1:]):
                    self.parent[child] = parent
            self.loads.setdefault(cell, []).append(pin)
            self.extra[cell] = self.extra.get(cell, 0) + manhattan((x, y), grid.centre(cell))
        self.children = {cell: [] for cell in self.parent}
        for cell, parent in self.parent.items():
            if parent is not None:
                self.children[parent].append(cell)
        self.order = []
        stack = [self.root]
        while stack:
            cell = stack.pop()
            self.order.append(cell)
            stack.extend(self.children[cell])
        self.order.reverse()
        self.depth = {self.root: 0}
        for cell in reversed(self.order):
            if cell != self.root:
                self.depth[cell] = self.depth[self.parent[cell]] + grid.size

    def nearest(self, cell):
        point = self.grid.centre(cell)
        return min(self.parent, key=lambda other: manhattan(point, self.grid.centre(other)))

    def length(self):
        return self.grid.size * (len(self.parent) - 1) + sum(self.extra.values())

    def root_cuts(self, reach):
        """Repeaters that end the driver's stage within reach, for a partition pin's port buffer"""
        size = self.grid.size
        for radius in range(reach // size * size, -1, -size):
            inside = [cell for cell in self.order if self.depth[cell] <= radius]
            wire = size * (len(inside) - 1) + sum(self.extra.get(cell, 0) for cell in inside)
            if wire > reach and radius > 0:
                continue
            cuts = set()
            for cell in inside:
                if cell == self.root or not any(self.depth[child] > radius for child in self.children[cell]):
                    continue
                place = cell
                while place != self.root and not self.grid.free[place]:
                    place = self.parent[place]
                if place == self.root:
                    place = self.first_free(cell)
                if place is not None:
                    cuts.add(place)
            return cuts
        return set()

    def first_free(self, cell):
        stack = [cell]
        while stack:
            cell = stack.pop()
            if self.grid.free[cell]:
                return cell
            stack.extend(self.children[cell])
        return None

    def greedy(self, budget, spacing, fixed):
        """Repeaters, bottom-up: a gcell takes one where its parent's stage would pass the budget, where a
        branch below it takes more than a quarter of the spacing, or where its own stage passes the budget
        and a child must take one"""
        size = self.grid.size
        free = self.grid.free
        repeaters = set(fixed)
        wire = {}
        for cell in self.order:
            shares = []
            for child in self.children[cell]:
                shares.append([size if child in repeaters else wire[child] + size, child])
            total = self.extra.get(cell, 0) + sum(share for share, _ in shares)
            while total > budget:
                open_shares = [item for item in shares if item[1] not in repeaters and free[item[1]]]
                if not open_shares:
                    break
                item = max(open_shares)
                repeaters.add(item[1])
                total -= item[0] - size
                item[0] = size
            wire[cell] = total
            if cell == self.root or not free[cell] or cell in repeaters:
                continue
            shares.sort(reverse=True)
            if len(shares) > 1 and shares[1][0] > spacing / 4:
                repeaters.add(cell)
            elif total + size > budget:
                repeaters.add(cell)
        return repeaters

    def plan(self, spacing, reach):
        if self.length() <= reach:
            return set()
        fixed = self.root_cuts(reach) if reach < spacing else set()
        # The fewest repeaters that any budget up to the spacing gives, at the least such budget, which
        # spaces them evenly. The count does not always fall as the budget grows where branches are
        # buffered, so every budget is tried.
        size = self.grid.size
        best = None
        for budget in list(range(size, spacing, size)) + [spacing]:
            repeaters = self.greedy(budget, spacing, fixed)
            if best is None or len(repeaters) < len(best):
                best = repeaters
        return best

    def stages(self, repeaters):
        """Each stage as its driver (the root or a repeater), tree wire, loads and repeaters driven"""
        size = self.grid.size
        found = []
        for start in [self.root] + [cell for cell in self.order if cell in repeaters]:
            wire = self.extra.get(start, 0)
            pins = list(self.loads.get(start, []))
            ends = []
            stack = list(self.children[start])
            while stack:
                cell = stack.pop()
                wire += size
                if cell in repeaters:
                    ends.append(cell)
                    continue
                wire += self.extra.get(cell, 0)
                pins.extend(self.loads.get(cell, []))
                stack.extend(self.children[cell])
            found.append((start, wire, pins, ends))
        return found


def move_off_bands(point, bands, row):
    x, y = point
    for bx0, by0, bx1, by1 in bands:
        if bx0 <= x <= bx1 and by0 - row <= y <= by1 + row:
            y = by0 - row if y - by0 < by1 - y else by1 + row
    return x, y


def plan(args):
    grid_line, blocks, bands, nets = read_input(args.input)
    grid = Grid(grid_line, blocks)
    with open(args.output, "w") as out:
        for net in nets:
            tree = Tree(grid, net)
            repeaters = tree.plan(net.spacing, net.reach)
            stages = tree.stages(repeaters)
            ids = {cell: index for index, (cell, _, _, _) in enumerate(stages)}
            out.write(f"net {net.name} {net.group} {net.spacing} {net.reach} {len(net.loads)} {tree.length()} {len(repeaters)}\n")
            # Far stages first, so that each repeater's loads are still on the net when it is inserted
            for start, wire, pins, ends in stages[1:] + stages[:1]:
                x, y = grid.centre(start) if start != tree.root else (net.x, net.y)
                if start != tree.root:
                    x, y = move_off_bands((x, y), bands, args.row)
                    wire += manhattan((x, y), grid.centre(start))
                targets = pins + [f"@{ids[end]}" for end in ends]
                out.write(f"stage {ids[start]} {x} {y} {wire} {' '.join(targets)}\n")


def check(args):
    """Stages again with the repeaters' legal places, a row of the report per chain"""
    placed = {}
    with open(args.placed) as file:
        for line in file:
            net, index, x, y = line.split()
            placed[(net, int(index))] = (int(x), int(y))
    failures = []
    rows = []
    with open(args.plan) as file:
        net = None
        for line in file:
            fields = line.split()
            if fields[0] == "net":
                if net:
                    rows.append(net)
                net = {"name": fields[1], "group": fields[2], "spacing": int(fields[3]), "reach": int(fields[4]),
                       "loads": int(fields[5]), "tree": int(fields[6]), "repeaters": int(fields[7]), "stages": []}
            else:
                index, x, y, wire = (int(value) for value in fields[1:5])
                ends = [int(target[1:]) for target in fields[5:] if target.startswith("@")]
                net["stages"].append((index, (x, y), wire, ends))
        if net:
            rows.append(net)

    summary = []
    with open(args.report, "w") as out:
        out.write("net,group,loads,tree_um,repeaters,spacing_um,reach_um,first_um,longest_um,least_um\n")
        for net in rows:
            if not net["repeaters"]:
                continue
            planned = {index: point for index, point, _, _ in net["stages"]}
            moved = {}
            for index, point in planned.items():
                if index:
                    if (net["name"], index) not in placed:
                        fail(f"{net['name']}: repeater {index} of the plan was not placed")
                    moved[index] = manhattan(point, placed[(net["name"], index)])
                else:
                    moved[index] = 0
            longest = first = 0
            least = None
            for index, point, wire, ends in net["stages"]:
                length = wire + moved[index] + sum(moved[end] for end in ends)
                longest = max(longest, length)
                if index == 0:
                    first = length
                elif ends:
                    for end in ends:
                        gap = manhattan(placed[(net["name"], index)], placed[(net["name"], end)])
                        least = gap if least is None else min(least, gap)
            if longest > 1.1 * net["spacing"]:
                failures.append(f"{net['name']} ({net['group']}) has a stage of {longest / 1000:.1f} um at a spacing of {net['spacing'] / 1000:.1f} um")
            if first > 1.1 * net["reach"]:
                failures.append(f"{net['name']} ({net['group']}) drives {first / 1000:.1f} um before its first repeater, reach {net['reach'] / 1000:.1f} um")
            summary.append((longest / net["spacing"], longest, net["spacing"], net["name"], least if least is not None else 1 << 40))
            least_text = "" if least is None else f"{least / 1000:.1f}"
            out.write(f"{net['name']},{net['group']},{net['loads']},{net['tree'] / 1000:.1f},{net['repeaters']},"
                      f"{net['spacing'] / 1000:.1f},{net['reach'] / 1000:.1f},{first / 1000:.1f},{longest / 1000:.1f},{least_text}\n")
    if not summary:
        fail(f"{args.plan} holds no chain")
    print(f"repeater chains: {len(summary)} chains checked, {len(failures)} over their spacing or reach")
    worst = max(summary, key=lambda item: item[0])
    print(f"repeater chains: longest stage {worst[1] / 1000:.1f} um at a spacing of {worst[2] / 1000:.1f} um ({worst[3]}),"
          f" least distance between repeaters {min(item[4] for item in summary) / 1000:.1f} um")
    for failure in failures[:20]:
        print(f"repeater chains: {failure}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan")
    planner.add_argument("input")
    planner.add_argument("output")
    planner.add_argument("--row", type=int, required=True, help="row height in dbu, the margin kept off a station band")
    checker = commands.add_parser("check")
    checker.add_argument("plan")
    checker.add_argument("placed")
    checker.add_argument("report")
    args = parser.parse_args()
    plan(args) if args.command == "plan" else check(args)


if __name__ == "__main__":
    main()
