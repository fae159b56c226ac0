from .gf128 import mul, power

LANES = 4


def lane_of(index, rotation):
    return (index + rotation) % LANES


def lane_partials(blocks, h4, rotation):
    """Partial of each lane after the window, and the index of its last block."""
    partial = {}
    last = {}
    for index, block in enumerate(blocks):
        lane = lane_of(index, rotation)
        if lane in partial:
            partial[lane] = mul(partial[lane], h4) ^ block
        else:
            partial[lane] = block
        last[lane] = index
    return partial, last


def weight(count, last_index):
    return count - last_index


def finalize(partials, weights, count, h_powers):
    """S = (X_a H^4 xor X_b H^3 xor X_c H^2 xor X_d H xor L) H, h_powers[k] = H^k."""
    total = 128 * count
    for lane, x in partials.items():
        total ^= mul(x, h_powers[weights[lane]])
    return mul(total, h_powers[1])


def heavy(lane_weight):
    return lane_weight >= 3


def emitted(x, lane_weight, h4):
    """Partial as the partition emits it, with H^4 applied to weights 3 and 4."""
    return mul(x, h4) if heavy(lane_weight) else x


def finalize_three(emitted_partials, weights, count, h_powers):
    """S = (Y_a xor L) H xor Y_b xor X_c H^3 xor X_d H^2, three products."""
    first = 128 * count
    total = 0
    for lane, value in emitted_partials.items():
        lane_weight = weights[lane]
        if lane_weight == 4:
            first ^= value
        elif lane_weight == 3:
            total ^= value
        else:
            total ^= mul(value, h_powers[lane_weight + 1])
    return mul(first, h_powers[1]) ^ total


def h_powers(h):
    return {k: power(h, k) for k in range(1, 5)}


def ghash_by_lanes(blocks, h, rotation):
    powers = h_powers(h)
    partial, last = lane_partials(blocks, powers[4], rotation)
    weights = {lane: weight(len(blocks), index) for lane, index in last.items()}
    return finalize(partial, weights, len(blocks), powers)


def ghash_three_products(blocks, h, rotation):
    powers = h_powers(h)
    partial, last = lane_partials(blocks, powers[4], rotation)
    weights = {lane: weight(len(blocks), index) for lane, index in last.items()}
    sent = {lane: emitted(x, weights[lane], powers[4]) for lane, x in partial.items()}
    return finalize_three(sent, weights, len(blocks), powers)


def ghash_by_positions(stream, window, h):
    """Lanes by position in the peer's stream, tag slots counted.

    Kept to show why lanes follow the data index. stream is one peer's slots
    in order as (window, block) pairs, a tag slot having block None. A lane's
    weight comes from the distance in positions to the window's last block,
    which is wrong once a tag slot lies between two blocks of one lane.
    """
    powers = h_powers(h)
    partial = {}
    last = {}
    count = 0
    for position, (owner, block) in enumerate(stream):
        if owner != window or block is None:
            continue
        lane = position % LANES
        if lane in partial:
            partial[lane] = mul(partial[lane], powers[4]) ^ block
        else:
            partial[lane] = block
        last[lane] = position
        count += 1
    end = max(last.values())
    total = 128 * count
    for lane, x in partial.items():
        distance = end - last[lane] + 1
        total ^= mul(x, power(h, distance))
    return mul(total, powers[1])
