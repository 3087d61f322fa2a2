# GF(2^8) arithmetic

POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256

# Build the tables from the generator 2 (x)
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= POLY
        b >>= 1
    return product


def inv(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def div(a, b):
    return mul(a, inv(b))


def power(a, n):
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


# One translation table per constant, for whole beats at once
MUL_TABLE = [bytes(mul(c, x) for x in range(256)) for c in range(256)]


def scale(c, data):
    return data.translate(MUL_TABLE[c])


def add(a, b):
    if len(a) != len(b):
        raise ValueError("beats of different length")
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


def dot(coefficients, beats):
    total = bytes(len(beats[0]))
    for c, beat in zip(coefficients, beats):
        if c:
            total = add(total, scale(c, beat))
    return total


def mat_mul(a, b):
    rows = len(a)
    inner = len(b)
    cols = len(b[0])
    out = [[0] * cols for _ in range(rows)]
    for i in range(rows):
        for j in range(cols):
            acc = 0
            for k in range(inner):
                acc ^= mul(a[i][k], b[k][j])
            out[i][j] = acc
    return out


def mat_inv(matrix):
    size = len(matrix)
    work = [list(row) + [1 if i == j else 0 for j in range(size)] for i, row in enumerate(matrix)]

    # Eliminate column by column
    for col in range(size):
        pivot = next((r for r in range(col, size) if work[r][col]), None)
        if pivot is None:
            raise ValueError("singular matrix over GF(2^8)")
        work[col], work[pivot] = work[pivot], work[col]
        scale_by = inv(work[col][col])
        work[col] = [mul(scale_by, x) for x in work[col]]
        for r in range(size):
            if r != col and work[r][col]:
                factor = work[r][col]
                work[r] = [x ^ mul(factor, y) for x, y in zip(work[r], work[col])]

    return [row[size:] for row in work]
