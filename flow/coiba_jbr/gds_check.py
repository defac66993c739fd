# Merged GDS of coiba_jbr: every placed cell has its layout, and each partition is its routed GDS, not its abstract
# Run: klayout -b -r flow/coiba_jbr/gds_check.py -rd layout=FILE -rd top=coiba_jbr -rd block=jbr_link
#      -rd block_lef=LEF -rd memory=SRAM -rd memories=4 [-rd allow_empty=REGEX] [-rd lefs="LEF ..."]

import re
import sys

import pya


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def lef_size(path, name):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        fail(f"{path} has no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


source = globals()["layout"]
options = pya.LoadLayoutOptions()
extra_lefs = globals().get("lefs", "").split()
if extra_lefs:
    options.lefdef_config.lef_files = extra_lefs
    options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
try:
    layout.read(source, options)
except Exception as error:
    fail(f"cannot read the layout: {error}")

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected only {top}")

# Empty cells under the top
allowed = re.compile(globals().get("allow_empty", "") or "^$")
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} placed cells have no layout, for example {sorted(empty)[:5]}")

# Partitions
block_cell = layout.cell(block)
if block_cell is None:
    fail(f"no cell {block}")
copies = sum(1 for inst in top_cell.each_inst() if inst.cell_index == block_cell.cell_index())
if copies == 0:
    fail(f"{top} places no {block}")
width, height = lef_size(block_lef, block)
box = block_cell.bbox()
if abs(box.width() * layout.dbu - width) > 0.01 or abs(box.height() * layout.dbu - height) > 0.01:
    fail(f"{block} is {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, its LEF {width} x {height}")
children = {}
for inst in block_cell.each_inst():
    name = layout.cell(inst.cell_index).name
    children[name] = children.get(name, 0) + inst.size()
found = children.get(memory, 0)
if found != int(memories):
    fail(f"{block} holds {found} {memory}, expected {memories}: its routed GDS was not merged")
cells = sum(children.values())
print(f"{top}: {copies} copies of {block} ({width} x {height} um), each with {found} {memory} "
      f"and {cells} cell instances in all; {len(list(top_cell.called_cells()))} cells under the top, none empty")
print("GDS PASS")
