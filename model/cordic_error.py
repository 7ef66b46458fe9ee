#!/usr/bin/env python3
"""Worst error of the fine-timing CORDIC against atan2, by L1 magnitude of C(o*).

For each lower bound M0 the worst error is taken over every integer point of
each magnitude from M0 to M0 + 2,000 and of 20 magnitudes drawn above that up
to the largest sum a frame can give. The model's own cordic() is checked
against the vector form used here on a sample first.
"""
import numpy as np

import psync_model as model

LARGEST = 2 * 9216 * 127
BOUNDS = (100, 1000, 10000, 65536)


def cordic(x, y):
    left = x < 0
    x = np.where(left, -x, x)
    y = np.where(left, -y, y)
    z = np.where(left, 32768, 0)
    for i, angle in enumerate(model.ANGLES):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + angle, z - angle) & 0xFFFF)
    return np.where(z >= 32768, z - 65536, z)


def points(magnitude):
    step = np.arange(magnitude, dtype=np.int64)
    x = np.concatenate([magnitude - step, -step, step - magnitude, step])
    y = np.concatenate([step, magnitude - step, -step, step - magnitude])
    return x, y


def worst(magnitude):
    x, y = points(magnitude)
    error = cordic(x, y) - np.arctan2(y, x) * 65536 / (2 * np.pi)
    return float(np.abs((error + 32768) % 65536 - 32768).max())


def main():
    rng = np.random.default_rng(1)
    x, y = points(777)
    picks = rng.integers(0, x.size, 200)
    vector = cordic(x[picks], y[picks])
    for index, value in zip(picks, vector):
        assert model.cordic(int(x[index]), int(y[index])) == value, (x[index], y[index])
    print(f"C = 0 gives theta {model.cordic(0, 0)}")
    for bound in BOUNDS:
        near = max(worst(m) for m in range(bound, bound + 2001))
        drawn = rng.integers(bound + 2001, LARGEST + 1, 20)
        far = max(worst(int(m)) for m in drawn)
        print(f"M from {bound:>6,}: worst {max(near, far):6.2f} LSB "
              f"({near:.2f} up to {bound + 2000:,}, {far:.2f} over 20 drawn up to {LARGEST:,})")


if __name__ == "__main__":
    main()
