"""BCH(8416, 8192) encoder, t = 16 over GF(2^14)."""

FIELD_BITS = 14
PRIMITIVE = 0x402B
CORRECTABLE = 16
PARITY_BITS = 224
GENERATOR = 0x1_22F1755614A4C377FC816CA00BD3E8F407385C3F4DDEF681C94DB411


def field_tables():
    size = (1 << FIELD_BITS) - 1
    exp = [0] * (2 * size)
    log = [0] * (size + 1)
    value = 1
    for power in range(size):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value >> FIELD_BITS:
            value ^= PRIMITIVE
    for power in range(size, 2 * size):
        exp[power] = exp[power - size]
    return exp, log


def poly_mul_gf2(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def minimal_polynomial(power, exp, log):
    # collect the conjugates alpha^(power * 2^j)
    size = (1 << FIELD_BITS) - 1
    conjugates = []
    element = power % size
    while element not in conjugates:
        conjugates.append(element)
        element = (element * 2) % size

    # expand prod (x - alpha^c) with field coefficients
    coefficients = [1]
    for c in conjugates:
        root = exp[c]
        shifted = [0] + coefficients
        for i, coefficient in enumerate(coefficients):
            if coefficient:
                shifted[i] ^= exp[log[coefficient] + log[root]]
        coefficients = shifted
    polynomial = 0
    for degree, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ValueError("minimal polynomial has a coefficient outside GF(2)")
        polynomial |= coefficient << degree
    return polynomial


def generator_polynomial():
    exp, log = field_tables()
    seen = []
    generator = 1
    for power in range(1, 2 * CORRECTABLE, 2):
        minimal = minimal_polynomial(power, exp, log)
        if minimal not in seen:
            seen.append(minimal)
            generator = poly_mul_gf2(generator, minimal)
    return generator


def remainder(message_bits):
    """Parity r(x) = m(x) x^224 mod g(x); message_bits[0] has the highest degree."""
    register = 0
    top = 1 << (PARITY_BITS - 1)
    mask = (1 << PARITY_BITS) - 1
    low = GENERATOR & mask
    for bit in message_bits:
        feedback = bit ^ (1 if register & top else 0)
        register = (register << 1) & mask
        if feedback:
            register ^= low
    return register


def encode_words(words):
    """Parity of one codeword given as 128 words of 64 bits, word 0 and bit 63 first."""
    value = 0
    for word in words:
        value = (value << 64) | word
    bits = len(words) * 64
    return remainder_of_int(value, bits)


def remainder_of_int(value, bits):
    # divide 64 bits at a time through a precomputed table
    register = 0
    mask = (1 << PARITY_BITS) - 1
    for position in range(bits - 8, -8, -8):
        byte = (value >> position) & 0xFF if position >= 0 else 0
        top = (register >> (PARITY_BITS - 8)) ^ byte
        register = ((register << 8) & mask) ^ _byte_table()[top]
    return register


_TABLE = []


def _byte_table():
    if not _TABLE:
        mask = (1 << PARITY_BITS) - 1
        low = GENERATOR & mask
        for top in range(256):
            register = top << (PARITY_BITS - 8)
            for _ in range(8):
                if register >> (PARITY_BITS - 1):
                    register = ((register << 1) & mask) ^ low
                else:
                    register = (register << 1) & mask
            _TABLE.append(register)
    return _TABLE


def parity_beats(parity):
    """Seven 32-bit beats, r[223:192] first."""
    return [(parity >> (PARITY_BITS - 32 * (i + 1))) & 0xFFFFFFFF for i in range(7)]


if __name__ == "__main__":
    computed = generator_polynomial()
    print("generator degree", computed.bit_length() - 1)
    print("generator matches", computed == GENERATOR)
