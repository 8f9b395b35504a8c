#!/usr/bin/env python3
# TopMetal2 spacing to wide lines (TM2.bR)

import argparse
import os
import subprocess
import sys
import time

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
GDS_TOPMETAL2 = (134, 0)
GDS_INDUCTOR = (27, 0)

# Dump every TopMetal2 rectangle of the database: special wires and their vias, routed wires
# and their vias, and block pins. The last line marks a complete dump.
DUMP_TCL = r"""
read_db {database}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
if {{$block eq "NULL" || $layer eq "NULL"}} {{
    puts "topmetal2_spacing: no block or no TopMetal2 layer in {database}"
    exit 1
}}
set out [open {shapes} w]
puts $out "dbu [$tech getDbUnitsPerMicron]"
proc emit {{kind net box}} {{
    puts $::out "$kind [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
proc via_boxes {{kind net via}} {{
    if {{$via eq "NULL"}} return
    foreach box [$via getBoxes] {{
        if {{[$box getTechLayer] eq $::layer}} {{ emit $kind $net $box }}
    }}
}}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {{
    foreach swire [$net getSWires] {{
        foreach box [$swire getWires] {{
            if {{[$box isVia]}} {{
                set via [$box getTechVia]
                if {{$via eq "NULL"}} {{ set via [$box getBlockVia] }}
                via_boxes special_via $net $via
            }} elseif {{[$box getTechLayer] eq $layer}} {{
                emit special $net $box
            }}
        }}
    }}
    set wire [$net getWire]
    if {{$wire eq "NULL"}} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {{[$iterator getNextPath $path]}} {{
        while {{[$iterator getNextShape $path_shape]}} {{
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {{[$shape isVia]}} {{
                set via [$shape getTechVia]
                if {{$via eq "NULL"}} {{ set via [$shape getVia] }}
                if {{$via eq "NULL"}} continue
                foreach box [$via getBoxes] {{
                    if {{[$box getTechLayer] ne $layer}} continue
                    lassign [$shape getViaXY] x y
                    puts $out "routed_via [$net getName] [expr {{$x + [$box xMin]}}] [expr {{$y + [$box yMin]}}] [expr {{$x + [$box xMax]}}] [expr {{$y + [$box yMax]}}]"
                }}
            }} elseif {{[$shape getTechLayer] eq $layer}} {{
                puts $out "routed [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }}
        }}
    }}
}}
foreach bterm [$block getBTerms] {{
    foreach bpin [$bterm getBPins] {{
        foreach box [$bpin getBoxes] {{
            if {{[$box getTechLayer] eq $layer}} {{ emit pin [$bterm getNet] $box }}
        }}
    }}
}}
puts $out end
close $out
"""


def fail(message):
    print(f"topmetal2_spacing: FAIL ({message})")
    sys.exit(1)


def union_bands(rectangles):
    # cut the union into horizontal bands, each a sorted list of disjoint x intervals
    edges = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((x1, x2) for x1, y1, x2, y2 in rectangles if y1 <= low and y2 >= high)
        merged = []
        for x1, x2 in spans:
            if merged and x1 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x2)
            else:
                merged.append([x1, x2])
        intervals = [tuple(span) for span in merged]
        if bands and bands[-1][1] == low and bands[-1][2] == intervals:
            bands[-1][1] = high
        elif intervals:
            bands.append([low, high, intervals])
    return bands


def transpose(rectangles):
    return [(y1, x1, y2, x2) for x1, y1, x2, y2 in rectangles]


def erode_x(rectangles, half):
    # keep what lies more than half away from the region's left and right edges
    eroded = []
    for low, high, intervals in union_bands(rectangles):
        for x1, x2 in intervals:
            if x2 - x1 > 2 * half:
                eroded.append((x1 + half, low, x2 - half, high))
    return eroded


def opening(rectangles, half):
    # keep the parts of the region wider than 2 * half both ways, as sizing down and up does
    eroded = transpose(erode_x(transpose(erode_x(rectangles, half)), half))
    return [(x1 - half, y1 - half, x2 + half, y2 + half) for x1, y1, x2, y2 in eroded]


def vertical_edges(rectangles):
    # list the boundary edges of the union as (x, y1, y2, side), side -1 where the metal lies left of x
    pieces = {}
    for low, high, intervals in union_bands(rectangles):
        for x1, x2 in intervals:
            pieces.setdefault((x1, +1), []).append((low, high))
            pieces.setdefault((x2, -1), []).append((low, high))
    edges = []
    for (x, side), spans in pieces.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                edges.append((x, start, end, side))
                start, end = low, high
        edges.append((x, start, end, side))
    return edges


def facing_pairs(wide_edges, all_edges, space, run):
    # pair each outer edge of a wide part with any metal edge facing it across less than space
    found = []
    by_side = {+1: [edge for edge in all_edges if edge[3] == +1], -1: [edge for edge in all_edges if edge[3] == -1]}
    for x, y1, y2, side in wide_edges:
        for other_x, other_y1, other_y2, _ in by_side[-side]:
            gap = (other_x - x) if side == -1 else (x - other_x)
            if gap <= 0 or gap >= space:
                continue
            overlap = min(y2, other_y2) - max(y1, other_y1)
            if overlap > run:
                found.append((gap, overlap, x, other_x, max(y1, other_y1), min(y2, other_y2)))
    return found


def nearest_spacing(edges, run):
    # find the smallest gap between facing edges that run side by side for more than run
    best = None
    rights = [edge for edge in edges if edge[3] == -1]
    lefts = [edge for edge in edges if edge[3] == +1]
    for x, y1, y2, _ in rights:
        for other_x, other_y1, other_y2, _ in lefts:
            if other_x > x and min(y2, other_y2) - max(y1, other_y1) > run:
                gap = other_x - x
                best = gap if best is None else min(best, gap)
    return best


