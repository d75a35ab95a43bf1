#!/usr/bin/env python3
"""Self-test of the reference model; exits non-zero on a failure."""

import math
import random
import sys

import enc_model as model

# Thresholds and lane constants as the specification tabulates them
SPEC_THRESHOLDS = [
    0x0ff52b40a5917f1d, 0x2e5a25d4bf0e400e, 0x489ae26955b04bd6, 0x5d2bc20f621bf185, 0x6bc8694c3cc80ff4,
    0x7532d89ac6ba7dce, 0x7ab396cb74436798, 0x7d9e4e916643eb07, 0x7f05495819eb2051, 0x7fa1ce9c0039a957,
    0x7fdfb3f212e8c4e8, 0x7ff5e6f9d2314fcc, 0x7ffd1f97bc4406a2, 0x7fff40fa0088d11d, 0x7fffd2e835e1c57d,
    0x7ffff6524386ff1e, 0x7ffffe1db4769da5, 0x7fffffac0a1dcb08, 0x7ffffff428673853,
]
SPEC_MINV = [40959, 65535, 114687, 147455, 163839, 188415]
SPEC_LIFT = [0, 62589, 0, 0, 0, 0]

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"FAIL {text}")


def evaluate(poly, x, q):
    value = 0
    for coefficient in reversed(poly):
        value = (value * x + coefficient) % q
    return value


def test_constants():
    check(model.ntt_primes() == list(model.DEFAULT_PRIMES), "the six primes below 2^18 with 8192 | q - 1")
    check(model.gauss_thresholds() == SPEC_THRESHOLDS, "Gaussian thresholds against the specification's table")
    check([model.lane_minv(q) for q in model.DEFAULT_PRIMES] == SPEC_MINV, "LANE_MINV against the specification's table")
    check(model.natural_lifts(model.DEFAULT_PRIMES) == SPEC_LIFT, "LANE_LIFT against the specification's table")
    check(model.mont(1, 737, 65537) == 16200, "plain lift 737 turns m = 1 into 16200")
    check(model.NINV_T * model.N % model.T == 1, "N^-1 mod t")
    for q in model.DEFAULT_PRIMES:
        check((q * model.lane_minv(q) + 1) % model.R == 0, f"q * minv = -1 mod R for {q}")
        psi = model.find_psi(q)
        check(pow(psi, 4096, q) == q - 1 and pow(psi, 8192, q) == 1, f"psi is a primitive 8192nd root mod {q}")
        check(all(pow(x, 4096, q) != q - 1 for x in range(2, psi)), f"psi is the smallest root mod {q}")
        for lane in range(model.LANES):
            lift = model.random_lift(7, lane, q)
            check(0 < lift < q, f"random lift non-zero mod {q}")


def test_montgomery():
    rng = random.Random(1)
    for q in model.DEFAULT_PRIMES:
        identity = True
        redc = True
        for _ in range(200):
            a = rng.randrange(1 << 18)
            b = rng.randrange(q)
            identity &= model.mont(a, b * model.R % q, q) == a * b % q
            # The reduction that the multiplier makes with -q^-1
            p = a * b
            m = (p % model.R) * model.lane_minv(q) % model.R
            reduced = (p + m * q) >> 18
            redc &= reduced % q == model.mont(a, b, q)
        check(identity, f"mont(a, bR) = ab mod {q}")
        check(redc, f"REDC with LANE_MINV gives mont(a, b) mod {q}")


def test_transforms():
    rng = random.Random(2)
    for q in model.DEFAULT_PRIMES:
        table = model.residue_twiddles(q)
        psi = model.find_psi(q)
        x = [rng.randrange(q) for _ in range(model.N)]
        big_x = model.ntt(x, table, q)
        for j in (0, 1, 2, 1000, 4095):
            point = pow(psi, 2 * model.brv12(j) + 1, q)
            check(big_x[j] == evaluate(x, point, q), f"NTT output {j} is the evaluation at psi^(2 brv(j) + 1) mod {q}")
        inverse = [pow(psi, (8192 - model.brv12(k)) % 8192, q) * model.R % q for k in range(model.N)]
        back = model.intt(big_x, inverse, q)
        ninv = pow(model.N, -1, q)
        check([v * ninv % q for v in back] == x, f"INTT(NTT(x)) / N = x mod {q}")


def test_plaintext():
    rng = random.Random(3)
    slots = [rng.randrange(1 << 17) for _ in range(model.N)]
    m = model.plaintext_poly(slots, model.plaintext_twiddles())
    check(all(0 <= v < model.T for v in m), "m in [0, t)")
    forward = model.ntt(m, model.forward_twiddles_t(), model.T)
    check(forward == [s % model.T for s in slots], "NTT_t(INTT_t(s / N)) = s")
    psi_t = model.find_psi(model.T)
    for j in (0, 5, 4095):
        check(evaluate(m, pow(psi_t, 2 * model.brv12(j) + 1, model.T), model.T) == slots[j] % model.T,
              f"slot {j} is m at psi_t^(2 brv(j) + 1)")


