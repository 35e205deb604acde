# Synthetic binary layout

import numpy as np


def draw(image, top, left, height, width):
    rows, columns = image.shape
    image[max(top, 0):min(top + height, rows), max(left, 0):min(left + width, columns)] = 1


def make_layout(rows, columns, detail, seed):
    """Draw Manhattan wires, contacts and fill, then roughen edges by `detail`.

    `detail` is a chance from 0 to 1, either one for the whole image or one for
    each row, so that the coded load can be held flat from row to row.
    """
    rng = np.random.default_rng(seed)
    image = np.zeros((rows, columns), np.uint8)

    # horizontal wires on a 12-row track pitch
    for track in range(0, rows, 12):
        left = int(rng.integers(0, 40))
        while left < columns:
            length = int(rng.integers(24, 400))
            thickness = int(rng.integers(4, 7))
            draw(image, track + 3, left, thickness, length)
            left += length + int(rng.integers(8, 120))

    # vertical wires on a 20-column track pitch
    for track in range(0, columns, 20):
        if rng.random() < 0.4:
            continue
        top = int(rng.integers(-200, rows))
        while top < rows:
            length = int(rng.integers(20, 300))
            thickness = int(rng.integers(3, 6))
            draw(image, top, track + 6, length, thickness)
            top += length + int(rng.integers(10, 200))

    # contacts at random track crossings
    for _ in range(rows * columns // 600):
        row = int(rng.integers(0, rows // 12 + 1)) * 12 + 3
        column = int(rng.integers(0, columns // 20 + 1)) * 20 + 5
        draw(image, row - 1, column, 7, 6)

    # dummy fill in empty areas
    for _ in range(rows * columns // 20000 + 1):
        top = int(rng.integers(0, rows))
        left = int(rng.integers(0, columns))
        height = int(rng.integers(20, 80))
        width = int(rng.integers(40, 200))
        area = image[top:top + height, left:left + width]
        if area.size and not area.any():
            for r in range(0, area.shape[0] - 2, 6):
                for c in range(0, area.shape[1] - 2, 6):
                    area[r + 1:r + 4, c + 1:c + 4] = 1

    # irregular detail: jogs and serifs along vertical edges, and specks
    chance = np.broadcast_to(np.asarray(detail, float).reshape(-1, 1), (rows, 1))
    edges = np.zeros_like(image, bool)
    edges[:, 1:] |= image[:, 1:] != image[:, :-1]
    edges[:, :-1] |= image[:, 1:] != image[:, :-1]
    flips = edges & (rng.random(image.shape) < chance)
    specks = rng.random(image.shape) < chance * 0.02
    image ^= (flips | specks).astype(np.uint8)
    return image
