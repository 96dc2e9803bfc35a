# Lane 1 put on the sites of lane 0.
exec(open("constraints/floorplan.py").read())
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("core.lanes[1]."):
        partner = ctx.cells[name.replace("core.lanes[1].", "core.lanes[0].")]
        cell.setAttr("BEL", str(partner.attrs["BEL"]))
