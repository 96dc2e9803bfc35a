# Block RAM floorplan, run by nextpnr before placement (--pre-place).
#
# The eight block RAMs of a lane buffer share every address and port-A data
# net, so they are placed side by side in one block RAM row, and the logic of
# the lane gathers around them. Left-side lanes take the left end of a row and
# right-side lanes the right end, four lanes to a row. The output FIFO sits in
# the middle, where the merge reads all sixteen buffers, and the record FIFO
# beside it on the side of the output pins, so that the transmitter's reads of
# both FIFOs stay short. The statistics RAM and the reply queue take the
# middle of the next row. The trigger queue and the monitors' level-2 words
# take the middle of the last row, which holds no shared memory otherwise. The
# engine's three entry copies sit in the two middle rows at the shared copy
# regions, copy a left of the output FIFO and c right of it, and b left of the
# statistics RAM, the free sites nearest its region.

import re

# BLOCK RAM SITES
rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
row_ys = sorted(rows)
sites = [[entry[2] for entry in sorted(rows[y])] for y in row_ys]
assert len(sites) == 4 and all(len(row) >= 48 for row in sites), "unexpected block RAM rows"

# LANE PLACES
# row, first site
lane_place = {}
for index in range(8):
    row = index // 2
    lane_place[index] = (row, 8 * (index % 2))
    lane_place[index + 8] = (row, len(sites[row]) - 16 + 8 * (index % 2))

middle = len(sites[0]) // 2
shared_place = {
    "core.output_fifo.fifo.memory": (1, middle - 4),
    "core.record_fifo.fifo.memory": (1, middle + 6),
    "core.monitors.ram": (2, middle + 2),
    "core.registers.replies": (2, middle + 4),
    "trigger_decoder.queue": (3, middle - 6),
    "core.monitors.level2": (3, middle + 2),
    "core.engine.track_copy_a": (1, middle - 6),
    "core.engine.track_copy_b": (2, middle - 4),
    "core.engine.track_copy_c": (1, middle + 4),
}

# BINDING
def column(name):
    found = re.search(r"(?:columns|halves)\[(\d+)\]", name)
    assert found, "block RAM without a column index: " + name
    return int(found.group(1))

placed = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    lane = re.match(r"core\.lanes\[(\d+)\]\.slice\.buffer\.", name)
    if lane:
        row, first = lane_place[int(lane.group(1))]
    else:
        owner = [key for key in shared_place if name.startswith(key + ".")]
        assert len(owner) == 1, "block RAM outside the floorplan: " + name
        row, first = shared_place[owner[0]]
    cell.setAttr("BEL", str(sites[row][first + column(name)]))
    placed += 1

print("floorplan: %d block RAMs placed" % placed)

# COPY REGIONS
# Every cell inside a triplicated copy (an instance named copy_a, write_copy_b
# and so on) is held in the region of its lane, or of the shared control, and
# copy letter. Other logic, the voters included, is left free.
# They are applied only when FLA_REGIONS is 1, because a placement with them
# does not yet route.
import os

