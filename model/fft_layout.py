"""FFT store layouts, access orders and twiddle addressing."""
from pnc_model import FFT_SIZE, bin_position, twiddle_address, twiddle_exponent


def parity(value):
    return bin(value).count("1") & 1


class Layout:
    def __init__(self, name, partner, bank, address):
        self.name = name
        self.partner = partner
        self.bank = bank
        self.address = address

    def word(self, sample):
        return sample & ~self.partner

    def samples(self, word):
        return word, word + self.partner

    def words(self):
        return [n for n in range(FFT_SIZE) if not n & self.partner]

    def place(self, word):
        return self.bank(word), self.address(word)


PASS0_LAYOUT = Layout("pass-0", 256, lambda n: (n >> 9 & 3) ^ (n & 3), lambda n: n & 255)
PASS1_LAYOUT = Layout("pass-1", 1024, lambda n: parity(n & 0x2D5) | parity(n & 0x12A) << 1,
                      lambda n: n >> 2 & 255)

# Bank taken from n[10:9] alone, to show the checks fail
BAD_PASS0_LAYOUT = Layout("pass-0 without XOR", 256, lambda n: n >> 9 & 3, lambda n: n & 255)


def read_layout(s, pass0_layout=PASS0_LAYOUT):
    return pass0_layout if s == 0 else PASS1_LAYOUT


def load_words():
    return PASS0_LAYOUT.words()


def pass_accesses(s):
    """Words of each access and the butterflies it serves, first-cycle butterflies first."""
    if s == 0:
        return [([j + 512 * d for d in range(4)], [j, j + 256]) for j in range(256)]
    if s < 5:
        span = 1 << (9 - 2 * s)
        bases = [j for j in range(1024) if not j // span & 3]
        return [([j + d * span for d in range(4)], [j, j + 1024]) for j in bases]
    return [([4 * c + d for d in range(4)], [4 * c, 4 * c + 2, 4 * c + 1024, 4 * c + 1026])
            for c in range(256)]


def butterfly_legs(s, base):
    if s == 5:
        return [base, base + 1]
    span = 1 << (9 - 2 * s)
    return [base + d * span for d in range(4)]


def cycle_butterflies(s, butterflies, parallelism):
    """At P = 8 an access is one cycle, at P = 4 two cycles of half the butterflies each."""
    if parallelism == 8:
        return [butterflies]
    half = len(butterflies) // 2
    return [butterflies[:half], butterflies[half:]]


def access_twiddles(s, butterflies, k, own_exponent=True):
    """Word, half and quadrant of leg k for the two radix-4 butterflies of one access."""
    first = twiddle_address(twiddle_exponent(s, butterflies[0], k))
    if own_exponent:
        second = twiddle_address(twiddle_exponent(s, butterflies[1], k))
    else:
        # Fixed offset of 256k from the first butterfly, ignoring the carry from the half bit
        word, half, quadrant = first
        offset = (butterflies[1] - butterflies[0]) * k >> 8 if s == 0 else 0
        second = (word, half ^ (offset & 1), (quadrant + (offset >> 1)) & 3)
    return [first, second]


def output_words(pair):
    """Store words read for beats 2c and 2c+1 (bins 4c .. 4c+3)."""
    return sorted({PASS1_LAYOUT.word(bin_position(4 * pair + i)) for i in range(4)})
