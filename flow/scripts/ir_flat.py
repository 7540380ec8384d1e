#!/usr/bin/env python3
"""Flat static IR drop of the whole supply grid: the top's grid with each partition's own grid in place."""

import argparse
import copy
import os
import sys
import time

# numpy's thread pools read these when it loads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = os.environ.get("MEASURE_THREADS", "2")

try:
    import numpy as np
except ImportError:
    np = None

LIMIT_PCT = 1.6
TARGET = f"<={LIMIT_PCT}%"
NETS = ("VDD", "VSS")
REFERENCE_TOLERANCE = 0.10
RAIL_SNAP_UM = 2.0
SOLVER_TOLERANCE = 1e-10
SOLVER_ITERATIONS = 200000

# dbTransform's orientations as (xx, xy, yx, yy)
ORIENTATIONS = {
    "R0": (1, 0, 0, 1),
    "R90": (0, -1, 1, 0),
    "R180": (-1, 0, 0, -1),
    "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1),
    "MYR90": (0, -1, -1, 0),
    "MX": (1, 0, 0, -1),
    "MXR90": (0, 1, 1, 0),
}


class Failure(Exception):
    pass


def fail(message):
    for net in NETS:
        print(f"MEASURE ir_flat_{net} missing {TARGET} FAIL")
    print(f"error: {message}")
    sys.exit(1)


class Export:
    """One database's grid, loads and blocks, as ir_flat_export.tcl wrote them."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise Failure(f"{path} not found")
        self.path = path
        self.layers = {}
        self.wires = {net: [] for net in NETS}
        self.vias = {net: [] for net in NETS}
        self.pins = {net: [] for net in NETS}
        self.sources = {net: [] for net in NETS}
        self.blocks = []
        self.loads = {}
        self.terms = []
        self.reference = {}
        self.native = {}
        complete = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields or fields[0] == "#":
                    continue
                try:
                    complete = self.read(fields) or complete
                except (ValueError, IndexError, KeyError):
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
        if not complete:
            raise Failure(f"{path} ends early, so its export did not finish")
        for net in NETS:
            if not self.wires[net] or not self.vias[net]:
                raise Failure(f"{path} holds no grid of {net}")

    def read(self, fields):
        kind, values = fields[0], fields[1:]
        if kind == "design":
            self.design = values[0]
        elif kind == "dbu":
            self.dbu = int(values[0])
        elif kind == "die":
            self.die = tuple(int(value) for value in values[:4])
        elif kind == "supply":
            self.supply = float(values[0])
        elif kind == "power":
            self.power = float(values[0])
        elif kind == "layer":
            name, layer_type, level, direction, kit, database = values
            self.layers[name] = (layer_type, int(level), float(kit), float(database))
        elif kind == "wire":
            self.wires[values[0]].append((values[1], *map(int, values[2:6])))
        elif kind == "via":
            net, cut, bottom, top = values[:4]
            self.vias[net].append((cut, bottom, top, *map(int, values[4:7])))
        elif kind == "pin":
            self.pins[values[0]].append((values[1], *map(int, values[2:6])))
        elif kind == "source":
            self.sources[values[0]].append((values[1], *map(int, values[2:6])))
        elif kind == "block":
            name, master, orient = values[:3]
            self.blocks.append((name, master, orient, *map(int, values[3:7])))
        elif kind == "load":
            self.loads[values[0]] = (values[1], float(values[2]))
        elif kind == "term":
            name, net, terminal, layer = values[:4]
            if net in NETS:
                self.terms.append((name, net, terminal, layer, *map(int, values[4:8])))
        elif kind == "reference":
            self.reference[values[0]] = float(values[1])
        elif kind == "native":
            self.native[values[0]] = float(values[1])
        elif kind == "end":
            return True
        else:
            raise ValueError(kind)
        return False


class Placement:
    """Where one export's objects lie in the analysed frame, and who owns them."""

    def __init__(self, export, owner, orient="R0", origin=(0, 0)):
        self.export = export
        self.owner = owner
        self.matrix = ORIENTATIONS[orient]
        self.origin = origin

    def points(self, x, y):
        xx, xy, yx, yy = self.matrix
        x = np.asarray(x, dtype=np.int64) - self.export.die[0]
        y = np.asarray(y, dtype=np.int64) - self.export.die[1]
        return xx * x + xy * y + self.origin[0], yx * x + yy * y + self.origin[1]

    def rects(self, x0, y0, x1, y1):
        ax, ay = self.points(x0, y0)
        bx, by = self.points(x1, y1)
        return np.minimum(ax, bx), np.minimum(ay, by), np.maximum(ax, bx), np.maximum(ay, by)


