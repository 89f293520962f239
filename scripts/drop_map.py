#!/usr/bin/env python3
"""Drop maps of the supply rails"""

import argparse
import csv
import glob
import json
import math
import os
import struct
import subprocess
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 1.08
SCALE = 5
MARGIN = 24
BAR_WIDTH = 28
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (150, 150, 150)

# Glyphs of 5 by 9 pixels, the last two rows for descenders
FONT = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# .#.#. .#.#. ..#.. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... ####. #...# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# .#.#. .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    " ": "",
}
UNKNOWN = "##### #...# #...# #...# #...# #...# #####"


def fail(message):
    print(f"FAIL drop_map: {message}", flush=True)
    sys.exit(2)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# Die, SRAM boxes and supply nets, printed from inside openroad -python
def dump_layout(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    blocks = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            blocks.append([box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit])
    supplies = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    layout = {"die": [die.xMin() / unit, die.yMin() / unit, die.xMax() / unit, die.yMax() / unit],
              "blocks": blocks, "supplies": supplies}
    print("LAYOUT " + json.dumps(layout), flush=True)


# Read the layout through this script run again under openroad -python, whose
# Python alone holds the database module
def read_layout(path):
    print("Reading", path, flush=True)
    if not os.path.isfile(path):
        fail(f"no database {path}")
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__), "--dump-layout", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run openroad on {path}: {error}")
    lines = [line for line in result.stdout.splitlines() if line.startswith("LAYOUT ")]
    if result.returncode != 0 or len(lines) != 1:
        said = " | ".join((result.stdout + result.stderr).strip().splitlines()[:3])
        fail(f"openroad could not read {path} (exit {result.returncode}): {said}")
    layout = json.loads(lines[0][len("LAYOUT "):])
    left, bottom, right, top = layout["die"]
    if right <= left or top <= bottom:
        fail(f"{path} has no die area")
    print(f"  die {right - left:g} x {top - bottom:g} um, {len(layout['blocks'])} SRAMs, "
          f"supplies {', '.join(f'{name} ({kind.lower()})' for name, kind in sorted(layout['supplies'].items()))}", flush=True)
    return layout


# Terminal voltages of one rail
def read_voltages(path, die):
    print("Reading", path, flush=True)
    terminals = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != HEADER:
                fail(f"{path} has the header {header}, not {HEADER}")
            for line_number, row in enumerate(rows, 2):
                values = [number(value) for value in row[3:6]] if len(row) == 6 else [None]
                if None in values:
                    fail(f"cannot parse line {line_number} of {path}: {row}")
                x, y, volts = values
                if not (die[0] - 0.01 <= x <= die[2] + 0.01 and die[1] - 0.01 <= y <= die[3] + 0.01):
                    fail(f"line {line_number} of {path} lies outside the die, at {x:g}, {y:g} um")
                terminals.append((x, y, volts, row[0].replace("\\", "")))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")
    if not terminals:
        fail(f"{path} holds no terminal")
    return terminals


# Colours from dark blue at no drop to dark red at the worst
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    return tuple(round(255 * min(max(1.5 - abs(4 * fraction - centre), 0.0), 1.0)) for centre in (3, 2, 1))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, left, top, width, height, rgb):
        for y in range(max(top, 0), min(top + height, self.height)):
            for x in range(max(left, 0), min(left + width, self.width)):
                self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def outline(self, left, top, width, height, rgb):
        self.box(left, top, width, 1, rgb)
        self.box(left, top + height - 1, width, 1, rgb)
        self.box(left, top, 1, height, rgb)
        self.box(left + width - 1, top, 1, height, rgb)

    def ring(self, x, y, radius, thickness, rgb):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if radius - thickness < math.hypot(dx, dy) <= radius:
                    self.dot(x + dx, y + dy, rgb)

    def text(self, left, top, words, size, rgb=BLACK):
        for index, character in enumerate(words):
            rows = FONT.get(character, UNKNOWN).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.box(left + (6 * index + column) * size, top + row * size, size, size, rgb)

    def save(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        picture = b"".join(b"\x00" + bytes(row) for row in self.rows)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                         + chunk(b"IDAT", zlib.compress(picture, 9)) + chunk(b"IEND", b""))


def text_width(words, size):
    return 6 * size * len(words) - size


# Ticks of the scale at round steps, the worst value always among them
def ticks(worst):
    if worst <= 0:
        return [0.0]
    magnitude = 10 ** math.floor(math.log10(worst / 4))
    step = next(magnitude * factor for factor in (1, 2, 2.5, 5, 10) if worst / (magnitude * factor) <= 5)
    values = [step * count for count in range(int(worst / step) + 1)]
    if worst - values[-1] < 0.4 * step:
        values.pop()
    return values + [worst]


