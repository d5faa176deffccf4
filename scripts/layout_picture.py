# ==============================================================================
# layout_picture.py  Floorplan picture of a placed or routed database
# ==============================================================================
# Usage: openroad -python -no_splash -exit scripts/layout_picture.py \
#            [--width PIXELS] [--tile UM] ODB PNG

import argparse
import os
import re
import subprocess
import sys

import numpy
import odb
import klayout.db as kdb
import klayout.lay as klay

# ------------------------------------------------------------------------------
# Styles
# ------------------------------------------------------------------------------
# A cell's unit is the first whose pattern matches the start of its name. Cells
# of the top level, which include the clock tree and the repair buffers, take
# the last entry.
UNITS = [
    ("u_in_buffer",           "#4e79a7", r"u_in_buffer"),
    ("g_bank[0..3]",          "#59a14f", r"g_bank"),
    ("u_cube_ctrl",           "#f28e2b", r"u_cube_ctrl"),
    ("u_row_stats",           "#edc948", r"u_row_stats"),
    ("u_excise",              "#e15759", r"u_excise"),
    ("u_out_buffer",          "#76b7b2", r"u_out_buffer"),
    ("APB, CDC, resets",      "#b07aa1", r"u_apb_regs|u_cdc_handshake|u_\w*reset_sync"),
    ("top level",             "#9c755f", r""),
]

PIN_GROUPS = [
    ("input stream",   "#1f4e9c", r"in_"),
    ("output stream",  "#0f7f74", r"out_"),
    ("APB",            "#7b3f98", r"apb_"),
    ("scan",           "#c05a00", r"scan_"),
    ("clocks, resets", "#c00000", r"clk$|rst_n$|pclk$|presetn$"),
]

# Cell area over free area of a tile, upper edges of the shading steps
DENSITY_STEPS = [0.15, 0.35, 0.55, 0.75]
SHADES        = [0.22, 0.42, 0.62, 0.82, 1.0]

# Decap area over free area of a tile, lower edges of the hatch steps
DECAP_STEPS   = [0.3, 0.6]

# Spare clusters, marked by the clock of their flops
SPARE_MARK  = 30.0
SPARE_CLK   = "#101010"
SPARE_PCLK  = "#ffffff"

SRAM_FILL  = "#f2f2f2"
SRAM_FRAME = "#303030"
CORE_FRAME = "#b0b0b0"
TEXT       = "#202020"
DECAP      = "#404040"

# KLayout dither patterns, light hatch and light cross-hatch
DECAP_HATCHES = [9, 13]


def fail(message):
    print(f"layout_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def blend(colour, shade):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - (255 - channel) * shade):02x}" for channel in channels)


def overlap(low, high, box_low, box_high):
    return numpy.clip(numpy.minimum(high, box_high) - numpy.maximum(low, box_low), 0, None)


def clock_port(iterm):
    """Input port that clocks a pin, through clock gates, buffers and inverters"""
    while iterm is not None and iterm.getNet() is not None:
        net = iterm.getNet()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        iterm = None
        for candidate in net.getITerms():
            if not candidate.isOutputSignal():
                continue
            driver = candidate.getInst()
            master = driver.getMaster().getName()
            if re.match(r"sg13g2_\w*gcp_", master):
                iterm = driver.findITerm("CLK")
            elif re.match(r"sg13g2_(buf|inv)_", master):
                iterm = driver.findITerm("A")
    return None


# ------------------------------------------------------------------------------
# Arguments and database
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="layout_picture.py")
parser.add_argument("odb", help="placed or routed OpenROAD database")
parser.add_argument("png", help="picture to write")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
parser.add_argument("--tile", type=float, default=15.12, help="density tile edge in um")
arguments = parser.parse_args(sys.argv[1:])
if arguments.width < 100 or arguments.tile <= 0:
    fail("the width must be at least 100 pixels and the tile edge positive")

if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} is missing or not a file")
if not os.access(arguments.odb, os.R_OK):
    fail(f"{arguments.odb} is not readable")

# The reader aborts the whole process on a damaged or foreign file, so the
# database is opened once in a separate session first.
try:
    trial = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-db", arguments.odb, os.devnull],
                           capture_output=True, text=True, timeout=300)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"cannot open {arguments.odb} in openroad: {error}")
