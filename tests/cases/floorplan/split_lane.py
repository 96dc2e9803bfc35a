# One block of lane 3 swapped with one of lane 12.
exec(open("constraints/floorplan.py").read())
first = ctx.cells["core.lanes[3].slice.buffer.x9.columns[5].block"]
second = ctx.cells["core.lanes[12].slice.buffer.x9.columns[5].block"]
first_bel = str(first.attrs["BEL"])
first.setAttr("BEL", str(second.attrs["BEL"]))
second.setAttr("BEL", first_bel)
