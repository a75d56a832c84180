"""AES block encryption after FIPS-197, forward direction only."""


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _multiply(value, candidate) == 1:
                inverse[value] = candidate
                break
    sbox = []
    for value in range(256):
        b = inverse[value]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _make_sbox()
TIMES2 = [_multiply(x, 2) for x in range(256)]
TIMES3 = [_multiply(x, 3) for x in range(256)]


def expand_key(key):
    if len(key) not in (16, 24, 32):
        raise ValueError("AES key must be 16, 24 or 32 bytes")
    words_in_key = len(key) // 4
    rounds = words_in_key + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(words_in_key)]
    round_constant = 1
    for i in range(words_in_key, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % words_in_key == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = _multiply(round_constant, 2)
        elif words_in_key > 6 and i % words_in_key == 4:
            temp = [SBOX[b] for b in temp]
        words.append([words[i - words_in_key][j] ^ temp[j] for j in range(4)])
    round_keys = []
    for r in range(rounds + 1):
        round_keys.append([b for word in words[4 * r:4 * r + 4] for b in word])
    return round_keys


class Aes:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))
        self.rounds = len(self.round_keys) - 1

    def encrypt_block(self, block):
        if len(block) != 16:
            raise ValueError("AES block must be 16 bytes")
        # state byte r + 4c is row r, column c
        state = [b ^ k for b, k in zip(block, self.round_keys[0])]
        for r in range(1, self.rounds + 1):
            state = [SBOX[b] for b in state]
            state = [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]
            if r != self.rounds:
                mixed = []
                for column in range(4):
                    a0, a1, a2, a3 = state[4 * column:4 * column + 4]
                    mixed += [
                        TIMES2[a0] ^ TIMES3[a1] ^ a2 ^ a3,
                        a0 ^ TIMES2[a1] ^ TIMES3[a2] ^ a3,
                        a0 ^ a1 ^ TIMES2[a2] ^ TIMES3[a3],
                        TIMES3[a0] ^ a1 ^ a2 ^ TIMES2[a3],
                    ]
                state = mixed
            state = [b ^ k for b, k in zip(state, self.round_keys[r])]
        return bytes(state)
