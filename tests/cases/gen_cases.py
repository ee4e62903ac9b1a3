#!/usr/bin/env python3
"""Writes the testbench's workload BVH and floating-point cases as $readmemh files."""
import random
import struct
from pathlib import Path

HERE = Path(__file__).resolve().parent
SPECIAL_BASE = 0x400
SPECIAL_LEAVES = 0x200000


def fp32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def fp32_down(value):
    # Largest FP32 value not above value
    bits = fp32(value)
    if struct.unpack('<f', struct.pack('<I', bits))[0] > value:
        bits = bits - 1 if value > 0 else bits + 1
        if value == 0:
            bits = 0x80000001
    return bits


def fp32_value(bits):
    return struct.unpack('<f', struct.pack('<I', bits))[0]


def put(word, value, low, width):
    word &= ~(((1 << width) - 1) << low)
    return word | ((value & ((1 << width) - 1)) << low)


def box_base(child):
    return 192 + 48 * child if child < 4 else 512 + 48 * (child - 4)


def set_box(node, child, low, high):
    base = box_base(child)
    for axis in range(3):
        node = put(node, low[axis], base + 8 * axis, 8)
        node = put(node, high[axis], base + 24 + 8 * axis, 8)
    return node


def set_orders(node, centres):
    # Front to back along the octant's diagonal; missing children go last
    for octant in range(8):
        signs = [(-1 if (octant >> axis) & 1 else 1) for axis in range(3)]

        def key(child):
            if centres[child] is None:
                return (1, child)
            return (0, sum(signs[a] * centres[child][a] for a in range(3)))
        order = sorted(range(8), key=key)
        for position, child in enumerate(order):
            node = put(node, child, 704 + 24 * octant + 3 * position, 3)
    return node


def make_node(origin_bits, exponents, child_base, leaf_mask, boxes, centres):
    node = 0
    for axis in range(3):
        node = put(node, origin_bits[axis], 32 * axis, 32)
        node = put(node, exponents[axis], 96 + 8 * axis, 8)
    node = put(node, child_base, 120, 32)
    node = put(node, leaf_mask, 152, 8)
    for child in range(8):
        low, high = boxes[child] if boxes[child] is not None else ((255, 255, 255), (0, 0, 0))
        node = set_box(node, child, low, high)
    return set_orders(node, centres)


# Workload scene

def bounds(items):
    low = [min(item[0][a] for item in items) for a in range(3)]
    high = [max(item[1][a] for item in items) for a in range(3)]
    return low, high


def split(items, count):
    # Halve along the longest axis until there are count groups
    groups = [items]
    while len(groups) < count:
        next_groups = []
        for group in groups:
            low, high = bounds(group)
            axis = max(range(3), key=lambda a: high[a] - low[a])
            group = sorted(group, key=lambda item: item[0][axis] + item[1][axis])
            half = (len(group) + 1) // 2
            next_groups += [group[:half], group[half:]]
        groups = next_groups
    return [group for group in groups if group]


def quantize(node_low, node_high):
    origin = []
    exponents = []
    low_bytes = [0, 0, 0]
    high_bytes = [0, 0, 0]
    for axis in range(3):
        bits = fp32_down(node_low[axis])
        p = fp32_value(bits)
        extent = node_high[axis] - p
        exponent = 127 - 30
        while 255.0 * 2.0 ** (exponent - 127) < extent:
            exponent += 1
        origin.append(bits)
        exponents.append(exponent)
    return origin, exponents


