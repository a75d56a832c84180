"""Galois/Counter Mode after NIST SP 800-38D, on the AES of this package."""

from model.aes import Aes

R = 0xE1 << 120


def multiply(x, y):
    # Algorithm 1 of SP 800-38D; bit 0 of a block is the most significant bit of the integer
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ R if v & 1 else v >> 1
    return z


def _blocks(data):
    for start in range(0, len(data), 16):
        block = data[start:start + 16]
        yield int.from_bytes(block + bytes(16 - len(block)), "big")


def ghash(h, aad, ciphertext):
    y = 0
    for block in _blocks(aad):
        y = multiply(y ^ block, h)
    for block in _blocks(ciphertext):
        y = multiply(y ^ block, h)
    lengths = (8 * len(aad)) << 64 | (8 * len(ciphertext))
    return multiply(y ^ lengths, h)


def increment(counter):
    return (counter & ~0xFFFFFFFF) | ((counter + 1) & 0xFFFFFFFF)


class Gcm:
    def __init__(self, key):
        self.cipher = Aes(key)
        self.h = int.from_bytes(self.cipher.encrypt_block(bytes(16)), "big")

    def _encrypt_counter(self, counter):
        return self.cipher.encrypt_block(counter.to_bytes(16, "big"))

    def pre_counter(self, iv):
        if len(iv) == 12:
            return int.from_bytes(iv + b"\x00\x00\x00\x01", "big")
        # other IV lengths are hashed with their bit length, as in section 7.1
        y = 0
        for block in _blocks(iv):
            y = multiply(y ^ block, self.h)
        return multiply(y ^ (8 * len(iv)), self.h)

    def keystream(self, iv, length):
        counter = self.pre_counter(iv)
        stream = bytearray()
        while len(stream) < length:
            counter = increment(counter)
            stream += self._encrypt_counter(counter)
        return bytes(stream[:length])

    def crypt(self, iv, data):
        return bytes(a ^ b for a, b in zip(data, self.keystream(iv, len(data))))

    def tag(self, iv, aad, ciphertext):
        s = ghash(self.h, aad, ciphertext)
        mask = int.from_bytes(self._encrypt_counter(self.pre_counter(iv)), "big")
        return (s ^ mask).to_bytes(16, "big")

    def encrypt(self, iv, plaintext, aad=b""):
        ciphertext = self.crypt(iv, plaintext)
        return ciphertext, self.tag(iv, aad, ciphertext)

    def decrypt(self, iv, ciphertext, aad, tag):
        """Returns the plaintext, or None when the tag fails."""
        if self.tag(iv, aad, ciphertext) != bytes(tag):
            return None
        return self.crypt(iv, ciphertext)
