#!/usr/bin/env python3
"""Adds to each pair of the tester's vector files whether the model settles it
by the edge signs alone, as the tester does in cycle 8: a ray with a negative
tmax, or edge functions beyond their bounds on both sides of zero."""

import argparse
import os
import sys

# The model is imported in place, so we leave no bytecode in its folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import alloa_model as model  # noqa: E402


def edge_settled(tri_word, ray_word):
    ray = model.unpack_ray(ray_word)
    tri = model.unpack_tri(tri_word)
    if model.ray_tq(ray["tmax"])[2]:
        return True
    _, (u, v, w), (eu, ev, ew) = model.filter_terms(ray, tri)
    negative = u < -eu or v < -ev or w < -ew
    positive = u > eu or v > ev or w > ew
    return negative and positive


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="files in the format of alloa_model.py vectors")
    args = parser.parse_args()

    settled = 0
    pairs = 0
    for path in args.files:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 8:
                    sys.exit(f"{path}: a line of {len(fields)} fields")
                flag = edge_settled(int(fields[0], 16), int(fields[1], 16))
                settled += flag
                pairs += 1
                print(line.rstrip("\n"), int(flag))
    if settled in (0, pairs):
        sys.exit(f"{settled} of {pairs} pairs settled by the edge signs: the gate checks need both kinds")


if __name__ == "__main__":
    main()
