#!/usr/bin/env python3
# Transform twiddle table

import argparse
import math

POINTS = 128
ONE = 1 << 14


def twiddle_table():
    cosine = []
    sine = []
    for k in range(POINTS // 2):
        angle = 2.0 * math.pi * k / POINTS
        cosine.append(math.floor(ONE * math.cos(angle) + 0.5))
        sine.append(math.floor(ONE * math.sin(angle) + 0.5))
    return cosine, sine


def hex16(value):
    return "16'h%04x" % (value & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="Print the Q1.14 twiddle table W(k) = C(k) + jS(k) as SystemVerilog case items.")
    parser.add_argument("--index-width", type=int, default=6)
    parser.add_argument("--name", default="twiddle", help="32-bit signal assigned {C(k), S(k)}")
    arguments = parser.parse_args()

    cosine, sine = twiddle_table()
    for k in range(POINTS // 2):
        print("%d'd%d: %s = {%s, %s};  // %d %d" % (
            arguments.index_width, k, arguments.name, hex16(cosine[k]), hex16(sine[k]), cosine[k], sine[k]))


if __name__ == "__main__":
    main()
