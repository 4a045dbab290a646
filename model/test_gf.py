import random

import gf


def test_alpha_is_primitive():
    seen = {gf.alpha(n) for n in range(gf.ORDER)}
    assert len(seen) == gf.ORDER
    assert 0 not in seen
    assert gf.alpha(gf.ORDER) == 1


def test_reduction_polynomial():
    # alpha^10 = alpha^3 + 1
    assert gf.alpha(10) == 0b1001


def test_multiply_and_inverse():
    rng = random.Random(7)
    for _ in range(500):
        a = rng.randrange(1, 1 << gf.M)
        b = rng.randrange(1, 1 << gf.M)
        c = rng.randrange(1 << gf.M)
        assert gf.mul(a, gf.inv(a)) == 1
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(a, b) == gf.mul(b, a)


def test_minimal_polynomials_have_degree_ten():
    for power in range(1, 16, 2):
        minimal = gf.minimal_polynomial(power)
        assert minimal.bit_length() - 1 == 10
        for member in gf.cyclotomic_coset(power):
            assert gf.evaluate_binary(minimal, gf.alpha(member)) == 0
