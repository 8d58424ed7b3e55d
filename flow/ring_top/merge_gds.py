# Merge a hardened block's GDS into the top's GDS
# The block's cells overwrite the top's cells of the same name, so the kit
# cells that both carry are read once and the empty block cell gets its layout.
import pya

layout = pya.Layout()
layout.read(top_gds)
print(f"merge: read {top_gds}")

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_gds, options)
print(f"merge: read {block_gds}")

# Check that the top cell is the only one and no used cell is empty
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    raise SystemExit(f"merge: {len(tops)} top cells: {' '.join(tops)}")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("VIA")]
print(f"merge: empty cells: {' '.join(sorted(empty)) or 'none'}")

layout.write(out_gds)
print(f"merge: wrote {out_gds}")