if trial.returncode != 0:
    errors = [line for line in (trial.stdout + trial.stderr).splitlines() if "error" in line.lower()]
    fail(f"{arguments.odb} is not a readable OpenROAD database"
         + (f" ({errors[0].strip()})" if errors else ""))

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{arguments.odb} holds no design")

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
unit_patterns = [re.compile(pattern) for _, _, pattern in UNITS]
srams = []
cells = []
decaps = []
spares = {}
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    found = re.match(r"spare_(\d+)_", inst.getName())
    if found and inst.isPlaced():
        x0, y0, x1, y1, clock = spares.get(found.group(1), (box.xMin(), box.yMin(), box.xMax(), box.yMax(), None))
        if master.getName().startswith("sg13g2_sdf") and clock is None:
            clock = clock_port(inst.findITerm("CLK"))
        spares[found.group(1)] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()), clock)
    if master.isBlock():
        srams.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue

    if "decap" in master.getName():
        if inst.isPlaced():
            decaps.append((0, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue

    # Fillers, tap and antenna cells are left out
    if master.getType() != "CORE" or re.search(r"fill|decap|tap", master.getName()):
        continue
    if not inst.isPlaced():
        continue
    name = inst.getName()
    unit = next(index for index, pattern in enumerate(unit_patterns) if pattern.match(name))
    cells.append((unit, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

if not cells:
    fail(f"{arguments.odb} has no placed standard cells")
cells = numpy.array(cells, dtype=numpy.int64)
decaps = numpy.array(decaps, dtype=numpy.int64).reshape(-1, 5)

# ------------------------------------------------------------------------------
# Cell area per tile and unit
# ------------------------------------------------------------------------------
tile = max(1, round(arguments.tile * dbu))
columns = -(-(core.xMax() - core.xMin()) // tile)
rows = -(-(core.yMax() - core.yMin()) // tile)


def tile_area(boxes, planes):
    area = numpy.zeros((planes, rows, columns))
    if not len(boxes):
        return area

    # Scan flip-flops are wider than the default tile, so a cell is split over
    # as many tiles as its width and height can reach.
    plane, x0, y0, x1, y1 = (boxes[:, index] for index in range(5))
    column = numpy.clip((x0 - core.xMin()) // tile, 0, columns - 1)
    row = numpy.clip((y0 - core.yMin()) // tile, 0, rows - 1)
    column_reach = int((x1 - x0).max() // tile) + 2
    row_reach = int((y1 - y0).max() // tile) + 2
    for column_step in range(column_reach):
        left_edge = core.xMin() + (column + column_step) * tile
        width = overlap(x0, x1, left_edge, left_edge + tile)
        for row_step in range(row_reach):
            lower_edge = core.yMin() + (row + row_step) * tile
            height = overlap(y0, y1, lower_edge, lower_edge + tile)
            numpy.add.at(area,
                         (plane,
                          numpy.minimum(row + row_step, rows - 1),
                          numpy.minimum(column + column_step, columns - 1)),
                         width * height)
    return area


area = tile_area(cells, len(UNITS))
decap_area = tile_area(decaps, 1)[0]

# Free area is the tile within the core less the SRAMs
x_low = core.xMin() + numpy.arange(columns) * tile
y_low = core.yMin() + numpy.arange(rows) * tile
free = numpy.outer(overlap(y_low, y_low + tile, core.yMin(), core.yMax()),
                   overlap(x_low, x_low + tile, core.xMin(), core.xMax())).astype(float)
for _, sx0, sy0, sx1, sy1 in srams:
    free -= numpy.outer(overlap(y_low, y_low + tile, sy0, sy1),
                        overlap(x_low, x_low + tile, sx0, sx1))

total = area.sum(axis=0)
density = numpy.where(free > 0, total / numpy.maximum(free, 1), 0)
dominant = area.argmax(axis=0)
step = numpy.digitize(density, DENSITY_STEPS)
decap_share = numpy.where(free > 0, decap_area / numpy.maximum(free, 1), 0)
decap_step = numpy.digitize(decap_share, DECAP_STEPS)

# ------------------------------------------------------------------------------
# Picture layout
# ------------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
styles = []


def layer(fill=None, frame=None, width=1, pattern=0):
    styles.append((fill, frame, width, pattern))
    return top.shapes(layout.layer(len(styles), 0))


labels = []


def label(caption, x, y, halign=kdb.HAlign.HAlignLeft):
    marker = kdb.Text(caption, kdb.Trans(round(x), round(y)))
    marker.halign = halign
    marker.valign = kdb.VAlign.VAlignCenter
    labels.append(marker)


# Density tiles
tiles = {}
for r, c in zip(*numpy.nonzero(total)):
    key = (dominant[r, c], step[r, c])
    if key not in tiles:
        tiles[key] = kdb.Region()
    tiles[key].insert(kdb.Box(int(x_low[c]), int(y_low[r]),
                              int(min(x_low[c] + tile, core.xMax())),
                              int(min(y_low[r] + tile, core.yMax()))))
for (unit_index, shade_index), region in sorted(tiles.items()):
    shade = blend(UNITS[unit_index][1], SHADES[shade_index])
    layer(fill=shade, frame=shade).insert(region.merged())

# Decap hatch over the density tiles, with no outline
for hatch_index, hatch in enumerate(DECAP_HATCHES, start=1):
    region = kdb.Region()
    for r, c in zip(*numpy.nonzero(decap_step == hatch_index)):
        region.insert(kdb.Box(int(x_low[c]), int(y_low[r]),
                              int(min(x_low[c] + tile, core.xMax())),
                              int(min(y_low[r] + tile, core.yMax()))))
    if not region.is_empty():
        layer(fill=DECAP, frame=DECAP, width=0, pattern=hatch).insert(region.merged())

# Core and die
layer(frame=CORE_FRAME).insert(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))
layer(frame=TEXT).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# SRAMs, named by column and position from the south as in the floorplan
sram_shapes = layer(fill=SRAM_FILL, frame=SRAM_FRAME, width=2)
for side in ("W", "E"):
    stack = sorted((sram for sram in srams
                    if (sram[1] + sram[3] < die.xMin() + die.xMax()) == (side == "W")),
                   key=lambda sram: sram[2])
    for position, (name, sx0, sy0, sx1, sy1) in enumerate(stack):
        sram_shapes.insert(kdb.Box(sx0, sy0, sx1, sy1))
        caption = f"{side}{position}"
        found = re.match(r"g_bank\\?\[(\d+)\\?\]\.u_bank/u_sram_(\w+)/", name)
        if found:
            caption += f"  bank {found.group(1)} {found.group(2)}"
        label(caption, (sx0 + sx1) / 2, (sy0 + sy1) / 2, kdb.HAlign.HAlignCenter)

# Pins, as ticks outside the die edge
tick_length = 30 * dbu
tick_width = 4 * dbu
pin_shapes = [layer(fill=group_colour, frame=group_colour) for _, group_colour, _ in PIN_GROUPS]
pin_patterns = [re.compile(pattern) for _, _, pattern in PIN_GROUPS]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((index for index, pattern in enumerate(pin_patterns)
                  if pattern.match(bterm.getName())), None)
    if group is None:
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(gaps, key=gaps.get)
        if side == "west":
            tick = kdb.Box(die.xMin() - tick_length, y - tick_width / 2, die.xMin(), y + tick_width / 2)
        elif side == "east":
            tick = kdb.Box(die.xMax(), y - tick_width / 2, die.xMax() + tick_length, y + tick_width / 2)
        elif side == "south":
            tick = kdb.Box(x - tick_width / 2, die.yMin() - tick_length, x + tick_width / 2, die.yMin())
        else:
            tick = kdb.Box(x - tick_width / 2, die.yMax(), x + tick_width / 2, die.yMax() + tick_length)
        pin_shapes[group].insert(tick)

# Spare clusters, a square at the centre of each
spare_shapes = {"pclk": layer(fill=SPARE_PCLK, frame=SPARE_CLK, width=2),
                "clk": layer(fill=SPARE_CLK, frame=SPARE_CLK)}
half = SPARE_MARK * dbu / 2
for x0, y0, x1, y1, clock in spares.values():
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    spare_shapes["pclk" if clock == "pclk" else "clk"].insert(
        kdb.Box(round(x - half), round(y - half), round(x + half), round(y + half)))

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------
die_width = die.xMax() - die.xMin()
die_height = die.yMax() - die.yMin()
margin = 70 * dbu
line = 70 * dbu
swatch = 45 * dbu
left = die.xMin() - margin
right = die.xMax() + margin
indent = 6 * (right - left) / arguments.width

title = (f"{block.getName()}   {os.path.basename(arguments.odb)}   "
         f"die {die_width / dbu:,.2f} x {die_height / dbu:,.2f} um   "
         f"{len(cells):,} standard cells"
         + (f", {len(decaps):,} decaps" if len(decaps) else "")
         + (f", {len(spares)} spare clusters" if spares else "")
         + f" in {tile / dbu:g} um tiles")
label(title, left + indent, die.yMax() + 55 * dbu)


heading_width = 100 * (right - left) / arguments.width
column_width = (right - left - heading_width) / 5


def legend_row(y, heading, entries):
    label(heading, left + indent, y)
    x = left + heading_width
    for caption, fill_colour, frame_colour, *pattern in entries:
        layer(fill=fill_colour, frame=frame_colour, pattern=pattern[0] if pattern else 0).insert(
            kdb.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
        label(caption, x + swatch * 1.5, y)
        x += column_width


unit_entries = [(caption, colour, colour) for caption, colour, _ in UNITS]
unit_entries.append(("SRAM", SRAM_FILL, SRAM_FRAME))
density_entries = []
lower = 0
for shade, upper in zip(SHADES, DENSITY_STEPS + [None]):
    if not lower:
        caption = f"under {upper:.0%}"
    elif upper:
        caption = f"{lower:.0%} to {upper:.0%}"
    else:
        caption = f"over {lower:.0%}"
    grey = blend("#404040", shade)
    density_entries.append((caption, grey, grey))
    lower = upper
pin_entries = [(caption, colour, colour) for caption, colour, _ in PIN_GROUPS]
decap_entries = []
for lower, upper, hatch in zip(DECAP_STEPS, DECAP_STEPS[1:] + [None], DECAP_HATCHES):
    caption = f"{lower:.0%} to {upper:.0%}" if upper else f"over {lower:.0%}"
    decap_entries.append((caption, DECAP, DECAP, hatch))

row_y = die.yMin() - margin - line / 2
legend_row(row_y, "units", unit_entries[:5])
legend_row(row_y - line, "", unit_entries[5:])
legend_row(row_y - 2 * line, "density", density_entries)
legend_row(row_y - 3 * line, "pins", pin_entries)
bottom = row_y - 3.5 * line
extra_rows = []
if len(decaps):
    extra_rows.append(("decaps", decap_entries))
if spares:
    extra_rows.append(("spares", [("clk flops", SPARE_CLK, SPARE_CLK), ("pclk flops", SPARE_PCLK, SPARE_CLK)]))
for index, (heading, entries) in enumerate(extra_rows, start=4):
    legend_row(row_y - index * line, heading, entries)
    bottom -= line

# Texts go on the last layer to be drawn over the SRAMs. A text is marked
# with a dot at its origin unless its layer has no frame width.
text_shapes = layer(frame=TEXT, width=0)
for marker in labels:
    text_shapes.insert(marker)

# ------------------------------------------------------------------------------
# Render
# ------------------------------------------------------------------------------
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, width, pattern) in enumerate(styles, start=1):
    properties = klay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
    else:
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", TEXT)

extent = kdb.DBox(left / dbu, bottom / dbu, right / dbu, (die.yMax() + 90 * dbu) / dbu)
height = round(arguments.width * extent.height() / extent.width())
try:
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, extent, False)
except RuntimeError as error:
    fail(f"cannot write {arguments.png}: {error}")
print(f"wrote {arguments.png} ({arguments.width} x {height} pixels, {len(cells):,} cells, "
      f"{numpy.count_nonzero(total):,} tiles)")
