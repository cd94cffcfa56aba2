# ==============================================================================
# merge_gds.py -- routed DEF and kit cell layouts into one GDS
# ==============================================================================
# Run by KLayout (klayout -zz -r) with -rd top, in_def, out_gds, lefs,
# cells and tech, and optionally blocks (hardened blocks' GDS) and empty
# (macros without a layout).

import sys

import pya

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------
# The layer map and the DEF options come from the platform's technology. Its
# LEF paths count from the DEF's folder, so a DEF read from elsewhere would
# lose its vias with a warning only: the LEFs are named here in full instead.
# Placement regions and blockages are left out, since they are no mask layer.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {in_def}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The cells that the DEF reader drew from the LEFs are emptied and filled
# again from the kit's GDS. Vias stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# Hardened blocks come with the kit's cells inside, so their layouts replace
# whatever the kit's files already gave a cell of the same name.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("blocks", "").split():
    layout.read(path, block_options)

# ------------------------------------------------------------------------------
# Flipped blocks
# ------------------------------------------------------------------------------
# The DEF reader places a block, which it draws as an empty foreign cell, with
# its flip taken about the DEF's point, so an FS or MY copy lands beside its
# place, off the die. Each such instance is moved by the block's LEF size, so
# that its lower-left corner lies on the DEF's point again.
sizes = {}
for path in lefs.split():
    with open(path) as handle:
        name = None
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and words[1] != "BLOCK":
                sizes.pop(name, None)
                name = None
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

moved = 0
for instance in top_cell.each_inst():
    size = sizes.get(instance.cell.name)
    if size is None:
        continue
    trans = instance.dcplx_trans
    turn = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), 0, 0)
    corner = (turn * pya.DBox(0, 0, size[0], size[1])).p1
    if corner.x != 0 or corner.y != 0:
        instance.dcplx_trans = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(),
                                              trans.disp.x - corner.x, trans.disp.y - corner.y)
        moved += 1
print(f"gds: {moved} flipped blocks moved onto their DEF places")

# ------------------------------------------------------------------------------
# Top cell only
# ------------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Macros that the kit ships without a layout (the fakeram SRAMs) stay empty
# cells, named in -rd empty.
allowed_empty = set(globals().get("empty", "").split())
errors = 0
for cell in merged.each_cell():
    if cell.name != top and cell.is_empty():
        if cell.name in allowed_empty:
            print(f"gds: cell {cell.name} has no layout in the kit, left empty")
            continue
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

merged.write(out_gds)
print(f"gds: wrote {out_gds}, {merged.cells()} cells, {errors} faults")
sys.exit(1 if errors else 0)
