"""Nets of an edited, routed partition whose wires would stop the incremental
detailed route with DRT-1231.

Run inside OpenROAD's Python: openroad -python eco_access_risk.py DB OUT.

The router fails with DRT-1231 when a worker holds a pin, reached through
the pin's wire, but none of the pin's access points. Workers are cut on the
global-routing cell grid. A pin with a Metal2 shape, such as the scan input
of the scan flop, may be joined by a wire anywhere along that shape, away
from its access point; when a grid line runs between the joint and the
access point, a search-and-repair iteration that rips up that region stops.
On the clean run's base each route round stopped on one such scan input.

For every routed signal net, each point of its wire that lies on a shape of
one of its pins is compared with the pin's preferred access point. A net
with a joint in another grid cell than the access point is written to OUT,
one name a line, so that its wires can be destroyed with the touched nets'.
A pin without a preferred access point also counts. The script fails when
the database has no grid or no routed net.
"""

import bisect
import sys

import odb
from openroad import Design, Tech


# The cells' pins lie on Metal1, where the router joins them only by a via
# at an access point; a joint on a higher shape of a pin can lie anywhere
# along it.
PIN_LAYER = "M1"


def cell_index(lines, value):
    return bisect.bisect_right(lines, value) - 1


def wire_points(wire):
    """(layer name, x, y) of every point and via of a wire."""
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.append((layer, x, y))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = decoder.getPoint()[:2]
            points.append((via.getBottomLayer().getName(), x, y))
            points.append((via.getTopLayer().getName(), x, y))
            layer = decoder.getLayer().getName()
    return points


def pin_shapes(iterm):
    inst = iterm.getInst()
    transform = inst.getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            x0, x1 = sorted(corner.x() for corner in corners)
            y0, y1 = sorted(corner.y() for corner in corners)
            shapes.append((layer.getName(), (x0, y0, x1, y1)))
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python eco_access_risk.py DB OUT")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("eco_access_risk: the database has no global-routing grid")
    xs = sorted(grid.getGridX())
    ys = sorted(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        sys.exit("eco_access_risk: empty global-routing grid")

    routed = 0
    joints = 0
    risky = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        routed += 1
        points = wire_points(net.getWire())
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getType() != "CORE":
                continue
            aps = iterm.getPrefAccessPoints()
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            if not aps:
                risky.setdefault(net.getName(), name + " has no preferred access point")
                continue
            transform = iterm.getInst().getTransform()
            ap_cells = set()
            for ap in aps:
                point = odb.Point(*ap.getPoint()[:2])
                transform.apply(point)
                ap_cells.add((cell_index(xs, point.x()), cell_index(ys, point.y())))
            for layer, rect in pin_shapes(iterm):
                if layer == PIN_LAYER:
                    continue
                for point_layer, x, y in points:
                    if point_layer != layer or not (rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]):
                        continue
                    joints += 1
                    cell = (cell_index(xs, x), cell_index(ys, y))
                    if cell not in ap_cells:
                        risky.setdefault(net.getName(), f"{name} joined at ({x} {y}) on {layer}")
    if routed == 0:
        sys.exit("eco_access_risk: no routed signal net")
    with open(sys.argv[2], "w") as out:
        for net in sorted(risky):
            out.write(net + "\n")
    print(f"eco_access_risk: {routed} routed nets, {joints} wire joints on pins, "
          f"{len(risky)} nets joined across a grid line from the access point")
    for net in sorted(risky)[:20]:
        print(f"  {net}: {risky[net]}")


main()
