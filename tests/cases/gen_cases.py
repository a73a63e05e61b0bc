#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : writes the testbench's constellation and tap files
# ------------------------------------------------------------------------------
#
# Run from this folder: python3 gen_cases.py. Every .hex file here is written
# by this script and read by the testbench with $readmemh.

import math
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent

# ==============================================================================
# Constellations
# ==============================================================================

SCALE = 128


def pack_point(si, sq):
    return ((sq & 0xFF) << 8) | (si & 0xFF)


def qam16_points():
    # Gray labels: bits 0 and 2 give I (sign, amplitude), bits 1 and 3 give Q
    inner = round(SCALE / math.sqrt(10))
    outer = round(3 * SCALE / math.sqrt(10))
    points = []
    for label in range(32):
        if label >= 16:
            points.append((0, 0))
            continue
        si = (outer if label & 4 else inner) * (-1 if label & 1 else 1)
        sq = (outer if label & 8 else inner) * (-1 if label & 2 else 1)
        points.append((si, sq))
    return points


def gray(n):
    return n ^ (n >> 1)


def apsk32_points():
    # Rings of 4, 12 and 16 points with radius ratios 2.84 and 5.27
    outer_radius = 127.0
    radii = [outer_radius / 5.27, outer_radius * 2.84 / 5.27, outer_radius]
    points = [None] * 32

    for k in range(4):
        angle = math.pi / 4 + k * math.pi / 2
        points[gray(k)] = (radii[0], angle)

    for k in range(12):
        angle = math.pi / 12 + k * math.pi / 6
        points[4 + k] = (radii[1], angle)

    for k in range(16):
        angle = k * math.pi / 8
        points[16 + gray(k)] = (radii[2], angle)

    result = []
    for radius, angle in points:
        si = int(round(radius * math.cos(angle)))
        sq = int(round(radius * math.sin(angle)))
        result.append((max(-128, min(127, si)), max(-128, min(127, sq))))
    return result


# ==============================================================================
# Wiener taps
# ==============================================================================

def bessel_j0(x):
    theta = np.linspace(0.0, math.pi, 2001)
    values = np.cos(np.multiply.outer(np.atleast_1d(x), np.sin(theta)))
    return np.trapezoid(values, theta, axis=-1) / math.pi


def class_taps(doppler, noise, gain):
    # Window j holds the block of slot n - 7 + j, centred on its pilot 1.5
    block_time = np.arange(16) - 7.0
    lag = np.subtract.outer(block_time, block_time)
    corr = bessel_j0(2 * math.pi * doppler * np.abs(lag).ravel()).reshape(16, 16)
    corr = corr + noise * np.eye(16)

    taps = np.zeros((16, 16), dtype=np.int64)
    for anchor in range(16):
        position = (4 + 8 * anchor - 1.5) / 128.0
        target = bessel_j0(2 * math.pi * doppler * np.abs(position - block_time))
        weights = gain * np.linalg.solve(corr, target)
        quantized = np.round(weights * 32768.0).astype(np.int64)
        taps[anchor] = np.clip(quantized, -32768, 32767)
    return taps


# Doppler in cycles per slot. Class 4 is deliberately overdriven (gain 2.5)
# so that anchors saturate on strong channels.
CLASSES = [
    (0.004, 0.05, 1.0),
    (0.015, 0.05, 1.0),
    (0.030, 0.02, 1.0),
    (0.060, 0.02, 1.0),
    (0.045, 0.05, 2.5),
]


# ==============================================================================
# Files
# ==============================================================================

def write_hex(name, words, note):
    lines = [f"// {name} : {note}, written by gen_cases.py"]
    lines += [f"{word & 0xFFFFFFFF:08x}" for word in words]
    (HERE / name).write_text("\n".join(lines) + "\n")


def main():
    write_hex("constellation_16qam.hex",
              [pack_point(si, sq) for si, sq in qam16_points()],
              "table 0, 16QAM with Gray labels")
    write_hex("constellation_32apsk.hex",
              [pack_point(si, sq) for si, sq in apsk32_points()],
              "table 1, 32APSK 4+12+16")

    words = []
    for doppler, noise, gain in CLASSES:
        taps = class_taps(doppler, noise, gain)
        for anchor in range(16):
            for m in range(8):
                low = int(taps[anchor][2 * m]) & 0xFFFF
                high = int(taps[anchor][2 * m + 1]) & 0xFFFF
                words.append((high << 16) | low)
    write_hex("coefficients.hex", words, "classes 0 to 4, word 128 c + 8 a + m")


if __name__ == "__main__":
    main()
