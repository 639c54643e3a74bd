import re

sites = {}
io_types = {}
with open("constraints/jolof.lpf") as handle:
    for line in handle:
        found = re.match(r'\s*LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if found:
            sites[found.group(1)] = found.group(2)
        found = re.match(r'\s*IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', line)
        if found:
            io_types[found.group(1)] = found.group(2)

# every pad of the wrapper takes its site from the pin plan
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    if name not in sites:
        raise RuntimeError(f"pad {name} has no site in constraints/jolof.lpf")
    cell.setAttr("LOC", sites[name])
    cell.setAttr("IO_TYPE", io_types.get(name, "LVCMOS33"))
    print(f"pad {name} at {sites[name]} {io_types.get(name, 'LVCMOS33')}")