class Grid:
    """The resistive network of one net, built from the wires, vias, loads and sources of every placement."""

    def __init__(self, net, placements, layers, resistance):
        self.net = net
        self.layer_names = sorted(layers, key=lambda name: (layers[name][1], name))
        self.layer_index = {name: index for index, name in enumerate(self.layer_names)}
        self.ohms = {name: layers[name][2 if resistance == "kit" else 3] for name in layers}
        self.wires = []
        self.vias = []
        self.members = []
        self.currents = []
        for owner, placement in enumerate(placements):
            self.collect(owner, placement)

    def layer(self, name):
        if name not in self.layer_index:
            raise Failure(f"layer {name} is not in the technology")
        return self.layer_index[name]

    def collect(self, owner, placement):
        export = placement.export
        net = self.net
        wires = export.wires[net]
        x0, y0, x1, y1 = placement.rects(*zip(*[wire[1:] for wire in wires]))
        layers = np.array([self.layer(wire[0]) for wire in wires])
        self.wires.append((layers, x0, y0, x1, y1, np.full(len(wires), owner)))

        vias = export.vias[net]
        x, y = placement.points([via[3] for via in vias], [via[4] for via in vias])
        ohms = np.array([self.ohms[via[0]] / via[5] for via in vias])
        bottom = np.array([self.layer(via[1]) for via in vias])
        top = np.array([self.layer(via[2]) for via in vias])
        self.vias.append((bottom, top, x, y, ohms, np.full(len(vias), owner)))

        # Each supply pin of an instance draws an equal share. The shapes of a macro's pin are wires joined
        # into one node, since the macro's own grid is not known, as OpenROAD's analysis joins them.
        terms = [term for term in export.terms if term[1] == net and term[0] in export.loads]
        if not terms:
            return
        macros = {block[1] for block in export.blocks}
        groups = {}
        for term in terms:
            groups.setdefault(term[:3], len(groups))
        pins = {}
        for name, _, _ in groups:
            pins[name] = pins.get(name, 0) + 1
        group = np.array([groups[term[:3]] for term in terms])
        first = sum(len(current) for current in self.currents)
        self.currents.append(np.array([export.loads[name][1] / export.supply / pins[name] for name, _, _ in groups]))
        macro = np.array([export.loads[term[0]][0] in macros for term in terms])
        layers = np.array([self.layer(term[3]) for term in terms])
        x0, y0, x1, y1 = placement.rects(*zip(*[term[4:] for term in terms]))
        self.wires.append((layers[macro], x0[macro], y0[macro], x1[macro], y1[macro], np.full(macro.sum(), owner)))
        x, y = (x0 + x1) // 2, (y0 + y1) // 2

        # a cell's current enters its rail at the point that the export gives
        self.members.append((layers[~macro], x[~macro], y[~macro], group[~macro], first, True))
        self.members.append((layers[macro], x[macro], y[macro], group[macro], first, False))

    def build(self, sources):
        """Nodes and conductances; sources is a list of (layer, x0, y0, x1, y1) boxes held at the supply."""
        wire_layer, wx0, wy0, wx1, wy1, wire_owner = (np.concatenate(part) for part in zip(*self.wires))
        via_bottom, via_top, via_x, via_y, via_ohms, via_owner = (np.concatenate(part) for part in zip(*self.vias))

        # pin points, each cell's moved onto its rail
        member_layer, member_x, member_y, member_group = [], [], [], []
        for layers, x, y, group, first, cell in self.members:
            if cell and len(x):
                x, y, placed = self.snap(layers, x, y, wire_layer, wx0, wy0, wx1, wy1)
                layers, x, y, group = layers[placed], x[placed], y[placed], group[placed]
            member_layer.append(layers)
            member_x.append(x)
            member_y.append(y)
            member_group.append(group + first)
        member_layer, member_x, member_y, member_group = (np.concatenate(part).astype(np.int64) for part in
                                                          (member_layer, member_x, member_y, member_group))
        group_current = np.concatenate(self.currents) if self.currents else np.zeros(0)
        reached = np.zeros(len(group_current), bool)
        reached[member_group] = True
        if not reached.all():
            raise Failure(f"{(~reached).sum()} supply pins of {self.net} ({group_current[~reached].sum() * 1e3:.3f} mA) "
                          f"lie on no rail")

        # sources: the box's ends along its wire and every node inside it
        source_layer, source_x, source_y = [], [], []
        for layer, x0, y0, x1, y1 in sources:
            index = self.layer(layer)
            source_layer += [index] * 3
            source_x += [x0, (x0 + x1) // 2, x1]
            source_y += [y0, (y0 + y1) // 2, y1]
        source_boxes = np.array([(self.layer(box[0]), *box[1:]) for box in sources], dtype=np.int64)

        # every point that becomes a node
        overlap = self.overlaps(wire_layer, wx0, wy0, wx1, wy1)
        point_layer = np.concatenate([via_bottom, via_top, member_layer, source_layer, overlap[0]]).astype(np.int64)
        point_x = np.concatenate([via_x, via_x, member_x, source_x, overlap[1]]).astype(np.int64)
        point_y = np.concatenate([via_y, via_y, member_y, source_y, overlap[2]]).astype(np.int64)
        if point_x.min() < 0 or point_y.min() < 0 or max(point_x.max(), point_y.max()) >= 1 << 24:
            raise Failure(f"grid of {self.net} reaches outside the frame")
        keys = (point_layer << 48) | (point_x << 24) | point_y
        self.keys, point_node = np.unique(keys, return_inverse=True)
        self.node_layer = self.keys >> 48
        self.node_x = (self.keys >> 24) & ((1 << 24) - 1)
        self.node_y = self.keys & ((1 << 24) - 1)
        count = len(via_x)
        member_node = point_node[2 * count:2 * count + len(member_x)]

        # vias
        edge_a = [point_node[:count]]
        edge_b = [point_node[count:2 * count]]
        edge_g = [1.0 / via_ohms]
        edge_owner = [via_owner]
        edge_via = [np.ones(count, bool)]

        # wire segments between neighbouring nodes along each wire
        for layer in np.unique(wire_layer):
            on_layer = np.flatnonzero(self.node_layer == layer)
            by_x = on_layer[np.argsort(self.node_x[on_layer], kind="stable")]
            by_y = on_layer[np.argsort(self.node_y[on_layer], kind="stable")]
            sorted_x = self.node_x[by_x]
            sorted_y = self.node_y[by_y]
            ohms = self.ohms[self.layer_names[layer]]
            for wire in np.flatnonzero(wire_layer == layer):
                x0, y0, x1, y1 = wx0[wire], wy0[wire], wx1[wire], wy1[wire]
                if x1 - x0 >= y1 - y0:
                    members = by_y[np.searchsorted(sorted_y, y0, "left"):np.searchsorted(sorted_y, y1, "right")]
                    members = members[(self.node_x[members] >= x0) & (self.node_x[members] <= x1)]
                    position = self.node_x[members]
                    width = y1 - y0
                else:
                    members = by_x[np.searchsorted(sorted_x, x0, "left"):np.searchsorted(sorted_x, x1, "right")]
                    members = members[(self.node_y[members] >= y0) & (self.node_y[members] <= y1)]
                    position = self.node_y[members]
                    width = x1 - x0
                if len(members) < 2:
                    continue
                order = np.argsort(position, kind="stable")
                members, position = members[order], position[order]
                # Two nodes abreast on a wide wire are joined by a stretch half as long as the wire is wide, to
                # avoid a zero resistance.
                length = np.maximum(np.diff(position).astype(float), width / 2.0)
                edge_a.append(members[:-1])
                edge_b.append(members[1:])
                edge_g.append(width / (ohms * length))
                edge_owner.append(np.full(len(members) - 1, wire_owner[wire]))
                edge_via.append(np.zeros(len(members) - 1, bool))
        edge_a, edge_b = np.concatenate(edge_a), np.concatenate(edge_b)

        # one node for all shapes of each pin
        first = np.full(len(group_current), -1)
        first[member_group[::-1]] = member_node[::-1]
        roots, inverse = np.unique(self.join(len(self.keys), first[member_group], member_node), return_inverse=True)
        self.keys, self.node_layer, self.node_x, self.node_y = (values[roots] for values in
                                                               (self.keys, self.node_layer, self.node_x, self.node_y))
        edge_a, edge_b = inverse[edge_a], inverse[edge_b]
        looped = edge_a == edge_b
        self.edge_a, self.edge_b = edge_a[~looped], edge_b[~looped]
        self.edge_g = np.concatenate(edge_g)[~looped]
        self.edge_owner = np.concatenate(edge_owner)[~looped]
        self.edge_via = np.concatenate(edge_via)[~looped]
        self.edge_layer = np.maximum(self.node_layer[self.edge_a], self.node_layer[self.edge_b])

        nodes = len(self.keys)
        self.current = np.zeros(nodes)
        placed = first >= 0
        self.current += np.bincount(inverse[first[placed]], weights=group_current[placed], minlength=nodes)

        self.source = np.zeros(nodes, bool)
        for layer, x0, y0, x1, y1 in source_boxes:
            self.source |= ((self.node_layer == layer) & (self.node_x >= x0) & (self.node_x <= x1)
                            & (self.node_y >= y0) & (self.node_y <= y1))
        if not self.source.any():
            raise Failure(f"no node of {self.net} lies under its sources")

    @staticmethod
    def join(nodes, a, b):
        """The lowest node joined to each node by the pairs (a, b)."""
        label = np.arange(nodes)
        while True:
            while True:
                jumped = label[label]
                if (jumped == label).all():
                    break
                label = jumped
            root_a, root_b = label[a], label[b]
            apart = root_a != root_b
            if not apart.any():
                return label
            np.minimum.at(label, np.maximum(root_a[apart], root_b[apart]), np.minimum(root_a[apart], root_b[apart]))

    @staticmethod
    def snap(layers, x, y, wire_layer, wx0, wy0, wx1, wy1):
        """Each point moved onto the middle line of the nearest wire on its layer, within RAIL_SNAP_UM."""
        placed = np.zeros(len(x), bool)
        best = np.full(len(x), np.inf)
        new_x, new_y = x.copy(), y.copy()
        reach = int(RAIL_SNAP_UM * 1000)
        for layer in np.unique(layers):
            points = np.flatnonzero(layers == layer)
            by_x = points[np.argsort(x[points], kind="stable")]
            by_y = points[np.argsort(y[points], kind="stable")]
            sorted_x, sorted_y = x[by_x], y[by_y]
            for wire in np.flatnonzero(wire_layer == layer):
                x0, y0, x1, y1 = wx0[wire], wy0[wire], wx1[wire], wy1[wire]
                horizontal = x1 - x0 >= y1 - y0
                if horizontal:
                    near = by_y[np.searchsorted(sorted_y, y0 - reach):np.searchsorted(sorted_y, y1 + reach, "right")]
                else:
                    near = by_x[np.searchsorted(sorted_x, x0 - reach):np.searchsorted(sorted_x, x1 + reach, "right")]
                dx = np.maximum(np.maximum(x0 - x[near], x[near] - x1), 0)
                dy = np.maximum(np.maximum(y0 - y[near], y[near] - y1), 0)
                distance = np.hypot(dx, dy)
                closer = (distance <= reach) & (distance < best[near])
                if not closer.any():
                    continue
                chosen = near[closer]
                best[chosen] = distance[closer]
                placed[chosen] = True
                if horizontal:
                    new_x[chosen] = np.clip(x[chosen], x0, x1)
                    new_y[chosen] = (y0 + y1) // 2
                else:
                    new_x[chosen] = (x0 + x1) // 2
                    new_y[chosen] = np.clip(y[chosen], y0, y1)
        return new_x, new_y, placed

    @staticmethod
    def overlaps(wire_layer, wx0, wy0, wx1, wy1):
        """A node at the middle of every overlap of two wires on one layer, so that the two are joined."""
        found = ([], [], [])
        for layer in np.unique(wire_layer):
            wires = np.flatnonzero(wire_layer == layer)
            for position, wire in enumerate(wires[:-1]):
                others = wires[position + 1:]
                left = np.maximum(wx0[wire], wx0[others])
                right = np.minimum(wx1[wire], wx1[others])
                bottom = np.maximum(wy0[wire], wy0[others])
                top = np.minimum(wy1[wire], wy1[others])
                touching = (left <= right) & (bottom <= top)
                if touching.any():
                    found[0].append(np.full(touching.sum(), layer))
                    found[1].append((left[touching] + right[touching]) // 2)
                    found[2].append((bottom[touching] + top[touching]) // 2)
        if not found[0]:
            return np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros(0, np.int64)
        return tuple(np.concatenate(part).astype(np.int64) for part in found)

    def describe(self, node):
        return f"on {self.layer_names[self.node_layer[node]]}"

    def reachable(self):
        """Nodes joined to a source."""
        nodes = len(self.keys)
        neighbours, start = self.adjacency()
        seen = self.source.copy()
        frontier = np.flatnonzero(seen)
        while len(frontier):
            counts = start[frontier + 1] - start[frontier]
            offsets = np.repeat(start[frontier] - np.cumsum(counts) + counts, counts) + np.arange(counts.sum())
            found = np.unique(neighbours[offsets])
            frontier = found[~seen[found]]
            seen[frontier] = True
        assert len(seen) == nodes
        return seen

    def adjacency(self):
        ends = np.concatenate([self.edge_a, self.edge_b])
        others = np.concatenate([self.edge_b, self.edge_a])
        order = np.argsort(ends, kind="stable")
        start = np.zeros(len(self.keys) + 1, np.int64)
        np.add.at(start, ends + 1, 1)
        return others[order], np.cumsum(start)

    def solve(self):
        """Drop at every node, from the conductance equations with the sources held at zero."""
        joined = self.reachable()
        self.floating_nodes = int((~joined).sum())
        floating_current = float(self.current[~joined].sum())
        if floating_current > 0:
            raise Failure(f"{floating_current * 1e3:.3f} mA of {self.net} is drawn from wires that reach no source")

        unknown = joined & ~self.source
        index = np.full(len(self.keys), -1)
        index[unknown] = np.arange(unknown.sum())
        a, b, g = index[self.edge_a], index[self.edge_b], self.edge_g
        size = int(unknown.sum())
        diagonal = (np.bincount(a[a >= 0], weights=g[a >= 0], minlength=size)
                    + np.bincount(b[b >= 0], weights=g[b >= 0], minlength=size))
        inner = (a >= 0) & (b >= 0)
        rows = np.concatenate([a[inner], b[inner]])
        columns = np.concatenate([b[inner], a[inner]])
        values = -np.concatenate([g[inner], g[inner]])
        order = np.argsort(rows, kind="stable")
        rows, columns, values = rows[order], columns[order], values[order]

        def product(vector):
            return diagonal * vector + np.bincount(rows, weights=values * vector[columns], minlength=size)

        # conjugate gradients with the diagonal as preconditioner
        rhs = self.current[unknown]
        inverse = 1.0 / diagonal
        drop = np.zeros(size)
        residual = rhs.copy()
        direction = inverse * residual
        rho = residual @ direction
        target = SOLVER_TOLERANCE * np.linalg.norm(rhs)
        self.iterations = 0
        while np.linalg.norm(residual) > target:
            if self.iterations == SOLVER_ITERATIONS:
                raise Failure(f"the solution of {self.net} did not converge in {SOLVER_ITERATIONS} iterations")
            applied = product(direction)
            step = rho / (direction @ applied)
            drop += step * direction
            residual -= step * applied
            preconditioned = inverse * residual
            rho, previous = residual @ preconditioned, rho
            direction = preconditioned + (rho / previous) * direction
            self.iterations += 1
        self.unknowns = size
        self.drop = np.zeros(len(self.keys))
        self.drop[unknown] = drop
        self.drop[~joined] = np.nan

    def path(self, start, sort_of):
        """Drop of the steepest path from a node to a source, summed by the sort of each step."""
        neighbours, begin = self.adjacency()
        edges = np.concatenate([np.arange(len(self.edge_a)), np.arange(len(self.edge_a))])
        ends = np.concatenate([self.edge_a, self.edge_b])
        edges = edges[np.argsort(ends, kind="stable")]
        totals = {}
        node = start
        visited = {node}
        while not self.source[node]:
            choices = neighbours[begin[node]:begin[node + 1]]
            steps = edges[begin[node]:begin[node + 1]]
            best = np.argmin(np.where([choice in visited for choice in choices], np.inf, self.drop[choices]))
            following = choices[best]
            sort = sort_of(steps[best])
            totals[sort] = totals.get(sort, 0.0) + self.drop[node] - self.drop[following]
            node = following
            visited.add(node)
        return totals


def pin_layer(export, net):
    """The highest layer of a net's pins, on which the partition is fed."""
    layers = {pin[0] for pin in export.pins[net]}
    if not layers:
        raise Failure(f"{export.design} has no pin of {net}")
    return max(layers, key=lambda name: export.layers[name][1])


def partitions(partition, top):
    """The top's instances of the partition, with the transform into the top's frame."""
    if top.dbu != partition.dbu:
        raise Failure(f"{top.path} and {partition.path} differ in database units")
    size = (partition.die[2] - partition.die[0], partition.die[3] - partition.die[1])
    placements = []
    for name, master, orient, x, y, width, height in top.blocks:
        if master != partition.design:
            continue
        if (width, height) != size:
            raise Failure(f"{name} is {width} by {height} in the top, but {partition.design} is {size[0]} by {size[1]}")
        placements.append(Placement(partition, name, orient, (x, y)))
    if not placements:
        raise Failure(f"no instance of {partition.design} in {top.path}")
    return placements


def check(export, net, sources, resistance):
    """Worst drop of one level alone against OpenROAD's analysis of it, as a fraction of the latter."""
    if net not in export.reference or net not in export.native:
        raise Failure(f"no analysis of {net} by OpenROAD in {export.path}")
    start = time.time()
    grid = Grid(net, [Placement(export, export.design)], export.layers, resistance)
    grid.build(sources)
    grid.solve()
    drop = float(np.nanmax(grid.drop))
    reference = export.reference[net]
    print(f"{export.design} alone, {net}: {drop * 1e3:.2f} mV here, {reference * 1e3:.2f} mV by analyze_power_grid "
          f"on the same network ({100 * (drop / reference - 1):+.1f}%) and {export.native.get(net, np.nan) * 1e3:.2f} mV "
          f"by its own; {grid.unknowns} nodes, {grid.iterations} iterations, {time.time() - start:.1f} s")
    return drop / reference - 1


def references(partition, top, resistance):
    """Each level solved alone as OpenROAD's analysis solves it, with the difference from that analysis."""
    differences = []
    for net in NETS:
        layer = pin_layer(partition, net)
        differences.append(check(partition, net, [pin for pin in partition.pins[net] if pin[0] == layer], resistance))
    if top is None:
        return differences

    # the partitions drawing their power over their pins, joined inside as OpenROAD joins a macro's pins
    alone = copy.copy(top)
    alone.loads = dict(top.loads)
    for placement in partitions(partition, top):
        alone.loads[placement.owner] = (partition.design, partition.power)
    for net in NETS:
        differences.append(check(alone, net, top.sources[net], resistance))
    return differences


def flat(partition, top, resistance):
    """Worst drop in percent of each net, with every partition's grid in place under the top's."""
    placements = [Placement(top, "top")] + partitions(partition, top)
    instances = [placement.owner for placement in placements[1:]]
    if twice := [name for name in instances if name in top.loads]:
        raise Failure(f"{', '.join(twice)} draw power in {top.path} too")
    print(f"{partition.design} at {', '.join(instances)}, each drawing its workload's {partition.power * 1e3:.2f} mW, "
          f"and the top's own cells and macros {sum(power for _, power in top.loads.values()) * 1e3:.2f} mW")
    dbu = top.dbu
    results = {}
    for net in NETS:
        start = time.time()
        grid = Grid(net, placements, partition.layers, resistance)
        if not top.sources[net]:
            raise Failure(f"no taps of {net} in {top.path}")
        grid.build(top.sources[net])
        grid.solve()

        # the block that each node lies in, the top's TopMetal2 above a partition being the top's
        layer = grid.layer_index[pin_layer(partition, net)]
        block = np.zeros(len(grid.keys), np.int64)
        for number, placement in enumerate(placements[1:], 1):
            x0, y0, x1, y1 = (int(value) for value in placement.rects(*partition.die))
            block[(grid.node_x >= x0) & (grid.node_x <= x1) & (grid.node_y >= y0) & (grid.node_y <= y1)
                  & (grid.node_layer <= layer)] = number

        # the top's vias that land on each partition's pins
        landed = np.maximum(block[grid.edge_a], block[grid.edge_b])
        joins = np.bincount(landed[grid.edge_via & (grid.edge_owner == 0)], minlength=len(placements))[1:]
        if not joins.all():
            raise Failure(f"no via of the top joins the {net} grid of {instances[int(np.argmin(joins))]}")

        def sort(edge):
            if grid.edge_owner[edge] == 0:
                return "top"
            if grid.edge_layer[edge] == layer and not grid.edge_via[edge]:
                return "pins"
            return "partition"

        owners = ["top"] + instances
        worst = int(np.nanargmax(grid.drop))
        results[net] = 100.0 * grid.drop[worst] / top.supply
        print(f"{net}: {grid.current.sum() * 1e3:.2f} mA, {grid.unknowns} nodes, {grid.iterations} iterations, "
              f"{time.time() - start:.1f} s")
        reported = [(worst, "worst")]
        if block[worst] == 0:
            reported.append((int(np.argmax(np.where(block > 0, grid.drop, -np.inf))), "worst in a partition"))
        for node, label in reported:
            shares = grid.path(node, sort)
            print(f"{net}: {label} {grid.drop[node] * 1e3:.2f} mV ({100 * grid.drop[node] / top.supply:.2f}%) at "
                  f"({grid.node_x[node] / dbu:.2f}, {grid.node_y[node] / dbu:.2f}) um {grid.describe(node)} in "
                  f"{owners[block[node]]}, of which {shares.get('top', 0) * 1e3:.2f} mV in the top's grid, "
                  f"{shares.get('pins', 0) * 1e3:.2f} mV along the partition's {grid.layer_names[layer]} and "
                  f"{shares.get('partition', 0) * 1e3:.2f} mV in its grid below")
        worst_by_block = [f"{owner} {np.nanmax(grid.drop[block == number]) * 1e3:.2f}"
                          for number, owner in enumerate(owners) if (block == number).any()]
        print(f"{net}: worst mV by block: {', '.join(worst_by_block)}")
        print(f"{net}: vias of the top on each partition's pins: "
              f"{', '.join(f'{name} {count}' for name, count in zip(instances, joins))}")
        if grid.floating_nodes:
            print(f"{net}: {grid.floating_nodes} nodes on wires that reach no tap and draw no current")
    return results


def run(args):
    partition = Export(args.partition)
    top = Export(args.top) if args.top else None
    differences = references(partition, top, args.resistance)
    if max(abs(difference) for difference in differences) > REFERENCE_TOLERANCE:
        raise Failure(f"a level alone differs from analyze_power_grid by more than {100 * REFERENCE_TOLERANCE:.0f}%")
    if top is None:
        return 0
    results = flat(partition, top, args.resistance)

    # The drop is linear in the load, so 1.6% at the measured load is the specification's 2% at 1.25 times it.
    worst = max(results.values())
    print(f"worst rail {worst:.2f}% at the measured load, {1.25 * worst:.2f}% at 1.25 times it")
    status = 0
    for net in NETS:
        verdict = "PASS" if results[net] <= LIMIT_PCT else "FAIL"
        status |= verdict != "PASS"
        print(f"MEASURE ir_flat_{net} {results[net]:.2f}% {TARGET} {verdict}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="export of the partition")
    parser.add_argument("--top", help="export of the top; without it the partition alone is checked")
    parser.add_argument("--resistance", choices=("kit", "database"), default="kit")
    args = parser.parse_args()
    if np is None:
        fail("numpy is not installed")
    try:
        sys.exit(run(args))
    except Failure as failure:
        fail(str(failure))
    except MemoryError:
        fail("out of memory")


if __name__ == "__main__":
    main()