def box_bytes(origin, exponents, low, high):
    q_low = []
    q_high = []
    for axis in range(3):
        p = fp32_value(origin[axis])
        step = 2.0 ** (exponents[axis] - 127)
        lo = int((low[axis] - p) // step)
        hi = -int(-(high[axis] - p) // step)
        q_low.append(max(0, min(255, lo)))
        q_high.append(max(0, min(255, hi)))
    return tuple(q_low), tuple(q_high)


def build_workload(rng):
    # Eight children at the root, four below, leaves in the fourth level
    primitives = []
    for _ in range(768):
        centre = [rng.uniform(-30.0, 30.0) for _ in range(3)]
        size = [rng.uniform(0.5, 1.5) for _ in range(3)]
        primitives.append(([centre[a] - size[a] for a in range(3)], [centre[a] + size[a] for a in range(3)]))

    nodes = {}
    next_block = [1]
    next_leaf_block = [0x100000]

    def build(index, items, level):
        if level == 3:
            groups = [[item] for item in items]
        else:
            groups = split(items, 8 if level == 0 else 4)
        inner = [level < 3 for _ in groups]
        if level < 3:
            child_base = next_block[0]
            next_block[0] += len(groups)
        else:
            child_base = next_leaf_block[0]
            next_leaf_block[0] += 8
        node_low, node_high = bounds(items)
        origin, exponents = quantize(node_low, node_high)
        boxes = [None] * 8
        centres = [None] * 8
        leaf_mask = 0
        for child, group in enumerate(groups):
            low, high = bounds(group)
            boxes[child] = box_bytes(origin, exponents, low, high)
            centres[child] = [(low[a] + high[a]) / 2 for a in range(3)]
            if not inner[child]:
                leaf_mask |= 1 << child
        nodes[index] = make_node(origin, exponents, child_base, leaf_mask, boxes, centres)
        for child, group in enumerate(groups):
            if inner[child]:
                build(child_base + child, group, level + 1)

    build(0, primitives, 0)
    assert max(nodes) < 256, max(nodes)
    return nodes


# Floating-point cases

def full_node(origin_bits, exponents, child, low, high):
    boxes = [None] * 8
    boxes[child] = (low, high)
    centres = [None] * 8
    centres[child] = [0, 0, 0]
    return boxes, centres


def special_cases(rng):
    cases = []
    one = fp32(1.0)
    inf = 0x7f800000
    ninf = 0xff800000
    nan = 0x7fc00000
    denormal = 0x00000123
    ndenormal = 0x80000123

    def node_with(origin_bits, exponents, boxes):
        centres = [[b[0][a] + b[1][a] for a in range(3)] if b is not None else None for b in boxes]
        return make_node(origin_bits, exponents, 0, 0xff, boxes, centres)

    def ray(origin, inverse, tmax):
        return origin, inverse, tmax

    grid = [((0, 0, 0), (255, 255, 255)), ((0, 0, 0), (100, 100, 100)), ((100, 0, 0), (200, 255, 255)),
            ((0, 100, 0), (255, 200, 255)), ((0, 0, 100), (255, 255, 200)), ((10, 20, 30), (10, 20, 30)),
            ((200, 200, 200), (255, 255, 255)), ((50, 60, 70), (52, 61, 75))]
    plain = node_with([fp32(0.0)] * 3, [127, 127, 127], grid)

    # Translation widening: scale 1, origin x = -200, child 0..200 in x and 0..10 in y
    boxes = [None] * 8
    boxes[0] = ((0, 0, 0), (200, 10, 255))
    boxes[1] = ((0, 11, 0), (200, 20, 255))
    node = node_with([fp32(-200.0), fp32(0.0), fp32(0.0)], [127, 127, 127], boxes)
    cases.append((node, ray([fp32(-2.0 ** -18), fp32(-2.0 ** -19), fp32(100.0)], [one, one, one], inf)))

    # Origins on box planes, axis-parallel and zero inverse directions
    for origin in ([100.0, 50.0, 50.0], [200.0, 150.0, 150.0], [0.0, 0.0, 0.0], [255.0, 255.0, 255.0],
                   [10.0, 20.0, 30.0], [52.0, 61.0, 75.0], [-0.0, 100.0, 100.0]):
        for inverse in ([inf, inf, inf], [ninf, inf, ninf], [inf, fp32(0.0), fp32(-0.0)], [one, inf, ninf],
                        [fp32(-1.0), fp32(0.5), fp32(2.0)], [fp32(0.0), fp32(0.0), fp32(0.0)],
                        [denormal, ndenormal, one]):
            cases.append((plain, ray([fp32(value) for value in origin], inverse, inf)))

    # t_max values
    for tmax in (fp32(0.0), fp32(-0.0), fp32(-1.0), denormal, ndenormal, fp32(1e-30), fp32(5.0), ninf, nan,
                 fp32(3.0e38)):
        cases.append((plain, ray([fp32(-10.0), fp32(60.0), fp32(60.0)], [one, fp32(4.0), fp32(-4.0)], tmax)))

    # NaN and infinite origins, NaN inverse directions, special node origins
    for origin in ([nan, 0, 0], [fp32(1.0), inf, fp32(1.0)], [fp32(1.0), fp32(1.0), ninf],
                   [denormal, ndenormal, fp32(5.0)]):
        cases.append((plain, ray(origin, [one, one, one], inf)))
    cases.append((plain, ray([fp32(5.0)] * 3, [one, nan, one], inf)))
    for node_origin in ([nan, 0, 0], [0, inf, 0], [denormal, ndenormal, 0], [fp32(-0.0), fp32(-0.0), fp32(-0.0)]):
        special = node_with(node_origin, [127, 127, 127], grid)
        cases.append((special, ray([fp32(5.0)] * 3, [one, fp32(2.0), fp32(3.0)], inf)))

    # Exponent bytes at the ends of their range
    for exponents, origin in (([0, 0, 0], [1e-38, 2e-38, 5e-39]), ([255, 255, 255], [1e38, 2e38, 5e37]),
                              ([1, 254, 127], [1e-37, 1e37, 100.0]), ([200, 60, 127], [1e20, 1e-15, 7.0])):
        special = node_with([fp32(0.0)] * 3, exponents, grid)
        for inverse in ([one, one, one], [fp32(1e-30), fp32(-1e30), fp32(3.0)], [fp32(-2e-38), inf, fp32(1e38)]):
            cases.append((special, ray([fp32(value) for value in origin], inverse, inf)))

    # Random nodes and rays aimed at them, with a few special values
    while len(cases) < 200:
        exponents = [rng.choice([rng.randint(118, 132), rng.randint(1, 254)]) for _ in range(3)]
        node_origin = [fp32(rng.uniform(-300.0, 300.0)) for _ in range(3)]
        random_boxes = []
        for _ in range(8):
            low = [rng.randint(0, 255) for _ in range(3)]
            high = [min(255, low[a] + rng.randint(0, 80)) for a in range(3)]
            random_boxes.append((tuple(low), tuple(high)))
        node = node_with(node_origin, exponents, random_boxes)
        origin = []
        inverse = []
        for axis in range(3):
            scale = 2.0 ** (exponents[axis] - 127)
            world = fp32_value(node_origin[axis]) + rng.uniform(-30.0, 290.0) * scale
            if rng.random() < 0.2:
                world = fp32_value(node_origin[axis]) + random_boxes[rng.randrange(8)][rng.randrange(2)][axis] * scale
            try:
                origin.append(fp32(world))
            except OverflowError:
                origin.append(fp32(0.0))
            direction = rng.uniform(-1.0, 1.0)
            if abs(direction) < 1e-3:
                direction = 1e-3
            value = 1.0 / (direction * scale)
            inverse.append(fp32(value) if abs(value) < 3e38 else inf)
            if rng.random() < 0.05:
                inverse[-1] = rng.choice([inf, ninf, fp32(0.0), denormal])
        tmax = rng.choice([inf, fp32(1e6), fp32(rng.uniform(0.0, 500.0))])
        cases.append((node, ray(origin, inverse, tmax)))
    return cases + rounding_cases()


def exact32(value):
    bits = fp32(value)
    assert fp32_value(bits) == value, value
    return bits


def rounding_cases():
    # Directed cases at scale 1 (or 2^7 in x) with node origin 0, one child box, inverse
    # directions of 1 unless noted. The interval ends are one ulp either side of the origin.
    cases = []
    one = fp32(1.0)
    inf = 0x7f800000
    zero = [fp32(0.0)] * 3

    def one_box(low, high):
        return make_node(zero, [127, 127, 127], 0, 0xff, [(low, high)] + [None] * 7, [[0, 0, 0]] + [None] * 7)

    # Exact complement distances: q_hi - L_x is 2^-7 or 0.5 + 2^-7, a value whose 8-bit
    # significand holds the complement's bit of weight 2^-7 and nothing below. The y plane
    # enters one 8-bit ulp after the x slab is left, so any rounding up of the exact far
    # distance turns this true miss into a hit.
    ulp = 2.0 ** -17
    for gap in (2.0 ** -7, 0.5 + 2.0 ** -7):
        entry = gap + (2.0 ** -14 if gap < 0.5 else 2.0 ** -8)
        node = one_box((0, 100, 0), (100, 255, 255))
        origin = [exact32(100.0 - gap + ulp), exact32(100.0 - entry - ulp), fp32(50.0)]
        cases.append((node, (origin, [one, one, one], inf)))

    # Origins 2^16 and more below the node in x, where q - X carries out of the low byte of X.
    # The first two carry in the near distance (through H, the second also into the top
    # byte) and miss by t_max. The third carries in the far distance (through L) and hits.
    node = one_box((10, 0, 0), (200, 255, 255))
    for x in (-100096.0, -131072.0):
        cases.append((node, ([exact32(x), fp32(50.0), fp32(50.0)], [one, one, one], fp32(1000.0))))
    node = one_box((10, 0, 0), (255, 255, 255))
    steep = fp32(4096.0)
    cases.append((node, ([exact32(-100000.0), fp32(50.0), fp32(50.0)], [one, steep, steep], inf)))

    # The same carry with the x axis scaled by 2^7 (exponent byte 120)
    node = make_node(zero, [120, 127, 127], 0, 0xff, [((10, 0, 0), (200, 255, 255))] + [None] * 7,
                     [[0, 0, 0]] + [None] * 7)
    cases.append((node, ([exact32(-782.0), fp32(50.0), fp32(50.0)], [fp32(128.0), one, one], fp32(1000.0))))
    return cases


def rotate(values, shift):
    return [values[(axis - shift) % 3] for axis in range(3)]


def spread_cases(directed):
    # The directed cases once per axis rotation, with the one box copied into all eight
    # children, so that every child tester and both interval ends of every axis meet them.
    # The testbench sends each of these on every lane.
    cases = []
    for shift in range(3):
        for node, (origin, inverse, tmax) in directed:
            origin_bits = [(node >> (32 * axis)) & 0xffffffff for axis in range(3)]
            exponents = [(node >> (96 + 8 * axis)) & 0xff for axis in range(3)]
            box = (node >> box_base(0)) & ((1 << 48) - 1)
            low = tuple((box >> (8 * axis)) & 0xff for axis in range(3))
            high = tuple((box >> (24 + 8 * axis)) & 0xff for axis in range(3))
            low = tuple(rotate(low, shift))
            high = tuple(rotate(high, shift))
            copied = make_node(rotate(origin_bits, shift), rotate(exponents, shift), 0, 0xff, [(low, high)] * 8,
                               [[0, 0, 0]] * 8)
            cases.append((copied, (rotate(origin, shift), rotate(inverse, shift), tmax)))
    return cases


def dispatch_word(origin, inverse, tmax, root):
    word = 0
    for axis in range(3):
        word = put(word, origin[axis], 32 * axis, 32)
        word = put(word, inverse[axis], 96 + 32 * axis, 32)
    word = put(word, tmax, 192, 32)
    return put(word, root, 224, 23)


def main():
    rng = random.Random(20240611)
    nodes = build_workload(rng)
    with open(HERE / 'workload_nodes.hex', 'w') as out:
        for index in sorted(nodes):
            out.write('@%x\n%0256x\n' % (index, nodes[index]))

    cases = special_cases(rng)
    cases += spread_cases(rounding_cases())
    with open(HERE / 'special_nodes.hex', 'w') as node_file, open(HERE / 'special_rays.hex', 'w') as ray_file:
        for number, (node, (origin, inverse, tmax)) in enumerate(cases):
            node = put(node, SPECIAL_LEAVES + 8 * number, 120, 32)
            node_file.write('%0256x\n' % node)
            ray_file.write('%064x\n' % dispatch_word(origin, inverse, tmax, SPECIAL_BASE + number))
    print('workload nodes', len(nodes), 'special cases', len(cases))


if __name__ == '__main__':
    main()