regions = {}
held = {}
if os.environ.get("FLA_REGIONS", "0") == "1":
    regions = {}
    for line in open("constraints/regions.txt"):
        fields = line.split("#")[0].split()
        if fields:
            name, x0, y0, x1, y1 = fields
            regions[name] = (int(x0), int(y0), int(x1), int(y1))
            ctx.createRectangularRegion(name, int(x0), int(y0), int(x1), int(y1))

    # The elink datapath of lanes 2k and 2k + 1 is held with lane 2k.
    def copy_region(name):
        parts = name.split(".")
        for index, part in enumerate(parts[:-1]):
            found = re.fullmatch(r"(?:\w+_)?copy_([abc])", part)
            if found:
                lane = re.fullmatch(r"lanes\[(\d+)\]", parts[1]) if parts[0] == "core" else None
                pair = re.fullmatch(r"elink_pairs\[(\d+)\]", parts[1]) if parts[0] == "core" else None
                if lane:
                    unit = "lane" + lane.group(1)
                elif pair:
                    unit = "lane" + str(2 * int(pair.group(1)))
                else:
                    unit = "shared"
                return unit + "." + found.group(1)
        return None

    def port_net(cell, port):
        try:
            return cell.ports[port].net
        except (KeyError, IndexError):
            return None

    def carry_in(cell):
        carry = port_net(cell, "FCI")
        if carry is None or carry.driver.cell is None or carry.driver.cell.type != "TRELLIS_COMB":
            return None
        return carry.driver.cell

    def carry_chain(cell):
        while carry_in(cell) is not None:
            cell = carry_in(cell)
        chain = [cell]
        while port_net(cell, "FCO") is not None:
            carry = port_net(cell, "FCO")
            following = None
            for user in carry.users:
                if user.port == "FCI" and user.cell.type == "TRELLIS_COMB":
                    following = user.cell
            if following is None:
                break
            cell = following
            chain.append(cell)
        return chain

    # The packer puts a flip-flop in the same logic cell as the LUT on its DI
    # input, and for a shared next state that is one of the three copies. The
    # placers search for a cluster around its root, so the LUT (or its whole carry
    # chain) is held in that copy's region too, or the cluster may find no legal
    # place at all.
    held = {}
    followers = {}
    # Block RAMs of a copy keep the site bound above.
    for name, cell in ctx.cells:
        region = copy_region(name)
        if region is None or cell.type == "DP16KD":
            continue
        assert region in regions, "copy without a region: " + name
        ctx.constrainCellToRegion(name, region)
        held[region] = held.get(region, 0) + 1
        data = port_net(cell, "DI") if cell.type == "TRELLIS_FF" else None
        if data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB":
            driver = data.driver.cell
            pulled = carry_chain(driver) if carry_in(driver) or port_net(driver, "FCO") else [driver]
            for follower in pulled:
                if copy_region(follower.name) is None:
                    assert followers.get(follower.name, region) == region, "cluster in two regions: " + follower.name
                    followers[follower.name] = region

    for name, region in followers.items():
        ctx.constrainCellToRegion(name, region)

    # COPY PLACEMENT
    # Neither strict legaliser rips up a LUT and flip-flop pair that is already
    # placed, and a tile takes flip-flops of one clock and reset only, so copies
    # legalised after the free logic can find no legal site left in their region.
    # The copies are therefore bound here, packed by control set into the tiles of
    # their region nearest the block RAM row, and the placer starts with them in
    # place. They are bound fixed, because the refinement after legalisation swaps
    # a weakly bound cell out of its region when another cell takes its place.
    # Carry chains are left to the legaliser, which places them first.
    def control_set(cell):
        nets = tuple(port_net(cell, port).name if port_net(cell, port) else "" for port in ("CLK", "LSR", "CE"))
        return nets + tuple(str(cell.params[key]) if key in cell.params else "" for key in
                            ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR"))

    packed = False
    for _, cell in ctx.cells:
        packed = packed or cell.type == "TRELLIS_COMB"
    tiles = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            loc = ctx.getBelLocation(bel)
            tiles.setdefault((loc.x, loc.y), {}).setdefault(loc.z >> 2, {})[kind] = bel

    # Distributed RAM cells keep the slice their cluster gives them, so only
    # plain logic is bound by hand.
    def logic(cell):
        return "MODE" not in cell.params or str(cell.params["MODE"]) == "LOGIC"

    groups = {}
    loose = {}
    for name, cell in ctx.cells:
        region = copy_region(name)
        if region is None or not packed or cell.type == "DP16KD":
            continue
        if cell.type == "TRELLIS_COMB":
            if logic(cell):
                loose.setdefault(region, []).append(cell)
            continue
        if cell.type != "TRELLIS_FF":
            continue
        data = port_net(cell, "DI")
        partner = data.driver.cell if data is not None else None
        if partner is not None and partner.type != "TRELLIS_COMB":
            partner = None
        if partner is not None and (carry_in(partner) or port_net(partner, "FCO") or not logic(partner)):
            continue
        groups.setdefault(region, {}).setdefault(control_set(cell), []).append((cell, partner))

    bound = 0
    for region, sets in sorted(groups.items()):
        x0, y0, x1, y1 = regions[region]
        unit = region.split(".")[0]
        row_y = row_ys[lane_place[int(unit[4:])][0]] if unit != "shared" else row_ys[1]
        free = sorted((abs(y - row_y), abs(x - (x0 + x1) / 2), x, y) for (x, y) in tiles
                      if x0 <= x <= x1 and y0 <= y <= y1)
        free = [(x, y) for _, _, x, y in free]
        for key, members in sorted(sets.items(), key=lambda item: -len(item[1])):
            for start in range(0, len(members), 8):
                assert free, "region %s full" % region
                slots = tiles[free.pop(0)]
                for lc, (cell, partner) in zip(sorted(slots), members[start:start + 8]):
                    ctx.bindBel(slots[lc]["TRELLIS_FF"], cell, STRENGTH_FIXED)
                    if partner is not None:
                        ctx.bindBel(slots[lc]["TRELLIS_COMB"], partner, STRENGTH_FIXED)
                    bound += 1
        for cell in loose.get(region, []):
            if cell.bel is not None:
                continue
            for x, y in free:
                spare = [slot["TRELLIS_COMB"] for slot in tiles[(x, y)].values()
                         if ctx.checkBelAvail(slot["TRELLIS_COMB"])]
                if spare:
                    ctx.bindBel(spare[0], cell, STRENGTH_FIXED)
                    break

    print("floorplan: %d copy cells and %d cells of their clusters held in %d regions, %d copy flip-flops bound"
          % (sum(held.values()), len(followers), len(held), bound))
