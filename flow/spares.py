#!/usr/bin/env python3
"""Place the spare-cell groups of the block on free row sites.

Reads the rows, fixed cells and placed cells that flow/spares.tcl writes, and writes one line
a group: its index, the lower-left corner of its first cell in database units and the row's
orientation. Groups first cover every row site within the reach, then follow the placed
logic, weighted by cell area.
"""

import argparse
import sys

import numpy as np

SAMPLE_STEP_UM = 1.0
COVER_ROUNDS = 12
LOGIC_ROUNDS = 25


class Rows:
    def __init__(self, rows, fixed, dbu):
        self.dbu = dbu
        self.rows = rows
        self.free = [np.ones(sites, bool) for x, y, sites, orient, step, height in rows]
        height = rows[0][5]
        base = rows[0][1] % height
        by_y = {}
        for index, row in enumerate(rows):
            by_y.setdefault(row[1], []).append(index)
        for x0, y0, x1, y1 in fixed:
            for row_y in range(y0 - (y0 - base) % height, y1, height):
                for index in by_y.get(row_y, []):
                    x, y, sites, orient, step, row_height = rows[index]
                    if x0 < x + sites * step and x1 > x:
                        first = max(0, (x0 - x) // step)
                        last = min(sites, -(-(x1 - x) // step))
                        self.free[index][first:last] = False
        self.height = rows[0][5]

    def samples(self, step_um):
        """Points along every row, one a step and one at each end, in um."""
        xs, ys = [], []
        for x, y, sites, orient, step, height in self.rows:
            left = (x + step / 2) / self.dbu
            right = (x + (sites - 0.5) * step) / self.dbu
            row_x = np.append(np.arange(left, right, step_um), right)
            xs.append(row_x)
            ys.append(np.full(len(row_x), (y + height / 2) / self.dbu))
        return np.concatenate(xs), np.concatenate(ys)

    def site_centres(self, index):
        x, y, sites, orient, step, height = self.rows[index]
        return (x + (np.arange(sites) + 0.5) * step) / self.dbu, (y + height / 2) / self.dbu

    def place(self, target, width, window_um):
        """Free run of width sites nearest the target point, taken; returns x, y, orient."""
        target_x, target_y = target[0] * self.dbu, target[1] * self.dbu
        best = None
        for index, (x, y, sites, orient, step, height) in enumerate(self.rows):
            centre_y = y + height / 2
            if abs(centre_y - target_y) > window_um * self.dbu:
                continue
            need = -(-width // step)
            free = self.free[index]
            if free.sum() < need:
                continue
            # runs of free sites long enough for the group
            edges = np.diff(np.concatenate(([0], free.astype(np.int8), [0])))
            starts = np.flatnonzero(edges == 1)
            ends = np.flatnonzero(edges == -1)
            for start, end in zip(starts, ends):
                if end - start < need:
                    continue
                wanted = round((target_x - width / 2 - x) / step)
                site = min(max(wanted, start), end - need)
                centre_x = x + site * step + width / 2
                cost = abs(centre_x - target_x) + abs(centre_y - target_y)
                if best is None or cost < best[0]:
                    best = (cost, index, site, need)
        if best is None:
            raise SystemExit("spares: no free run of %d dbu within %.0f um of (%.1f, %.1f)"
                             % (width, window_um, target[0], target[1]))
        cost, index, site, need = best
        self.free[index][site:site + need] = False
        x, y, sites, orient, step, height = self.rows[index]
        return x + site * step, y, orient


def read_layout(path):
    rows, fixed, cells = [], [], []
    core = dbu = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "core":
                core = [int(v) for v in words[1:5]]
                dbu = int(words[5])
            elif words[0] == "row":
                rows.append((int(words[1]), int(words[2]), int(words[3]), words[4], int(words[5]),
                             int(words[6])))
            elif words[0] == "fixed":
                fixed.append(tuple(int(v) for v in words[1:5]))
            elif words[0] == "cell":
                cells.append(tuple(int(v) for v in words[1:5]))
            else:
                raise SystemExit("spares: unread line in %s: %s" % (path, line.strip()))
    if core is None or not rows or not cells:
        raise SystemExit("spares: %s lacks the core, rows or placed cells" % path)
    return core, dbu, rows, fixed, np.array(cells, float) / dbu


def box_distance(xs, ys, cx, cy, half):
    """Manhattan distance from points to a group's box, given its centre and half sizes."""
    return np.maximum(0, np.abs(xs - cx) - half[0]) + np.maximum(0, np.abs(ys - cy) - half[1])


def manhattan(xs, ys, centres, half):
    """Distance from each point to its nearest group."""
    nearest = np.full(len(xs), np.inf)
    label = np.zeros(len(xs), int)
    for index, (cx, cy) in enumerate(centres):
        distance = box_distance(xs, ys, cx, cy, half)
        closer = distance < nearest
        nearest[closer] = distance[closer]
        label[closer] = index
    return nearest, label


def snap(point, xs, ys):
    index = np.argmin(np.abs(xs - point[0]) + np.abs(ys - point[1]))
    return (xs[index], ys[index])


def cover(xs, ys, core, reach, half):
    """Few centres on row points that bring every point within the reach."""
    x0, y0, x1, y1 = core
    centres = []
    # 45-degree lattice, whose diamonds of radius reach tile the plane
    for i in range(-1, int((x1 - x0) / reach) + 2):
        for j in range(-1, int((y1 - y0) / reach) + 2):
            if (i + j) % 2 == 0:
                point = (x0 + i * reach, y0 + j * reach)
                near = snap(point, xs, ys)
                if abs(near[0] - point[0]) + abs(near[1] - point[1]) < 0.75 * reach:
                    centres.append(near)
    centres = list(dict.fromkeys(centres))

    def fill(centres):
        nearest, label = manhattan(xs, ys, centres, half)
        while nearest.max() > reach:
            far = int(np.argmax(nearest))
            centres.append((xs[far], ys[far]))
            nearest = np.minimum(nearest, box_distance(xs, ys, xs[far], ys[far], half))
        return centres

    centres = fill(centres)
    for _ in range(COVER_ROUNDS):
        # each centre to the middle of the points that it serves, in the rotated frame
        nearest, label = manhattan(xs, ys, centres, half)
        moved = []
        for index in range(len(centres)):
            served = label == index
            if not served.any():
                continue
            u = xs[served] + ys[served]
            v = xs[served] - ys[served]
            mid_u = (u.min() + u.max()) / 2
            mid_v = (v.min() + v.max()) / 2
            moved.append(snap(((mid_u + mid_v) / 2, (mid_u - mid_v) / 2), xs, ys))
        centres = fill(list(dict.fromkeys(moved)))

        # drop the centres that serve fewest points while the rest still reach every point
        within = np.stack([box_distance(xs, ys, cx, cy, half) <= reach for cx, cy in centres], 1)
        served = np.bincount(manhattan(xs, ys, centres, half)[1], minlength=len(centres))
        count = within.sum(1)
        keep = []
        for index in np.argsort(served, kind="stable"):
            if (count[within[:, index]] >= 2).all():
                count -= within[:, index]
            else:
                keep.append(index)
        keep.sort()
        centres = [centres[k] for k in keep]
    return centres


def follow_logic(cells, fixed_centres, count, seed):
    """count more centres, by k-means over the cells weighted by area, the fixed ones held."""
    if count == 0:
        return []
    xs = (cells[:, 0] + cells[:, 2]) / 2
    ys = (cells[:, 1] + cells[:, 3]) / 2
    weights = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
    generator = np.random.default_rng(seed)
    fixed = np.array(fixed_centres, float).reshape(-1, 2)
    nearest = np.full(len(xs), np.inf)
    for cx, cy in fixed:
        nearest = np.minimum(nearest, (xs - cx) ** 2 + (ys - cy) ** 2)
    centres = []
    for _ in range(count):
        chance = weights * nearest
        pick = generator.choice(len(xs), p=chance / chance.sum())
        centres.append((xs[pick], ys[pick]))
        nearest = np.minimum(nearest, (xs - xs[pick]) ** 2 + (ys - ys[pick]) ** 2)
    centres = np.array(centres)
    for _ in range(LOGIC_ROUNDS):
        every = np.vstack([fixed, centres])
        best = np.full(len(xs), np.inf)
        label = np.zeros(len(xs), int)
        for index, (cx, cy) in enumerate(every):
            distance = (xs - cx) ** 2 + (ys - cy) ** 2
            closer = distance < best
            best[closer] = distance[closer]
            label[closer] = index
        for index in range(count):
            mine = label == len(fixed) + index
            if weights[mine].sum() > 0:
                centres[index] = (np.average(xs[mine], weights=weights[mine]),
                                  np.average(ys[mine], weights=weights[mine]))
    return [tuple(c) for c in centres]


def reach_of(rows, boxes):
    """Largest Manhattan distance from a row site's centre to the nearest group box."""
    boxes = np.array(boxes, float)
    worst = 0.0
    for index in range(len(rows.rows)):
        xs, y = rows.site_centres(index)
        dx = np.maximum(0, np.maximum(boxes[None, :, 0] - xs[:, None], xs[:, None] - boxes[None, :, 2]))
        dy = np.maximum(0, np.maximum(boxes[:, 1] - y, y - boxes[:, 3]))
        worst = max(worst, float((dx + dy[None, :]).min(1).max()))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="rows and cells from flow/spares.tcl")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest site distance, um")
    parser.add_argument("--width", type=int, required=True, help="width of a group, dbu")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core, dbu, row_list, fixed, cells = read_layout(args.layout)
    rows = Rows(row_list, fixed, dbu)
    xs, ys = rows.samples(SAMPLE_STEP_UM)
    core_um = [v / dbu for v in core]

    # the cover aims 1 um inside the reach, for the step from its point to a free run of sites
    half = (args.width / dbu / 2, rows.height / dbu / 2)
    covering = cover(xs, ys, core_um, args.reach - 1.0, half)
    if len(covering) > args.groups:
        raise SystemExit("spares: %d groups are needed to reach every site within %.1f um, over %d"
                         % (len(covering), args.reach, args.groups))
    logic = follow_logic(cells, covering, args.groups - len(covering), args.seed)

    placed = []
    for point in covering + logic:
        x, y, orient = rows.place(point, args.width, 40.0)
        placed.append((y, x, orient))
    placed.sort()
    boxes = [(x / dbu, y / dbu, (x + args.width) / dbu, y / dbu + rows.height / dbu) for y, x, _ in placed]
    reach = reach_of(rows, boxes)
    with open(args.out, "w") as stream:
        for index, (y, x, orient) in enumerate(placed):
            stream.write("group %d %d %d %s\n" % (index, x, y, orient))
    print("spares: %d groups, %d to cover the rows and %d after the logic; largest site distance %.1f um"
          % (len(placed), len(covering), len(logic), reach))
    if reach > args.reach:
        print("spares: largest site distance %.1f um exceeds %.1f um" % (reach, args.reach))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
