#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG of a placed DEF through KLayout
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# Cells, keep-outs, the reserved M6 bands, supply straps and pins
STYLE = {
    "OUTLINE": (0xA8B8D0, 0xA8B8D0, 0),
    "PLACEMENT_BLK": (0xF2D7A6, 0xC08A2E, 5),
    "M6.BLK": (0x9FD3A8, 0x2E8B57, 9),
    "M5": (0xD9534F, 0xD9534F, 0),
    "M6": (0x3366CC, 0x3366CC, 0),
    "M5.PIN": (0x000000, 0x000000, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as an abstract")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lefs = [str(PLATFORM / name) for name in LEFS] + [str(Path(name).resolve()) for name in args.lef]
    for name in lefs + [args.def_file]:
        if not Path(name).is_file():
            print(f"layout_image: {name} is missing", file=sys.stderr)
            return 1

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    # Kit cells name a GDS view (FOREIGN), which is not read here.
    config.macro_resolution_mode = 1

    view = klay.LayoutView()
    view.load_layout(args.def_file, options, False)
    layout = view.cellview(0).layout()
    view.clear_layers()
    top = view.cellview(0).cell
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == "OUTLINE":
            # Cell outlines only: the die's own outline would cover them all.
            top.shapes(index).clear()
        if info.name in STYLE:
            fill, frame, dither = STYLE[info.name]
            props = klay.LayerProperties()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = dither
            props.name = info.name
            view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    box = view.cellview(0).cell.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"layout_image: wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