def draw(path, title, caption, terminals, drops, layout):
    left, bottom, right, top = layout["die"]
    columns = math.ceil((right - left) / BIN_UM)
    rows = math.ceil((top - bottom) / BIN_UM)

    # Bin the terminals, the worst drop of each square
    grid = [[None] * columns for _ in range(rows)]
    for (x, y, _, _), drop in zip(terminals, drops):
        column = min(int((x - left) / BIN_UM), columns - 1)
        row = min(int((y - bottom) / BIN_UM), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Fill each SRAM with the worst drop at its terminals
    # An SRAM's terminals are few and bunched, so most of its squares hold none.
    squares = []
    for box_left, box_bottom, box_right, box_top in layout["blocks"]:
        inside = [drop for (x, y, _, _), drop in zip(terminals, drops)
                  if box_left <= x <= box_right and box_bottom <= y <= box_top]
        span = (int((box_left - left) / BIN_UM), int((box_bottom - bottom) / BIN_UM),
                min(math.ceil((box_right - left) / BIN_UM), columns), min(math.ceil((box_top - bottom) / BIN_UM), rows))
        squares.append(span)
        if inside:
            for row in range(span[1], span[3]):
                for column in range(span[0], span[2]):
                    grid[row][column] = max(inside)

    # Lay out the title, the map and the scale
    worst = max(drops)
    scale = max(worst, 1e-12)
    labels = [f"{1e3 * value:.1f}" for value in ticks(worst)]
    map_left, map_top = MARGIN, MARGIN + 27 + 10 + 18 + 20
    map_width, map_height = columns * SCALE, rows * SCALE
    bar_left = map_left + map_width + 36
    label_left = bar_left + BAR_WIDTH + 10
    width = label_left + max(text_width(label, 2) for label in labels + ["mV"]) + MARGIN
    height = map_top + map_height + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, title, 3)
    canvas.text(MARGIN, MARGIN + 27 + 10, caption, 2)

    # Draw the map
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is not None:
                canvas.box(map_left + column * SCALE, map_top + (rows - 1 - row) * SCALE, SCALE, SCALE,
                           colour(grid[row][column] / scale))
    for column_from, row_from, column_to, row_to in squares:
        canvas.outline(map_left + column_from * SCALE, map_top + (rows - row_to) * SCALE,
                       (column_to - column_from) * SCALE, (row_to - row_from) * SCALE, BLACK)
    canvas.outline(map_left - 1, map_top - 1, map_width + 2, map_height + 2, GREY)

    # Mark the worst point
    at = drops.index(worst)
    x = map_left + round((terminals[at][0] - left) / BIN_UM * SCALE)
    y = map_top + map_height - round((terminals[at][1] - bottom) / BIN_UM * SCALE)
    canvas.ring(x, y, 13, 3, BLACK)
    canvas.ring(x, y, 10, 2, WHITE)
    canvas.box(x - 20, y, 8, 1, BLACK)
    canvas.box(x + 13, y, 8, 1, BLACK)
    canvas.box(x, y - 20, 1, 8, BLACK)
    canvas.box(x, y + 13, 1, 8, BLACK)

    # Draw the scale, no drop at the foot
    for offset in range(map_height):
        canvas.box(bar_left, map_top + map_height - 1 - offset, BAR_WIDTH, 1, colour(offset / (map_height - 1)))
    canvas.outline(bar_left - 1, map_top - 1, BAR_WIDTH + 2, map_height + 2, BLACK)
    canvas.text(label_left, map_top - 30, "mV", 2)
    for value, label in zip(ticks(worst), labels):
        level = map_top + map_height - 1 - round(value / scale * (map_height - 1))
        canvas.box(bar_left + BAR_WIDTH, level, 6, 1, BLACK)
        canvas.text(label_left, level - 7, label, 2)
    canvas.save(path)
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Drop maps from the sign-off's terminal voltages")
    parser.add_argument("voltages", help="folder of NET.voltage.csv files, such as the sign-off's ir folder")
    parser.add_argument("out", help="folder for the NET_drop.png maps")
    parser.add_argument("--odb", required=True, help="the layout that was solved, for its die, SRAMs and supply nets")
    parser.add_argument("--nets", nargs="+", help="rails to draw (default: every NET.voltage.csv in the folder)")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the power rails")
    parser.add_argument("--label", default="", help="name of the block for the titles, such as A0")
    args = parser.parse_args()

    if not os.path.isdir(args.voltages):
        fail(f"no folder {args.voltages}")
    nets = args.nets or sorted(os.path.basename(path)[:-len(".voltage.csv")]
                               for path in glob.glob(os.path.join(args.voltages, "*.voltage.csv")))
    if not nets:
        fail(f"{args.voltages} holds no NET.voltage.csv")
    layout = read_layout(args.odb)
    for net in nets:
        if net not in layout["supplies"]:
            fail(f"{net} is no supply net of {args.odb}")

    # Read every rail before drawing any
    rails = []
    for net in nets:
        terminals = read_voltages(os.path.join(args.voltages, f"{net}.voltage.csv"), layout["die"])
        ground = layout["supplies"][net] == "GROUND"
        drops = [volts if ground else args.volts - volts for _, _, volts, _ in terminals]
        rails.append((net, ground, terminals, drops))

    # Draw each rail
    try:
        os.makedirs(args.out, exist_ok=True)
    except OSError as error:
        fail(f"cannot make {args.out}: {error}")
    prefix = f"{args.label} " if args.label else ""
    for net, ground, terminals, drops in rails:
        worst = max(drops)
        x, y, _, name = terminals[drops.index(worst)]
        mean = sum(drops) / len(drops)
        title = f"{prefix}{net}: rise above 0 V" if ground else f"{prefix}{net}: drop below {args.volts:g} V"
        caption = f"worst {1e3 * worst:.1f} mV at {x:.1f}, {y:.1f} um, mean {1e3 * mean:.1f} mV, white: no terminal"
        print(f"{net}: {len(terminals)} terminals, worst {1e3 * worst:.2f} mV at {name} ({x:g}, {y:g}), "
              f"mean {1e3 * mean:.2f} mV", flush=True)
        picture = os.path.join(args.out, f"{net}_drop.png")
        try:
            width, height = draw(picture, title, caption, terminals, drops, layout)
        except OSError as error:
            fail(f"cannot write {picture}: {error}")
        print(f"  wrote {picture} ({width} x {height})", flush=True)


if __name__ == "__main__":
    if sys.argv[1:2] == ["--dump-layout"]:
        dump_layout(sys.argv[2])
    else:
        main()
