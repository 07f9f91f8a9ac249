import os
import re
import sys

import odb

MAX_CHANNEL_UM = 10.0
MIN_PLANE_ROOM_UM = 10.0
MIN_HALO_UM = 1.0
ROUTING_LAYERS = ("M2", "M7")
SPINE_REACH_UM = 10.0
SPINE_DEPTH_UM = 15.0


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def tile_number(tile):
    number = 0
    for bit in range(3):
        iterm = tile.findITerm(f"tile_id[{bit}]")
        net = iterm.getNet() if iterm else None
        level = None
        for other in net.getITerms() if net else []:
            master = other.getInst().getMaster().getName()
            if master.startswith("TIEHI"):
                level = 1
            elif master.startswith("TIELO"):
                level = 0
        if level is None:
            return None
        number |= level << bit
    return number


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python scripts/check_top_floorplan.py DATABASE CONFIG")
        return 2
    database, config = sys.argv[1:]
    for path in (database, config):
        if not os.path.isfile(path):
            print(f"FAIL {path} does not exist")
            return 1
    settings = read_config(config)
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None:
        print(f"FAIL cannot read {database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    failures = []

    def um(value):
        return value / dbu

    # TILES
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "hsr_tile"]
    planes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x34"]
    if len(tiles) != 8:
        failures.append(f"expected 8 hsr_tile instances, found {len(tiles)}")
    numbered = {}
    for tile in tiles:
        number = tile_number(tile)
        if number is None:
            failures.append(f"{tile.getName()}: tile_id is not tied")
            continue
        numbered[number] = tile
    columns = {0: [], 1: []}
    for number, tile in sorted(numbered.items()):
        column = number // 4
        wanted = "MY" if column == 0 else "R0"
        if tile.getOrient() != wanted:
            failures.append(f"tile {number} ({tile.getName()}) is {tile.getOrient()}, the {'left' if column == 0 else 'right'} column must be {wanted}")
        columns[column].append(tile)
    for column, members in columns.items():
        ys = [tile.getBBox().yMin() for tile in members]
        if ys != sorted(ys):
            failures.append(f"{'left' if column == 0 else 'right'} column does not run from south to north in tile order")
        for lower, upper in zip(members, members[1:]):
            gap = um(upper.getBBox().yMin() - lower.getBBox().yMax())
            if not 0 < gap <= MAX_CHANNEL_UM:
                failures.append(f"channel above {lower.getName()} is {gap:.3f} um, must be over 0 and at most {MAX_CHANNEL_UM} um")
        xs = {tile.getBBox().xMin() for tile in members}
        if len(xs) > 1:
            failures.append(f"{'left' if column == 0 else 'right'} column is not aligned in x")
    if columns[0] and columns[1]:
        left_edge = max(tile.getBBox().xMax() for tile in columns[0])
        right_edge = min(tile.getBBox().xMin() for tile in columns[1])
        channel = um(right_edge - left_edge)
        if not 0 < channel <= MAX_CHANNEL_UM:
            failures.append(f"centre channel is {channel:.3f} um, must be over 0 and at most {MAX_CHANNEL_UM} um")
    strip_top = min((tile.getBBox().yMin() for tile in tiles), default=die.yMax())

    # PLANES
    if len(planes) != 4:
        failures.append(f"expected 4 fakeram7_256x34 instances, found {len(planes)}")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for plane in planes:
        box = plane.getBBox()
        name = plane.getName()
        if plane.getOrient() not in ("R0", "MX"):
            failures.append(f"{name} is {plane.getOrient()}, its pins must face west (R0 or MX)")
        if box.yMax() > strip_top:
            failures.append(f"{name} reaches above the south strip")
        halo = plane.getHalo()
        if halo is None:
            failures.append(f"{name} has no halo")
            continue
        sides = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
        if min(sides) < MIN_HALO_UM * dbu:
            failures.append(f"{name} halo {[um(side) for side in sides]} um is under {MIN_HALO_UM} um")
        keepout = (box.xMin() - sides[0], box.yMin() - sides[1], box.xMax() + sides[2], box.yMax() + sides[3])
        for cell in cells:
            cell_box = cell.getBBox()
            if cell_box.xMax() > keepout[0] and cell_box.xMin() < keepout[2] and cell_box.yMax() > keepout[1] and cell_box.yMin() < keepout[3]:
                failures.append(f"{cell.getName()} lies in the halo of {name}")
                break
        room_x0 = box.xMin() - MIN_PLANE_ROOM_UM * dbu
        for other in tiles + planes:
            if other is plane:
                continue
            other_box = other.getBBox()
            if other_box.xMax() > room_x0 and other_box.xMin() < box.xMin() and other_box.yMax() > box.yMin() and other_box.yMin() < box.yMax():
                failures.append(f"{other.getName()} is within {MIN_PLANE_ROOM_UM} um west of {name}'s pins")

    # SPINE
    if columns[0] and columns[1]:
        foot = (left_edge - SPINE_REACH_UM * dbu, strip_top - SPINE_DEPTH_UM * dbu, right_edge + SPINE_REACH_UM * dbu, strip_top)
        spine = [inst for inst in block.getInsts() if inst.getName().startswith("u_spine/")]
        if not spine:
            failures.append("no spine register cells (u_spine/) found")
        for inst in spine:
            x, y = inst.getLocation()
            if not (foot[0] <= x <= foot[2] and foot[1] <= y <= foot[3]):
                failures.append(f"spine cell {inst.getName()} at ({um(x):.2f}, {um(y):.2f}) um is not at the foot of the centre channel")
                break

    # PINS
    def edge_of(bterm):
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.xMin() <= die.xMin():
                return "west"
            if box.xMax() >= die.xMax():
                return "east"
            if box.yMin() <= die.yMin():
                return "south"
            if box.yMax() >= die.yMax():
                return "north"
        return None

    top_layer_number = None
    for layer in db.getTech().getLayers():
        if layer.getName() == ROUTING_LAYERS[1]:
            top_layer_number = layer.getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name.startswith("prim_"):
            wanted = "west"
        elif name.startswith(("disp_", "depth_")):
            wanted = "east"
        else:
            wanted = "south"
        edge = edge_of(bterm)
        if edge != wanted:
            failures.append(f"pin {name} is on the {edge or 'no'} edge, must be on the {wanted}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_layer_number:
                    failures.append(f"pin {name} is on {box.getTechLayer().getName()}, above {ROUTING_LAYERS[1]}")

    # ROUTING LAYERS
    for key, wanted in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        if settings.get(key) != wanted:
            failures.append(f"{config}: {key} is {settings.get(key)}, must be {wanted}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_top_floorplan: {len(failures)} failures in {database}")
        return 1
    print(f"check_top_floorplan: {database} passes")
    return 0


# openroad -python reports sys.exit as an error, so the status is passed straight to the OS.
status = main()
sys.stdout.flush()
os._exit(status)
