# ============================================================================
# gds.py    Stream the final DEF to GDS with the kit's cells
# ============================================================================

import sys

import klayout.db as kdb


def main(def_path, gds_path, top, layer_map, lef_files, gds_files):
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.dbu = 0.001
    lefdef.map_file = layer_map
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lef_files
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False

    layout = kdb.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(top).cell_index()

    # Cell abstracts from the LEF are emptied and filled from the kit's GDS.
    # Vias made by the DEF reader keep their geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # Bit-cell kit cells of the SRAM are empty by design
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != top and cell.parent_cells() == 0]
    if empty or orphans:
        sys.exit(f"empty cells {empty[:10]}, orphan cells {orphans[:10]}")

    result.write(gds_path)
    print(f"wrote {gds_path}: {result.cells()} cells")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    def_path, gds_path, top, layer_map = arguments[:4]
    lef_files = arguments[4].split()
    gds_files = arguments[5].split()
    main(def_path, gds_path, top, layer_map, lef_files, gds_files)