def check_database(database, work, dbu_out):
    shapes_path = os.path.join(work, "topmetal2_shapes.txt")
    tcl_path = os.path.join(work, "topmetal2_dump.tcl")
    if os.path.exists(shapes_path):
        os.remove(shapes_path)
    with open(tcl_path, "w") as handle:
        handle.write(DUMP_TCL.format(database=os.path.abspath(database), shapes=shapes_path))
    print(f"topmetal2_spacing: reading TopMetal2 shapes from {database}")
    result = subprocess.run(["openroad", "-exit", "-no_splash", tcl_path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        fail(f"openroad could not read {database}")
    try:
        with open(shapes_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no shape dump: {error}")
    if not lines or lines[-1] != "end" or not lines[0].startswith("dbu "):
        fail("the shape dump is incomplete")
    dbu = int(lines[0].split()[1])
    rectangles = []
    kinds = {}
    for line in lines[1:-1]:
        kind, _, *numbers = line.split()
        rectangles.append(tuple(int(value) for value in numbers))
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind.replace('_', ' ')}" for kind, count in sorted(kinds.items()))
    print(f"topmetal2_spacing: database: {len(rectangles)} TopMetal2 rectangles ({summary or 'none'})")
    dbu_out.append(dbu)
    return rectangles, dbu


def judge(rectangles, dbu, source):
    half = round(WIDE_UM / 2 * dbu)
    space = round(SPACE_UM * dbu)
    run = round(RUN_UM * dbu)
    wide = opening(rectangles, half)
    wide_bands = union_bands(wide)
    print(f"topmetal2_spacing: {source}: {len(wide_bands)} band(s) of TopMetal2 wider than {WIDE_UM} um")
    misses = []
    for flip in (False, True):
        metal = transpose(rectangles) if flip else rectangles
        wide_part = transpose(wide) if flip else wide
        all_edges = vertical_edges(metal)
        pairs = facing_pairs(vertical_edges(wide_part), all_edges, space, run) if wide_part else []
        nearest = nearest_spacing(all_edges, run)
        direction = "horizontal" if flip else "vertical"
        if nearest is None:
            print(f"topmetal2_spacing: {source}: no lines side by side over {RUN_UM} um between {direction} lines")
        else:
            print(f"topmetal2_spacing: {source}: nearest lines side by side over {RUN_UM} um between"
                  f" {direction} lines: {nearest / dbu:.2f} um apart")
        for gap, overlap, x, other_x, low, high in pairs:
            if flip:
                where = f"y = {x / dbu:.2f} and {other_x / dbu:.2f} um, x = {low / dbu:.2f} to {high / dbu:.2f} um"
            else:
                where = f"x = {x / dbu:.2f} and {other_x / dbu:.2f} um, y = {low / dbu:.2f} to {high / dbu:.2f} um"
            misses.append(f"{gap / dbu:.2f} um over {overlap / dbu:.1f} um at {where}")
    for miss in misses[:20]:
        print(f"topmetal2_spacing: {source}: FAIL {miss}")
    if not misses:
        print(f"topmetal2_spacing: {source}: ok, no line within {SPACE_UM} um of a line wider than {WIDE_UM} um"
              f" over more than {RUN_UM} um")
    return len(misses)


def check_gds(path):
    # derive the wide lines as the kit deck does, on the drawn TopMetal2 outside inductors
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the GDS needs the klayout module: run with $PYTHON_EXE")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    print(f"topmetal2_spacing: reading {path}")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*GDS_TOPMETAL2)))
    inductor = kdb.Region(top.begin_shapes_rec(layout.layer(*GDS_INDUCTOR)))
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = (metal - inductor).sized(-half).sized(half)

    # Measure without shielding. With it, as the deck runs, a wide line's own wide part hides it,
    # so two wide lines 3 um apart pass.
    errors = metal.separation_check(wide, round(SPACE_UM / layout.dbu), False, kdb.Region.Euclidian, None,
                                    round(RUN_UM / layout.dbu) + 1, None, False)
    print(f"topmetal2_spacing: GDS {top.name}: {metal.merged().count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um")
    for pair in list(errors.each())[:20]:
        box = pair.bbox()
        print(f"topmetal2_spacing: GDS: FAIL {pair.distance() * layout.dbu:.2f} um at"
              f" ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to"
              f" ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    if errors.count() == 0:
        print(f"topmetal2_spacing: GDS: ok, no line within {SPACE_UM} um of a line wider than {WIDE_UM} um"
              f" over more than {RUN_UM} um")
    return errors.count()


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing next to lines wider than 5 um (TM2.bR).")
    parser.add_argument("--database", help="OpenROAD database")
    parser.add_argument("--gds", help="GDS of the same layout, read with the klayout module")
    parser.add_argument("--work", default="build/checks/topmetal2")
    args = parser.parse_args()
    if not args.database and not args.gds:
        fail("give --database, --gds or both")
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    misses = 0
    if args.database:
        if not os.path.isfile(args.database):
            fail(f"cannot read {args.database}")
        rectangles, dbu = check_database(args.database, args.work, [])
        if not rectangles:
            fail("no TopMetal2 shape in the database, so the grid is missing or unread")
        misses += judge(rectangles, dbu, "database")
    if args.gds:
        misses += check_gds(args.gds)
    print(f"topmetal2_spacing: total {time.time() - start:.1f} s")
    if misses:
        fail(f"{misses} spacing violation(s) next to wide TopMetal2")
    print("topmetal2_spacing: PASS")


if __name__ == "__main__":
    main()
