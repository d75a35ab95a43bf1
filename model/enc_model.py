#!/usr/bin/env python3
"""Bit-exact reference model of Damani-ENC."""

import argparse
import decimal
import sys

import numpy as np

N = 4096
T = 65537
R = 1 << 18
LANES = 6
NINV_T = T - 16
DEFAULT_PRIMES = (40961, 65537, 114689, 147457, 163841, 188417)

GAUSS_SIGMA = "3.2"
GAUSS_CUT = 19
E0_WORDS = 4096
U_WORDS = 128
E1_WORDS = 4096
CT_WORDS = E0_WORDS + U_WORDS + E1_WORDS

MASK64 = (1 << 64) - 1
GAMMA = 0x9E3779B97F4A7C15

# Stream tags of the test input generator, shared with the testbench
TAG_ENTROPY = 0x001
TAG_SLOTS = 0x100
TAG_KEYS = 0x200
TAG_LIFT = 0x300


# Test input generator

def mix64(z):
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def stream_word(seed, tag, n):
    """Word n of the counter-based stream (seed, tag), the testbench's rand_word."""
    base = mix64((seed * GAMMA + tag) & MASK64)
    return mix64((base + (n + 1) * GAMMA) & MASK64)


def entropy_words(seed, first, count):
    return [stream_word(seed, TAG_ENTROPY, first + n) for n in range(count)]


