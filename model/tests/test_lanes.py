import random

import pytest
from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from model import aes, gcm
from model.gf128 import to_bytes, to_int
from model.lanes import ghash_by_lanes, ghash_by_positions, ghash_three_products, lane_partials


def standard_s(h, blocks):
    return gcm.ghash(h, blocks + [128 * len(blocks)])


def tag_for(key, iv, s):
    return to_bytes(to_int(aes.encrypt(key, iv + b"\x00\x00\x00\x01")) ^ s)


def test_lanes_equal_ghash_for_every_rotation():
    rng = random.Random(3)
    for count in list(range(1, 13)) + [31, 64]:
        h = rng.getrandbits(128)
        blocks = [rng.getrandbits(128) for _ in range(count)]
        for rotation in range(4):
            assert ghash_by_lanes(blocks, h, rotation) == standard_s(h, blocks), (count, rotation)


def test_three_products_equal_ghash_for_every_rotation():
    rng = random.Random(7)
    for count in list(range(1, 13)) + [16, 31]:
        h = rng.getrandbits(128)
        blocks = [rng.getrandbits(128) for _ in range(count)]
        for rotation in range(4):
            assert ghash_three_products(blocks, h, rotation) == standard_s(h, blocks), (count, rotation)


def test_three_products_against_library():
    """Windows of one to sixteen slots, so that the cases with one, two and
    three lanes are covered as well as the full four."""
    rng = random.Random(8)
    for count in list(range(1, 17)) * 2:
        key = rng.randbytes(32)
        iv = rng.randbytes(12)
        plaintext = rng.randbytes(16 * count)
        sealed = AESGCM(key).encrypt(iv, plaintext, None)
        blocks = [to_int(sealed[i:i + 16]) for i in range(0, 16 * count, 16)]
        h = to_int(aes.encrypt(key, bytes(16)))
        tag = tag_for(key, iv, ghash_three_products(blocks, h, rng.randrange(4)))
        assert tag == sealed[-16:], count


def test_short_windows_use_fewer_lanes():
    blocks = [1, 2, 3]
    for rotation in range(4):
        partial, last = lane_partials(blocks, 5, rotation)
        assert len(partial) == 3
        assert sorted(last.values()) == [0, 1, 2]


def test_lanes_against_library():
    rng = random.Random(4)
    for _ in range(20):
        key = rng.randbytes(32)
        iv = rng.randbytes(12)
        count = rng.randint(1, 20)
        plaintext = rng.randbytes(16 * count)
        sealed = AESGCM(key).encrypt(iv, plaintext, None)
        blocks = [to_int(sealed[i:i + 16]) for i in range(0, 16 * count, 16)]
        h = to_int(aes.encrypt(key, bytes(16)))
        tag = tag_for(key, iv, ghash_by_lanes(blocks, h, rng.randrange(4)))
        assert tag == sealed[-16:]


def test_position_lanes_fail_when_a_tag_splits_a_lane():
    """Lanes by stream position count tag slots.

    Window B's data straddles window A's tag here, so two blocks of one lane
    lie four positions apart but only three data indices apart. The position
    variant then gives a tag that a standard receiver rejects, and the lane
    split by data index gives the standard tag.
    """
    rng = random.Random(5)
    key = rng.randbytes(32)
    iv_b = rng.randbytes(12)
    plaintext = rng.randbytes(16 * 6)
    sealed = AESGCM(key).encrypt(iv_b, plaintext, None)
    blocks = [to_int(sealed[i:i + 16]) for i in range(0, len(plaintext), 16)]
    h = to_int(aes.encrypt(key, bytes(16)))

    stream = [("A", 7), ("A", 8), ("B", blocks[0]), ("B", blocks[1]), ("A", None)]
    stream += [("B", block) for block in blocks[2:]]

    by_position = tag_for(key, iv_b, ghash_by_positions(stream, "B", h))
    by_index = tag_for(key, iv_b, ghash_by_lanes(blocks, h, 2))
    assert by_position != sealed[-16:]
    assert by_index == sealed[-16:]
    with pytest.raises(InvalidTag):
        AESGCM(key).decrypt(iv_b, sealed[:-16] + by_position, None)
    assert AESGCM(key).decrypt(iv_b, sealed[:-16] + by_index, None) == plaintext


def test_position_lanes_agree_without_a_tag_inside():
    rng = random.Random(6)
    h = rng.getrandbits(128)
    blocks = [rng.getrandbits(128) for _ in range(9)]
    stream = [("B", block) for block in blocks]
    assert ghash_by_positions(stream, "B", h) == standard_s(h, blocks)
