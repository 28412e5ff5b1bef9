#!/usr/bin/env python3
"""Static IR maps of the core rails as PNG pictures, with the die, macros and pads."""
import argparse
import struct
import zlib
from pathlib import Path

import numpy as np

import power_files as files

# Colour ramp from no drop to the worst drop
RAMP = np.array([[48, 18, 59], [70, 107, 227], [27, 207, 212], [97, 252, 108],
                 [210, 233, 53], [254, 155, 45], [217, 56, 6], [122, 4, 3]], float)

# 3x5 glyphs, one row of three bits per line, top first
GLYPHS = {
    '0': '111101101101111', '1': '010110010010111', '2': '111001111100111', '3': '111001111001111',
    '4': '101101111001001', '5': '111100111001111', '6': '111100111101111', '7': '111001001001001',
    '8': '111101111101111', '9': '111101111001111', '.': '000000000000010', ' ': '000000000000000',
    'm': '000000111111101', 'V': '101101101101010', 'D': '110101101101110', 'S': '111100111001111',
    '%': '101001010100101', 'x': '000101010101000', '-': '000000111000000', '=': '000111000111000',
    'w': '000000101111111', 'o': '000000111101111', 'r': '000000111100100', 's': '000000011010110',
    't': '010010111010011', 'y': '101101111001111', 'p': '111101111100100', 'l': '110010010010111',
    'f': '011010111010010', 'a': '000011101101011',
}
WHITE = (255, 255, 255)
GREY = (150, 150, 150)


def colours(values):
    position = np.clip(values, 0, 1) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    fraction = (position - low)[..., None]
    return (RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction).astype(np.uint8)


def text(image, row, column, words, colour=WHITE, size=3):
    for character in words:
        glyph = GLYPHS.get(character, GLYPHS[' '])
        for index, bit in enumerate(glyph):
            if bit == '1':
                top = row + (index // 3) * size
                left = column + (index % 3) * size
                image[top:top + size, left:left + size] = colour
        column += 4 * size


def outline(image, box, colour, width=1):
    top, left, bottom, right = (int(round(value)) for value in box)
    height, length = image.shape[:2]
    top, bottom = max(top, 0), min(bottom, height - 1)
    left, right = max(left, 0), min(right, length - 1)
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def fill_holes(image):
    """Give empty pixels inside the core the worst of their eight neighbours."""
    padded = np.pad(image, 1, constant_values=np.nan)
    stack = np.stack([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                      for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    neighbours = np.where(np.isnan(stack), -np.inf, stack).max(axis=0)
    return np.where(np.isnan(image) & np.isfinite(neighbours), neighbours, image)


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9))
                           + chunk(b'IEND', b''))


def draw(net, nodes, drop, supply, die, components, pixels, title):
    values, scale = files.grid_image(nodes.x.to_numpy(), nodes.y.to_numpy(), drop, die, pixels)
    values = fill_holes(values)
    # The pad ring sits at almost no drop, so the scale starts at the standard cells' first percentile
    worst, least = np.nanmax(values), np.percentile(drop[nodes.terminal.to_numpy() == net], 1)
    height, width = values.shape
    margin = 110
    image = np.full((height + 40, width + margin, 3), 30, np.uint8)
    shown = colours(np.nan_to_num((values - least) / max(worst - least, 1e-12)))
    mask = ~np.isnan(values)
    image[40:, :width][mask] = shown[mask]

    def box_of(row):
        return (40 + (die[3] - row.y1) * scale, (row.x0 - die[0]) * scale,
                40 + (die[3] - row.y0) * scale, (row.x1 - die[0]) * scale)

    outline(image, (40, 0, 40 + height - 1, width - 1), WHITE, 2)
    for row in components[components.cell.map(files.is_macro)].itertuples():
        outline(image, box_of(row), WHITE)
    rail_pad = f'sg13g2_IOPad{net.capitalize()}'
    for row in components[components.cell.map(files.is_pad) & components.cell.str.startswith('sg13g2_IOPad')].itertuples():
        outline(image, box_of(row), (255, 0, 255) if row.cell == rail_pad else GREY, 2 if row.cell == rail_pad else 1)

    # Colour bar and labels
    left = width + 20
    for row in range(height):
        image[40 + row, left:left + 24] = colours(np.array([1 - row / max(height - 1, 1)]))[0]
    text(image, 40, left + 30, f'{worst * 1e3:.2f}', size=2)
    text(image, 52, left + 30, 'mV', size=2)
    text(image, 40 + height - 24, left + 30, f'{least * 1e3:.2f}', size=2)
    text(image, 40 + height - 12, left + 30, 'mV', size=2)
    text(image, 8, 8, f'{net} {title}', size=3)
    text(image, 8, width - 150, f'{worst * 1e3:.2f}mV {100 * worst / supply:.2f}%', size=3)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path)
    parser.add_argument('out', type=Path, help='folder for VDD.png and VSS.png')
    parser.add_argument('--ir', type=Path, help='folder of the voltage files (default: the run own ir/)')
    parser.add_argument('--def', dest='def_path', type=Path, help='DEF of the same layout (default: the run own)')
    parser.add_argument('--pixels', type=int, default=480, help='die size in pixels')
    parser.add_argument('--title', default='worst')
    args = parser.parse_args()

    ir = args.ir or args.run / 'ir'
    die, components = files.read_def(args.def_path or args.run / 'layout' / 'final.def')
    args.out.mkdir(parents=True, exist_ok=True)
    for net in ('VDD', 'VSS'):
        supply = files.supply_of(ir, net)
        nodes = files.read_voltages(ir / f'{net}.voltage.csv')
        drop = files.rail_drop(nodes, net, supply)
        image = draw(net, nodes, drop, supply, die, components, args.pixels, args.title)
        write_png(args.out / f'{net}.png', image)
        print(f'{args.out / (net + ".png")}: {image.shape[1]}x{image.shape[0]} px, worst {drop.max() * 1e3:.3f} mV')


if __name__ == '__main__':
    main()