def slot_beats(seed, vector):
    """The 2048 raw slot beats of vector k of a run, with the ignored bits left random."""
    return [stream_word(seed, TAG_SLOTS + vector, k) for k in range(N // 2)]


def slots_of_beats(beats):
    slots = []
    for beat in beats:
        slots.append(beat & 0x1FFFF)
        slots.append((beat >> 32) & 0x1FFFF)
    return slots


def random_keys(seed, lane, q):
    """Uniform pk0 and pk1 in evaluation form, in plain values."""
    pk0, pk1 = [], []
    for j in range(N):
        word = stream_word(seed, TAG_KEYS + lane, j)
        pk0.append((word & 0xFFFFFFFF) % q)
        pk1.append((word >> 32) % q)
    return pk0, pk1


def random_lift(seed, lane, q):
    """A non-zero lift constant in Montgomery form."""
    plain = 1 + stream_word(seed, TAG_LIFT + lane, 0) % (q - 1)
    return plain * R % q


# Moduli and constants

def is_prime(n):
    if n < 2:
        return False
    i = 2
    while i * i <= n:
        if n % i == 0:
            return False
        i += 1
    return True


def ntt_primes(limit=R):
    return [q for q in range(8193, limit, 8192) if is_prime(q)]


def brv12(j):
    return int(f"{j:012b}"[::-1], 2)


def find_psi(q):
    """The smallest primitive 8192nd root of unity modulo q."""
    for x in range(2, q):
        if pow(x, N, q) == q - 1:
            return x
    raise ValueError(f"{q} has no primitive 8192nd root of unity")


def lane_minv(q):
    return (-pow(q, -1, R)) % R


def natural_lifts(primes):
    """floor(q/t) * R mod q_i for each lane, where q is the product of the primes."""
    product = 1
    for q in primes:
        product *= q
    delta = product // T
    return [delta % q * R % q for q in primes]


def mont(a, b, q):
    return a * b * pow(R, -1, q) % q


# Table images

def residue_twiddles(q):
    psi = find_psi(q)
    return [pow(psi, brv12(k), q) * R % q for k in range(N)]


def plaintext_twiddles():
    psi = find_psi(T)
    return [pow(psi, (2 * N - brv12(k)) % (2 * N), T) * R % T for k in range(N)]


def forward_twiddles_t():
    psi = find_psi(T)
    return [pow(psi, brv12(k), T) * R % T for k in range(N)]


def image_words(values):
    """Slot-stream words of a table image: value 2k in bits 17:0 and 2k+1 in bits 49:32."""
    return [values[2 * k] | values[2 * k + 1] << 32 for k in range(len(values) // 2)]


def key_words(pk0, pk1, q):
    return [(pk0[k] * R % q) | (pk1[k] * R % q) << 32 for k in range(N)]


# Samplers

def gauss_thresholds(sigma=GAUSS_SIGMA, cut=GAUSS_CUT):
    """T[i] = floor(2^63 P(|x| <= i)) of the folded Gaussian, in 60-digit arithmetic."""
    with decimal.localcontext() as context:
        context.prec = 60
        s = decimal.Decimal(sigma)
        weights = [decimal.Decimal(1)]
        for k in range(1, cut + 1):
            weights.append(2 * (decimal.Decimal(-k * k) / (2 * s * s)).exp())
        total = sum(weights)
        thresholds = []
        running = decimal.Decimal(0)
        for i in range(cut):
            running += weights[i]
            scaled = running / total * (decimal.Decimal(2) ** 63)
            thresholds.append(int(scaled.to_integral_value(rounding=decimal.ROUND_FLOOR)))
        return thresholds


GAUSS_T = gauss_thresholds()


def gauss_sample(word):
    r = word & ((1 << 63) - 1)
    magnitude = sum(1 for threshold in GAUSS_T if r >= threshold)
    return -magnitude if word >> 63 else magnitude


def ternary_samples(word):
    table = (0, 0, 1, -1)
    return [table[(word >> (2 * i)) & 3] for i in range(32)]


def noise(words):
    """e0, u and e1 of one ciphertext from its 8320 entropy words."""
    e0 = [gauss_sample(word) for word in words[:E0_WORDS]]
    u = []
    for word in words[E0_WORDS:E0_WORDS + U_WORDS]:
        u.extend(ternary_samples(word))
    e1 = [gauss_sample(word) for word in words[E0_WORDS + U_WORDS:]]
    return e0, u, e1


# Transforms

def ntt(x, table, q):
    """Negacyclic Cooley-Tukey NTT, natural in, bit-reversed out, table in Montgomery form."""
    v = np.array(x, dtype=np.int64) % q
    w = np.array(table, dtype=np.int64)
    rinv = pow(R, -1, q)
    h = N // 2
    m = 1
    while m < N:
        v = v.reshape(m, 2, h)
        a = v[:, 0, :]
        b = v[:, 1, :]
        product = (b * w[m:2 * m, None]) % q * rinv % q
        v = np.stack(((a + product) % q, (a - product) % q), axis=1).reshape(N)
        h //= 2
        m *= 2
    return [int(value) for value in v]


def intt(y, table, q):
    """Gentleman-Sande inverse NTT, bit-reversed in, natural out, without the N^-1 scale."""
    v = np.array(y, dtype=np.int64) % q
    w = np.array(table, dtype=np.int64)
    rinv = pow(R, -1, q)
    h = 1
    m = N // 2
    while m >= 1:
        v = v.reshape(m, 2, h)
        a = v[:, 0, :]
        b = v[:, 1, :]
        difference = (a - b) % q
        v = np.stack(((a + b) % q, difference * w[m:2 * m, None] % q * rinv % q), axis=1).reshape(N)
        h *= 2
        m //= 2
    return [int(value) for value in v]


# Encryption

class Lane:
    def __init__(self, q, lift, pk0, pk1):
        self.q = q
        self.minv = lane_minv(q)
        self.lift = lift
        self.pk0 = pk0
        self.pk1 = pk1
        self.twiddles = residue_twiddles(q)


def make_lanes(primes, key_seed, lift_mode="random"):
    lifts = natural_lifts(primes) if lift_mode == "natural" else [random_lift(key_seed, i, q) for i, q in enumerate(primes)]
    lanes = []
    for i, q in enumerate(primes):
        pk0, pk1 = random_keys(key_seed, i, q)
        lanes.append(Lane(q, lifts[i], pk0, pk1))
    return lanes


def plaintext_poly(slots, v_table):
    y = [s % T * NINV_T % T for s in slots]
    return intt(y, v_table, T)


def encrypt_lane(lane, m, e0, u, e1):
    q = lane.q
    a = [(mont(mi, lane.lift, q) + e) % q for mi, e in zip(m, e0)]
    big_u = ntt([x % q for x in u], lane.twiddles, q)
    big_a = ntt(a, lane.twiddles, q)
    big_e = ntt([x % q for x in e1], lane.twiddles, q)
    c0 = [(lane.pk0[j] * big_u[j] + big_a[j]) % q for j in range(N)]
    c1 = [(lane.pk1[j] * big_u[j] + big_e[j]) % q for j in range(N)]
    return c0, c1


def encrypt(lanes, slots, words, v_table=None):
    """c0 and c1 of one ciphertext, each a list of lanes of 4096 residues."""
    m = plaintext_poly(slots, v_table or plaintext_twiddles())
    e0, u, e1 = noise(words)
    c0, c1 = [], []
    for lane in lanes:
        r0, r1 = encrypt_lane(lane, m, e0, u, e1)
        c0.append(r0)
        c1.append(r1)
    return c0, c1


def beat(residues, poly, index, count):
    value = 0
    for i, r in enumerate(residues):
        value |= r << (18 * i)
    return value | poly << 108 | index << 109 | (count % 128) << 121


def ciphertext_beats(c0, c1, count):
    beats = [beat([c0[i][j] for i in range(LANES)], 0, j, count) for j in range(N)]
    beats += [beat([c1[i][j] for i in range(LANES)], 1, j, count) for j in range(N)]
    return beats


def run_beats(lanes, run_seed, vector, v_table=None):
    """The beats of ciphertext number vector of a run."""
    slots = slots_of_beats(slot_beats(run_seed, vector))
    words = entropy_words(run_seed, vector * CT_WORDS, CT_WORDS)
    c0, c1 = encrypt(lanes, slots, words, v_table)
    return ciphertext_beats(c0, c1, vector)


# Golden file

GOLDEN_KEY_SEED = 11
GOLDEN_RUN_SEED = 12


def write_golden(path):
    lanes = make_lanes(DEFAULT_PRIMES, GOLDEN_KEY_SEED, "random")
    beats = run_beats(lanes, GOLDEN_RUN_SEED, 0)
    with open(path, "w") as out:
        out.write(f"// Generated by python3 model/enc_model.py golden {path}; do not edit. Key seed {GOLDEN_KEY_SEED}, "
                  f"run seed {GOLDEN_RUN_SEED}, default primes, random lift constants, ciphertext 0.\n")
        for value in beats:
            out.write(f"{value:032x}\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    golden = sub.add_parser("golden", help="write the expected beats that the testbench checks its reference against")
    golden.add_argument("path")
    sub.add_parser("constants", help="print the lane constants of the default primes")
    args = parser.parse_args(argv)

    if args.command == "golden":
        write_golden(args.path)
    else:
        for q, lift in zip(DEFAULT_PRIMES, natural_lifts(DEFAULT_PRIMES)):
            print(f"{q:6d}  minv {lane_minv(q):6d}  lift {lift:6d}  psi {find_psi(q)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
