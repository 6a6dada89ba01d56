#!/usr/bin/env python3
"""Checks the SystemVerilog model's arithmetic against the specification's
equations, evaluated here with Python integers.

Usage: bem_arith_check.py OUTPUT  (the printout of bem_model_selftest)
"""
import math
import sys


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


TABLE = [math.floor(1023 * math.sin(2 * math.pi * (k + 0.5) / 256) + 0.5) for k in range(64)]


def sine(index):
    quadrant, k = (index >> 6) & 3, index & 63
    return [TABLE[k], TABLE[63 - k], -TABLE[k], -TABLE[63 - k]][quadrant]


def farrow(xm1, x0, x1, x2, mu):
    vm1, v0, v1, v2 = xm1 >> 2, x0 >> 2, x1 >> 2, x2 >> 2
    d3 = (v2 - vm1) + 3 * (v0 - v1)
    d2 = vm1 + v1 - 2 * v0
    d1 = 6 * v1 - 2 * vm1 - 3 * v0 - v2
    h3 = (d3 * mu) >> 10
    a2 = sat(h3 + 3 * d2, 18)
    h2 = (a2 * mu) >> 10
    a1 = sat(h2 + d1, 18)
    h1 = (a1 * mu) >> 10
    return sat((h1 + 6 * v0) >> 1, 16)


def mixer(fi, fq, c, s, gain):
    k1 = c * (fi + fq)
    k2 = fi * (s - c)
    k3 = fq * (c + s)
    mi = sat((k1 - k3) >> 10, 16)
    mq = sat((k1 + k2) >> 10, 16)
    return sat((mi * gain) >> 11, 16), sat((mq * gain) >> 11, 16)


def burst(wave, length, base, remainder, gain, step, freq, rate):
    position = (base * 2**20 + (remainder * step) // 32) % 2**30
    phase, word = 0, freq * 256 % 2**32
    for _ in range(length):
        n, mu = position >> 20, (position >> 10) & 1023
        window = [wave[(n - 1 + j) % 1024] for j in range(4)]
        fi = farrow(*[sext(w, 16) for w in window], mu)
        fq = farrow(*[sext(w >> 16, 16) for w in window], mu)
        index = phase >> 16
        yield mixer(fi, fq, sine((index + 64) % 256), sine(index), gain)
        position = (position + step) % 2**30
        phase = (phase + (word >> 8)) % 2**24
        word = (word + rate) % 2**32


def main():
    lines = [line.split() for line in open(sys.argv[1]) if line.strip()]
    wave = [0] * 1024
    errors = checked = 0
    expected = iter(())
    for words in lines:
        if words[0] not in ("TABLE", "FARROW", "MIXER", "WAVE", "BURST", "SAMPLE", "COMBINE"):
            continue
        kind, values = words[0], [int(v) for v in words[1:]]
        if kind == "TABLE":
            got, want = values[1], TABLE[values[0]]
        elif kind == "FARROW":
            got, want = values[5], farrow(*values[:5])
        elif kind == "MIXER":
            fi, fq, index, gain = values[:4]
            got, want = tuple(values[4:]), mixer(fi, fq, sine((index + 64) % 256), sine(index), gain)
        elif kind == "WAVE":
            wave[values[0]] = values[1]
            continue
        elif kind == "BURST":
            expected = burst(wave, *values)
            continue
        elif kind == "SAMPLE":
            got, want = tuple(values), next(expected)
        elif kind == "COMBINE":
            got, want = values[2], sat(values[0] >> values[1], 16)
        else:
            continue
        checked += 1
        if got != want:
            errors += 1
            if errors <= 10:
                print("mismatch:", " ".join(words), "expected", want)
    print(f"{checked} values checked, {errors} mismatches")
    return 1 if errors or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
