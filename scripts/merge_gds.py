"""Streams the final DEF to GDS with the platform's layer map, with each standard cell drawn from the kit's GDS.

The kit has no layout for the fakeram and fakeregfile macros, so their cells stay empty and the decks take them
as black boxes by their LEF pins.
"""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="scc")
    parser.add_argument("--macro", action="append", default=[], help="macro master that may stay empty")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in args.macro]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # cells placed in the DEF, with the abstracts that the LEF gave them cleared
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    library_cells = {name for name in placed if "_ASAP7_75t_" in name}
    for name in placed:
        if name in library_cells or name in args.macro:
            layout.cell(name).clear()

    # kit cells, merged into the cleared cells of the same name
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
        layout.read(path, merge)

    # nothing but the design stands at the top
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    missing = sorted(name for name in library_cells if layout.cell(name).bbox().empty())
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(missing[:10])}")
    empty = sorted(name for name in args.macro if name in placed)
    print(f"merge_gds: {len(library_cells)} kit cells drawn, {len(empty)} macros left empty: {' '.join(empty)}")

    layout.write(args.gds_file)


if __name__ == "__main__":
    main()
