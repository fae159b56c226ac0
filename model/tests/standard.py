import random

from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from model import firmware
from model.block import MIN_CREDITS, Block, window_iv
from model.gf128 import to_bytes, to_int
from model.receiver import split_windows


def window_nonce(iv, window):
    return window_iv(to_int(iv), window).to_bytes(12, "big")


def check_block(scenario, block):
    """Decrypt every window of every peer with a standard receiver.

    Returns the number of windows checked. Raises on a wrong tag, a wrong
    plaintext or a window left without a tag.
    """
    windows = split_windows(block.egress)
    checked = 0
    for peer, epochs in scenario.epochs.items():
        received = list(windows.get(peer, []))
        for epoch in epochs:
            aead = AESGCM(epoch.key)
            texts = []
            window = 0
            while len(texts) < len(epoch.texts):
                if not received:
                    raise AssertionError(f"peer {peer}: {len(epoch.texts) - len(texts)} slots missing")
                got = received.pop(0)
                if got.tag is None:
                    raise AssertionError(f"peer {peer} window {window}: no tag")
                message = b"".join(to_bytes(c) for c in got.blocks) + to_bytes(got.tag)
                try:
                    plain = aead.decrypt(window_nonce(epoch.iv, window), message, None)
                except InvalidTag:
                    raise AssertionError(f"peer {peer} window {window}: tag rejected") from None
                texts += [to_int(plain[i:i + 16]) for i in range(0, len(plain), 16)]
                window += 1
                checked += 1
            if texts != epoch.texts:
                raise AssertionError(f"peer {peer}: plaintext differs")
        if received:
            raise AssertionError(f"peer {peer}: {len(received)} windows more than sent")
    return checked


def enabled_block(peer, seed, credits=MIN_CREDITS):
    rng = random.Random(seed)
    key = rng.randbytes(32)
    iv = rng.randbytes(12)
    block = Block(credits=credits)
    firmware.apply(block, firmware.load_commands(peer, key, iv))
    block.command(firmware.ENABLE, peer)
    return block, key, iv


def verify(block, peer, key, iv, texts):
    windows = split_windows(block.egress)[peer]
    plain = b""
    for number, window in enumerate(windows):
        sealed = b"".join(to_bytes(c) for c in window.blocks) + to_bytes(window.tag)
        plain += AESGCM(key).decrypt(window_nonce(iv, number), sealed, None)
    assert plain == b"".join(to_bytes(t) for t in texts)
    return windows
