"""Stream the final DEF to GDS with KLayout, cells and SRAMs merged from the kit's layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
# SRAM bit-cell pieces that are empty in the kit's layout, as in the platform's own list
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_dir, "lef", sram + ".lef") for sram in SRAMS]
    layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(sram_dir, "gds", sram + ".gds") for sram in SRAMS]

    # Reader options from the platform's technology, with absolute LEF and map paths.
    # The technology lists its LEFs relative to the DEF's folder, and a LEF that is not found
    # only costs the vias with a warning, so every path is given in full and checked.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    for path in lefs + layouts + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells from the LEF abstracts are emptied and filled again from the layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # Metal fill from the DEF's FILLS comes in a cell of its own, and is drawn flat in the top cell,
    # which sign-off takes as the only place for shapes that the database lacks.
    fill_name = args.top + "_DEF_FILL"
    if not merged.has_cell(fill_name):
        sys.exit(f"no {fill_name} cell, so the DEF carries no metal fill")
    for instance in list(top.each_inst()):
        if instance.cell.name == fill_name:
            instance.flatten()
    merged.delete_cell(merged.cell(fill_name).cell_index())
    print(f"metal fill drawn flat in {args.top}")

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    print(f"cells {merged.cells()}, via cells {via_cells}")
    if via_cells == 0:
        errors += 1
        print("ERROR: no via cells, so the LEF vias were not read")
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    merged.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
