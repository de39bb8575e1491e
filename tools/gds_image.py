#!/usr/bin/env python3
# ============================================================================
# gds_image.py : small PNG of a streamed layout through KLayout
# ============================================================================
"""Draws a GDS with its hierarchy open and only the routing layers M2 to M7
shown, so that the top's picture shows each slice's own wires and banks.
Used for the README's picture of the top (runs/dsc_top_small.png)."""

import argparse
import sys
from pathlib import Path

import klayout.lay as klay

# ASAP7 GDS layer numbers of M2 to M7
ROUTING_LAYERS = (20, 30, 40, 50, 60, 70)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()
    if not Path(args.gds).is_file():
        print(f"gds_image: {args.gds} is missing", file=sys.stderr)
        return 1

    view = klay.LayoutView()
    view.load_layout(args.gds, False)
    view.max_hier()
    layout = view.cellview(0).layout()
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        index = properties.layer_index()
        visible = index >= 0 and layout.get_info(index).layer in ROUTING_LAYERS
        shown += visible
        properties.visible = visible
        view.set_layer_properties(layers, properties)
        layers.next()
    if not shown:
        print(f"gds_image: none of the layers {ROUTING_LAYERS} in {args.gds}", file=sys.stderr)
        return 1
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
    print(f"gds_image: {args.png} from {args.gds}, {shown} layers shown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
