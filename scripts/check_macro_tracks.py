#!/usr/bin/env python3
"""Check that every signal pin of every SRAM macro in a DEF lies on a routing track of its layer.

The macros' signal pins are horizontal M4 shapes on their west edge, one on each M4 track that the macro's own
grid gives. The router reaches them only where the shape's centre line lies on a track of the DEF's M4 grid,
so the macro placement sets each macro's origin on that grid. This check reads the DEF's TRACKS for the pins'
layer, the macros' placements and orientations, and the pin shapes from the macros' LEF, and fails on every pin
whose centre line lies off the grid, on a macro orientation that turns its pins upright, or when it finds no
macro, no track or no pin.
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_macro_pins(paths, layer):
    """Signal pin shapes on the layer, and the size, of each macro in the LEFs."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        current_layer = None
        definitions = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                    shapes = []
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif pin is not None and words[0] == "LAYER":
                    current_layer = words[1]
                elif pin is not None and words[0] == "RECT" and current_layer == layer and use == "SIGNAL":
                    shapes.append(tuple(float(word) for word in words[1:5]))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if shapes:
                        macros[macro]["pins"][pin] = shapes
                    pin = None
                elif pin is None and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def read_def(path, layer, masters):
    units = None
    tracks = []
    placements = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("TRACKS Y") and line.split()[-2] == layer:
                words = line.split()
                tracks.append((int(words[2]), int(words[4]), int(words[6])))
            else:
                match = component.match(line)
                if match and match.group(2) in masters:
                    placements.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)),
                                       int(match.group(4)), match.group(5)))
    if units is None:
        fail(f"{path}: no UNITS line")
    if not tracks:
        fail(f"{path}: no horizontal tracks (TRACKS Y) on {layer}")
    if not placements:
        fail(f"{path}: no placed instance of {' '.join(sorted(masters))}")
    return units, tracks, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a macro's LEF (repeat for each)")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    macros = read_macro_pins(args.lef, args.layer)
    for name, macro in macros.items():
        if macro["size"] is None or not macro["pins"]:
            fail(f"macro {name}: no SIZE or no signal pin on {args.layer} in its LEF")
    units, tracks, placements = read_def(args.def_file, args.layer, set(macros))
    off_track = 0
    checked = 0
    for instance, master, x, y, orientation in placements:
        height = round(macros[master]["size"][1] * units)
        misses = []
        if orientation not in ("N", "FN", "S", "FS"):
            print(f"FAIL {instance}: orientation {orientation} turns its {args.layer} pins upright")
            off_track += 1
            continue
        for pin, shapes in sorted(macros[master]["pins"].items()):
            for shape in shapes:
                centre = round((shape[1] + shape[3]) / 2 * units)
                if orientation in ("N", "FN"):
                    line_y = y + centre
                else:
                    line_y = y + height - centre
                on_grid = any(start <= line_y <= start + (count - 1) * step and (line_y - start) % step == 0
                              for start, count, step in tracks)
                checked += 1
                if not on_grid:
                    start, count, step = tracks[0]
                    misses.append((pin, line_y, (line_y - start) % step))
        if misses:
            off_track += 1
            pin, line_y, offset = misses[0]
            print(f"FAIL {instance} ({master} at {x / units:.3f} {y / units:.3f} {orientation}): {len(misses)} of its "
                  f"{args.layer} pins off the tracks, first {pin} at y = {line_y / units:.3f} um, "
                  f"{offset} nm above a track")
        else:
            print(f"PASS {instance} ({master} at {x / units:.3f} {y / units:.3f} {orientation}): "
                  f"{sum(len(shapes) for shapes in macros[master]['pins'].values())} {args.layer} pins on tracks")
    print(f"macro track check: {len(placements) - off_track} of {len(placements)} macros with every "
          f"{args.layer} pin on a track ({checked} pin shapes)")
    return 1 if off_track else 0


if __name__ == "__main__":
    sys.exit(main())
