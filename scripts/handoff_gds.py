# klayout -b -r scripts/handoff_gds.py -rd block=TOP.gds -rd partition=PARTITION.gds [-rd hollow=OUT.gds]
import sys

import pya


def fail(text):
    print(f"FAIL {text}", flush=True)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has the top cells {tops}, not one")
    return layout


# the geometry of each cell below and including the named one; the merge gives a via cell of the same name in
# both layouts the shapes of both, so shapes and instances are compared as sets
def contents(layout, name):
    top = layout.cell(name)
    cells = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(layer).each())
        instances = {(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
                     for instance in cell.each_inst()}
        cells[cell.name] = (shapes, instances)
    return cells


block_path = globals()["block"]
partition_path = globals()["partition"]
block = read(block_path)
partition = read(partition_path)
partition_name = partition.top_cell().name

# a copy of the block with the partition's cell left empty, as a stream-out without the merge would give
if "hollow" in globals():
    cell = block.cell(partition_name)
    if cell is None:
        fail(f"{block_path} holds no cell {partition_name}")
    cell.prune_subcells()
    cell.clear()
    block.write(globals()["hollow"])
    sys.exit(0)

cell = block.cell(partition_name)
if cell is None:
    fail(f"{block_path} holds no cell {partition_name}")
placed = sum(1 for instance in block.top_cell().each_inst() if instance.cell.name == partition_name)
if placed == 0:
    fail(f"{block_path} places no {partition_name}")

expected = contents(partition, partition_name)
found = contents(block, partition_name)
for name, geometry in expected.items():
    if name not in found:
        fail(f"{block_path} lacks the cell {name} of {partition_name}")
    if found[name] != geometry:
        fail(f"cell {name} in {block_path} differs from {partition_path}")
if cell.bbox() != partition.top_cell().bbox():
    fail(f"{partition_name} in {block_path} spans {cell.bbox()}, not {partition.top_cell().bbox()}")

shapes = sum(len(shapes) for shapes, _ in expected.values())
print(f"{block_path}: {placed} copies of {partition_name}, {len(expected)} cells and {shapes} shapes as in {partition_path}")
