import re

DSP_ROWS = (10, 34, 58)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Sites of the hard blocks, and the first flip-flop of every slice
sites = {"DP16KD": [], "MULT18X18D": []}
slice_flops = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind in sites:
        sites[kind].append((location.x, location.y, location.z, str(bel)))
    elif kind == "TRELLIS_FF" and str(bel).endswith(".FF0"):
        slice_flops.append((location.x, location.y, location.z, str(bel)))
for kind in sites:
    sites[kind].sort()

cells = {}
blocks = {kind: [] for kind in sites}
for name, cell in ctx.cells:
    cells[name] = cell
    if cell.type in blocks:
        blocks[cell.type].append((name, cell))

taken_sites = set()
placed = set()

EBR_ROWS = (22, 46, 70, 82)
EBR_COLUMNS = sorted({site[0] for site in sites["DP16KD"]})
# The store's pages take the right 24 columns of every block RAM row, beside
# the store's reader and the framer at the transmit banks on the right edge.
PAGE_EDGE = EBR_COLUMNS[-24]


def group_of(kind, prefix):
    return sorted(((name, cell) for name, cell in blocks[kind]
                   if name not in placed and name.startswith(prefix)), key=lambda item: natural_key(item[0]))


def assign(kind, prefixes, regions, required=True):
    """Give each named group the next free sites of the regions, column by column from the left."""
    free = []
    for rows, first_x, last_x in regions:
        free += sorted(site for site in sites[kind]
                       if site[1] in rows and first_x <= site[0] <= last_x)
    for prefix in prefixes:
        group = group_of(kind, prefix)
        if not group:
            if required:
                raise RuntimeError(f"floorplan: no {kind} named {prefix}*")
            continue
        chosen = [site for site in free if site[3] not in taken_sites][:len(group)]
        if len(chosen) < len(group):
            raise RuntimeError(f"floorplan: {prefix}* needs {len(group)} {kind} sites, {len(chosen)} are free")
        for (name, cell), site in zip(group, chosen):
            cell.setAttr("BEL", site[3])
            taken_sites.add(site[3])
            placed.add(name)
        columns = [site[0] for site in chosen]
        rows = sorted({site[1] for site in chosen})
        print(f"floorplan: {len(group):3d} {kind:10s} {prefix}* at x {min(columns)} to {max(columns)}, rows {rows}")


# Only the block RAMs and multipliers are fixed, and the placer gathers each
# unit's logic around its own. Left free, the static placer spread the IDFT's
# multipliers over the whole width of the die and router2 did not converge.
# The units follow the data from the receive bank on the left edge to the
# transmit banks on the right edge.
IDFT_ORDER = [f"core.transform.g_position[{position}]." for position in range(1, 8)] + \
             ["core.transform.combine.", "core.transform.reorder.", "core.transform."]

# MULTIPLIERS
# The IDFT's positions run left to right over the upper two DSP rows, and the
# demapper takes the middle of the third, below the bypass buffer and the
# store's write side.
assign("MULT18X18D", IDFT_ORDER, [(DSP_ROWS[:2], 0, 84)], required=False)
assign("MULT18X18D", ["core.demapper."], [(DSP_ROWS[2:], 16, 125), (DSP_ROWS[:2], 85, 125)])

# BLOCK RAM
# Receiver and walker tables at the left of the upper rows, then the IDFT in
# data order, then the bypass buffer and the store's FIFOs and tables in the
# lower rows, and the pages at the right of all four rows.
left = [(EBR_ROWS[:2], 0, PAGE_EDGE - 1), (EBR_ROWS[2:], 0, PAGE_EDGE - 1)]
assign("DP16KD", ["core.store.pages."], [(EBR_ROWS, PAGE_EDGE, 125)])
assign("DP16KD", ["core.rx.", "core.walk."], left)
assign("DP16KD", IDFT_ORDER, left, required=False)
assign("DP16KD", ["core.merge.", "core.store.llr_fifo", "core.store."], left[1:] + left[:1], required=False)

# RESET LINES
# The register that feeds each global reset line takes the first flip-flop of
# a free slice next to the line's buffer, which the packer has placed. Each
# register gets a tile of its own, because the flip-flops of one tile cannot
# take clocks and set signals from four domains.
lines = sorted(name for name, cell in cells.items()
               if cell.type == "TRELLIS_FF" and re.match(r"core\.\w+_reset_line_TRELLIS_FF", name))
if len(lines) < 2:
    raise RuntimeError(f"floorplan: expected the core and walk reset-line flip-flops, found {lines}")
taken_tiles = set()
for flop in lines:
    buffer = flop.split("_reset_line")[0] + "_reset_buffer"
    if buffer not in cells or cells[buffer].bel is None:
        raise RuntimeError(f"floorplan: {flop} has no placed buffer {buffer}")
    anchor = ctx.getBelLocation(cells[buffer].bel)
    free = [site for site in slice_flops if site[3] not in taken_sites and site[:2] not in taken_tiles]
    site = min(free, key=lambda site: (abs(site[0] - anchor.x) + abs(site[1] - anchor.y), site))
    cells[flop].setAttr("BEL", site[3])
    taken_sites.add(site[3])
    taken_tiles.add(site[:2])
    print(f"floorplan: {flop} at {site[3]}, next to {buffer}")

unplaced = [name for kind in blocks for name, _ in blocks[kind] if name not in placed]
if unplaced:
    raise RuntimeError(f"floorplan: {len(unplaced)} block RAMs or multipliers have no site, such as {unplaced[:3]}")
