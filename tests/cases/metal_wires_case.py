#!/usr/bin/env python3
"""Small layouts for scripts/metal_wires.py, written into FOLDER: net a runs from u1/Y to u2/A on M2; the change
moves u2/A to net b, which spare s1 drives, and gives net a the spare's input s1/A. The cut must take all of net
a's wire, since nothing is left at either end. Three routed layouts follow: one good, one with a wire on M5 and
one with net a left open."""
import sys
from pathlib import Path

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;"""
TAIL = "END NETS\nEND DESIGN\n"
PINS = {("u1", "Y"): (1000, 1000), ("u2", "A"): (3000, 1000), ("s1", "A"): (2000, 3000), ("s1", "Y"): (3000, 3000)}


def layout(nets):
    lines = [HEAD, f"NETS {len(nets)} ;"]
    for name, pins, wires in nets:
        head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL"
        if not wires:
            lines.append(head + " ;")
            continue
        lines.append(head)
        for index, wire in enumerate(wires):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire + (" ;" if index == len(wires) - 1 else ""))
    return "\n".join(lines) + "\n" + TAIL


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    old = ["M2 ( 1000 1000 ) ( 3000 * )", "M1 ( 1000 1000 ) VIA12", "M1 ( 3000 1000 ) VIA12"]
    start = layout([("a", [("u1", "Y"), ("u2", "A")], old), ("c", [("u3", "Y"), ("u4", "A")], ["M2 ( 5000 5000 ) ( 6000 * )"])])
    patched = layout([("a", [("u1", "Y"), ("s1", "A")], old), ("b", [("s1", "Y"), ("u2", "A")], []),
                      ("c", [("u3", "Y"), ("u4", "A")], ["M2 ( 5000 5000 ) ( 6000 * )"])])
    # the start has no net b, which the change makes: the layouts differ only in the nets that it touches
    (folder / "start.def").write_text(start.replace("NETS 2 ;", "NETS 3 ;"))
    (folder / "patched.def").write_text(patched)
    change = ["# change record of the case"]
    for (inst, pin), (x, y) in PINS.items():
        change.append(f"shape {inst} {pin} M1 {x - 9} {y - 40} {x + 9} {y + 40}")
    change += ["net a", "kept a u1 Y", "removed a u2 A", "added a s1 A", "net b", "added b s1 Y", "added b u2 A"]
    (folder / "change.txt").write_text("\n".join(change) + "\n")
    route_a = ["M1 ( 1000 1000 ) VIA12", "M2 ( 1000 1000 ) ( 1500 * )", "M2 ( 1500 1000 ) VIA23",
               "M3 ( 1500 1000 ) ( * 3000 )", "M2 ( 1500 3000 ) VIA23", "M2 ( 1500 3000 ) ( 2000 * )",
               "M1 ( 2000 3000 ) VIA12"]
    route_b = ["M1 ( 3000 3000 ) VIA12", "M2 ( 3000 3000 ) ( 3500 * )", "M2 ( 3500 3000 ) VIA23",
               "M3 ( 3500 1000 ) ( * 3000 )", "M2 ( 3500 1000 ) VIA23", "M2 ( 3000 1000 ) ( 3500 * )",
               "M1 ( 3000 1000 ) VIA12"]
    (folder / "routed_good.def").write_text(layout([("metal_route_0", [], route_a), ("metal_route_1", [], route_b)]))
    (folder / "routed_high.def").write_text(layout([("metal_route_0", [], route_a),
                                                    ("metal_route_1", [], route_b + ["M5 ( 3000 4000 ) ( * 5000 )"])]))
    (folder / "routed_open.def").write_text(layout([("metal_route_0", [], route_a[:3] + route_a[4:]),
                                                    ("metal_route_1", [], route_b)]))


if __name__ == "__main__":
    main()