def test_samplers():
    rng = random.Random(4)
    counts = [0] * 20
    total = 200000
    square = 0
    signed = 0
    for _ in range(total):
        x = model.gauss_sample(rng.getrandbits(64))
        counts[abs(x)] += 1
        square += x * x
        signed += x
    check(abs(signed / total) < 0.05, "Gaussian mean near 0")
    check(abs(square / total - 3.2 ** 2) < 0.15, "Gaussian variance near sigma^2")
    weights = [1.0] + [2 * math.exp(-k * k / (2 * 3.2 ** 2)) for k in range(1, 20)]
    for k in range(20):
        p = weights[k] / sum(weights)
        spread = 5 * (p * total) ** 0.5 + 5
        check(abs(counts[k] - p * total) <= spread, f"Gaussian magnitude {k} frequency against exp(-k^2 / 2 sigma^2)")
    check(model.gauss_sample((1 << 63) - 1) == 19 and model.gauss_sample((1 << 64) - 1) == -19, "tail cut at 19")
    check(model.gauss_sample(0) == 0 and model.gauss_sample(1 << 63) == 0, "zero from r = 0")
    check(model.gauss_sample(SPEC_THRESHOLDS[0]) == 1 and model.gauss_sample(SPEC_THRESHOLDS[0] - 1) == 0, "threshold is inclusive")

    tally = {0: 0, 1: 0, -1: 0}
    for _ in range(5000):
        for x in model.ternary_samples(rng.getrandbits(64)):
            tally[x] += 1
    n = 5000 * 32
    check(abs(tally[0] / n - 0.5) < 0.01 and abs(tally[1] / n - 0.25) < 0.01 and abs(tally[-1] / n - 0.25) < 0.01,
          "ternary frequencies 1/2, 1/4, 1/4")
    check(model.ternary_samples(0b11_10_01_00)[:4] == [0, 0, 1, -1], "ternary codes, lowest bits first")


def test_generator():
    check(model.mix64(model.GAMMA) == 0xE220A8397B1DCDAF, "first output of SplitMix64 from seed 0")
    words = model.entropy_words(5, 100, 3)
    check(words == [model.stream_word(5, model.TAG_ENTROPY, 100 + n) for n in range(3)], "entropy words by index")
    check(len(set(model.slot_beats(5, 0))) == 2048, "slot beats distinct")


def test_encryption():
    lanes = model.make_lanes(model.DEFAULT_PRIMES, 3, "random")
    slots = model.slots_of_beats(model.slot_beats(4, 0))
    words = model.entropy_words(4, 0, model.CT_WORDS)
    e0, u, e1 = model.noise(words)
    m = model.plaintext_poly(slots, model.plaintext_twiddles())
    c0, c1 = model.encrypt(lanes, slots, words)
    for i, lane in enumerate(lanes):
        q = lane.q
        psi = model.find_psi(q)
        lift = lane.lift * pow(model.R, -1, q) % q
        a = [(lift * m[k] + e0[k]) % q for k in range(model.N)]
        for j in (0, 4095):
            point = pow(psi, 2 * model.brv12(j) + 1, q)
            expected0 = (lane.pk0[j] * evaluate(u, point, q) + evaluate(a, point, q)) % q
            expected1 = (lane.pk1[j] * evaluate(u, point, q) + evaluate(e1, point, q)) % q
            check(c0[i][j] == expected0 and c1[i][j] == expected1, f"c0, c1 by direct evaluation, lane {i}, index {j}")
    beats = model.ciphertext_beats(c0, c1, 130)
    last = beats[-1]
    check(last >> 121 == 2 and (last >> 109) & 0xFFF == 4095 and (last >> 108) & 1 == 1, "beat fields")
    check(last & 0x3FFFF == c1[0][4095] and (last >> 90) & 0x3FFFF == c1[5][4095], "beat residues")
    words = model.key_words(lanes[2].pk0, lanes[2].pk1, lanes[2].q)
    check(words[7] & 0x3FFFF == lanes[2].pk0[7] * model.R % lanes[2].q, "key image word")
    twiddle = model.image_words(lanes[2].twiddles)
    check(twiddle[3] >> 32 == lanes[2].twiddles[7], "twiddle image word")


def main():
    for test in (test_constants, test_montgomery, test_transforms, test_plaintext, test_samplers, test_generator, test_encryption):
        test()
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
