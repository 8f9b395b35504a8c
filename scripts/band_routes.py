# Transform macro routes inside the band
import argparse
import sys

import odb

TRANSFORM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def fail(message):
    print(f"band_routes: FAIL ({message})")
    sys.exit(1)


def wire_heights(wire):
    heights = []
    if wire is None:
        return heights
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return heights
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            heights.append(decoder.getPoint()[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="um taken off each side of the band")
    args = parser.parse_args()

    # read the routed database
    print(f"band_routes: reading {args.database}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.database)
    except Exception as error:
        fail(f"cannot read {args.database}: {error}")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{args.database} holds no design")
    units = block.getDbUnitsPerMicron()

    # the band runs from the lowest to the highest transform macro edge
    transforms = [inst for inst in block.getInsts() if inst.getMaster().getName() == TRANSFORM_MASTER]
    if len(transforms) != 4:
        fail(f"{len(transforms)} transform macros, 4 expected")
    low = min(inst.getBBox().yMin() for inst in transforms) / units + args.margin
    high = max(inst.getBBox().yMax() for inst in transforms) / units - args.margin
    print(f"band_routes: band from y = {low:.1f} to {high:.1f} um")

    # every signal net on a transform macro pin, by the box of its routed wire
    nets = {}
    for inst in transforms:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            # unread macro outputs have a net with one pin and no wire
            if net is None or net.getSigType() != "SIGNAL":
                continue
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                nets[net.getName()] = net
    outside = []
    for name, net in sorted(nets.items()):
        heights = wire_heights(net.getWire())
        if not heights:
            outside.append(f"{name} (not routed)")
            continue
        bottom, top = min(heights) / units, max(heights) / units
        if bottom < low - 1e-3 or top > high + 1e-3:
            outside.append(f"{name} (y {bottom:.1f} to {top:.1f})")
    print(f"band_routes: {len(nets)} routed nets on transform macro pins, {len(outside)} leave the band")
    for line in outside[:10]:
        print(f"band_routes:   {line}")
    if not nets or outside:
        fail(f"{len(outside)} nets leave the band")
    print("band_routes: PASS")


if __name__ == "__main__":
    main()
