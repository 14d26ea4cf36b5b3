#!/usr/bin/env python3
"""Bit-exact reference model of the Cutbank-ASW cost aggregation."""

import argparse
import json
import random
import sys

TAPS = range(-4, 5)
NO_SUPPORT = 1023


class PassSettings:
    def __init__(self, table, shift, offset):
        self.table = list(table)
        self.shift = shift
        self.offset = list(offset)

    def weight(self, delta, distance):
        index = min(15, (abs(delta) >> self.shift) + self.offset[distance])
        return self.table[index]


class Settings:
    def __init__(self, width, height, disparities, vertical, horizontal):
        self.width = width
        self.height = height
        self.disparities = disparities
        self.vertical = vertical
        self.horizontal = horizontal

    @classmethod
    def reset_values(cls, width=376, height=240, disparities=32):
        table = [15 - entry for entry in range(16)]
        offset = [0, 1, 2, 3, 4]
        return cls(width, height, disparities,
                   PassSettings(table, 2, offset),
                   PassSettings(table, 2, offset))


def vertical_result(ref, tgt, settings, x, y, d):
    numerator = 0
    denominator = 0
    for k in TAPS:
        row = y + k
        if row < 0 or row >= settings.height:
            continue
        w_ref = settings.vertical.weight(ref[row][x] - ref[y][x], abs(k))
        w_tgt = settings.vertical.weight(tgt[row][x - d] - tgt[y][x - d], abs(k))
        weight = (w_ref * w_tgt) >> 4
        cost = min(63, abs(ref[row][x] - tgt[row][x - d]))
        numerator += weight * cost
        denominator += weight
    if denominator == 0:
        return NO_SUPPORT
    return (16 * numerator) // denominator


def horizontal_result(ref, tgt, settings, x, y, d, vertical):
    numerator = 0
    denominator = 0
    for j in TAPS:
        column = x + j
        if column < 0 or column >= settings.width or x - d + j < 0:
            continue
        w_ref = settings.horizontal.weight(ref[y][column] - ref[y][x], abs(j))
        w_tgt = settings.horizontal.weight(tgt[y][x - d + j] - tgt[y][x - d], abs(j))
        weight = (w_ref * w_tgt) >> 4
        numerator += weight * vertical[column]
        denominator += weight
    if denominator == 0:
        return NO_SUPPORT
    return numerator // denominator


def frame_outputs(ref, tgt, settings):
    """Output words of one frame, in row order, as (data, sof, eol)."""
    words = []
    for y in range(settings.height):
        best = [None] * settings.width
        for d in range(settings.disparities):
            vertical = [vertical_result(ref, tgt, settings, x, y, d)
                        if x - d >= 0 else NO_SUPPORT
                        for x in range(settings.width)]
            for x in range(d, settings.width):
                cost = horizontal_result(ref, tgt, settings, x, y, d, vertical)
                if best[x] is None or cost < best[x][0]:
                    best[x] = (cost, d)
        for x in range(settings.width):
            cost, d = best[x]
            data = (int(cost == NO_SUPPORT) << 15) | (cost << 5) | d
            words.append((data, int(x == 0 and y == 0), int(x == settings.width - 1)))
    return words


def random_frame(width, height, seed):
    generator = random.Random(seed)
    ref = [[generator.randrange(256) for _ in range(width)] for _ in range(height)]
    shift = generator.randrange(8)
    tgt = [[ref[y][min(width - 1, x + shift)] for x in range(width)]
           for y in range(height)]
    return ref, tgt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--height", type=int, default=8)
    parser.add_argument("--disparities", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frame", help="JSON file with ref, tgt and settings")
    arguments = parser.parse_args()

    if arguments.frame:
        with open(arguments.frame) as handle:
            case = json.load(handle)
        settings = Settings(case["width"], case["height"], case["disparities"],
                            PassSettings(**case["vertical"]),
                            PassSettings(**case["horizontal"]))
        ref, tgt = case["ref"], case["tgt"]
    else:
        settings = Settings.reset_values(arguments.width, arguments.height,
                                         arguments.disparities)
        ref, tgt = random_frame(arguments.width, arguments.height, arguments.seed)

    for data, sof, eol in frame_outputs(ref, tgt, settings):
        sys.stdout.write(f"{data:04x} {sof} {eol}\n")


if __name__ == "__main__":
    main()
