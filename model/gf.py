M = 10
PRIMITIVE = (1 << 10) | (1 << 3) | 1
ORDER = (1 << M) - 1

# Bit k of a field element is the coefficient of alpha^k
EXP = [0] * (2 * ORDER)
LOG = [0] * (1 << M)

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & (1 << M):
        _value ^= PRIMITIVE
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
assert _value == 1, "alpha must have order 1023"


def alpha(power):
    return EXP[power % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse")
    return EXP[ORDER - LOG[a]]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


# BINARY POLYNOMIALS (bit n is the coefficient of x^n)

def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def cyclotomic_coset(power):
    coset = []
    member = power % ORDER
    while member not in coset:
        coset.append(member)
        member = (2 * member) % ORDER
    return coset


def minimal_polynomial(power):
    """Binary polynomial whose roots are the conjugates of alpha^power."""
    coefficients = [1]
    for member in cyclotomic_coset(power):
        root = alpha(member)
        shifted = [0] + coefficients
        for n in range(len(coefficients)):
            shifted[n] ^= mul(coefficients[n], root)
        coefficients = shifted
    result = 0
    for n, coefficient in enumerate(coefficients):
        assert coefficient in (0, 1), "minimal polynomial must be binary"
        result |= coefficient << n
    return result


def evaluate_binary(poly, x):
    """Value of a binary polynomial at the field element x."""
    result = 0
    for n in range(poly.bit_length() - 1, -1, -1):
        result = mul(result, x) ^ ((poly >> n) & 1)
    return result
