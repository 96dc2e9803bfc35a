# Block RAM sites of the engine out of context, run by nextpnr before placement (--pre-place).
#
# The static placer leaves two of the six DP16KD overlapping for good when
# they are free, so the entry copies are bound to the sites that the design
# floorplan gives them: copy a left of the middle of the second block RAM
# row, c right of it, and b in the third row.

import re

# BLOCK RAM SITES
rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
sites = [[entry[2] for entry in sorted(rows[y])] for y in sorted(rows)]
assert len(sites) == 4 and all(len(row) >= 48 for row in sites), "unexpected block RAM rows"

middle = len(sites[0]) // 2
copy_place = {
    "track_copy_a": (1, middle - 6),
    "track_copy_b": (2, middle - 4),
    "track_copy_c": (1, middle + 4),
}

# BINDING
placed = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    found = re.match(r"(track_copy_[abc])\.columns\[(\d+)\]\.", name)
    assert found, "block RAM outside the engine copies: " + name
    row, first = copy_place[found.group(1)]
    cell.setAttr("BEL", str(sites[row][first + int(found.group(2))]))
    placed += 1

assert placed == 6, "expected six engine block RAMs, found %d" % placed
print("ooc floorplan: %d block RAMs placed" % placed)
