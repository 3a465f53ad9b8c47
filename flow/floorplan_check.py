ctx.pack()
exec(open("flow/floorplan.py").read())
