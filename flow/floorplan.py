import re

DSP_ROWS = (10, 34, 58)
UPPER_EBR_ROWS = (22, 46)
LOWER_EBR_ROWS = (70, 82)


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


def assign(kind, prefix, rows, first_x, last_x):
    group = sorted(((name, cell) for name, cell in blocks[kind]
                    if name not in placed and name.startswith(prefix)), key=lambda item: natural_key(item[0]))
    if not group:
        raise RuntimeError(f"floorplan: no {kind} named {prefix}*")
    free = [site for site in sites[kind]
            if site[3] not in taken_sites and site[1] in rows and first_x <= site[0] <= last_x]
    if len(free) < len(group):
        raise RuntimeError(f"floorplan: {prefix}* needs {len(group)} {kind} sites, {len(free)} are free")
    chosen = sorted(free[:len(group)])
    for (name, cell), site in zip(group, chosen):
        cell.setAttr("BEL", site[3])
        taken_sites.add(site[3])
        placed.add(name)
    columns = [site[0] for site in chosen]
    print(f"floorplan: {len(group):3d} {kind:10s} {prefix}* at x {min(columns)} to {max(columns)}")


# Only the block RAMs and multipliers are fixed, and the placer gathers each
# unit's logic around its own. Left free, the static placer spread the IDFT's
# multipliers over the whole width of the die and router2 did not converge.
# Each group takes the free sites of its rows column by column from the left,
# and a group that the netlist does not hold is skipped. The IDFT's groups
# are named for the image's prime-factor IDFT and for the rebuilt one.
OLD_IDFT_UNITS = ["core.transform.first."] + [f"core.transform.g_unit[{unit}]." for unit in range(1, 7)]
REBUILT_IDFT = [f"core.transform.g_position[{position}]." for position in range(1, 8)] + \
               ["core.transform.combine.", "core.transform.reorder."]


def assign_present(kind, prefixes, rows, first_x, last_x):
    for prefix in prefixes:
        if any(name.startswith(prefix) and name not in placed for name, _ in blocks[kind]):
            assign(kind, prefix, rows, first_x, last_x)


# MULTIPLIERS
# The IDFT's stages run left to right over the upper two DSP rows, and the
# demapper takes the right of all three.
assign_present("MULT18X18D", OLD_IDFT_UNITS + REBUILT_IDFT + ["core.transform."], DSP_ROWS[:2], 0, 84)
assign("MULT18X18D", "core.demapper.", DSP_ROWS, 85, 125)

# UPPER BLOCK RAM ROWS
# Receiver and walker tables at the left, then the IDFT's memories in the
# order that the data passes them, and the bypass buffer at the right.
OLD_IDFT_MEMORIES = ["core.transform.input_", "core.transform.first.", "core.transform.plan_rom",
                     "core.transform.g_unit[1].", "core.transform.g_twiddles[0].", "core.transform.g_unit[2].",
                     "core.transform.g_unit[3].", "core.transform.g_twiddles[1].", "core.transform.g_unit[4].",
                     "core.transform.g_unit[5].", "core.transform.g_twiddles[2].", "core.transform.g_unit[6].",
                     "core.transform.output_"]
assign("DP16KD", "core.rx.", UPPER_EBR_ROWS, 0, 80)
assign("DP16KD", "core.walk.", UPPER_EBR_ROWS, 0, 80)
assign_present("DP16KD", OLD_IDFT_MEMORIES + REBUILT_IDFT + ["core.transform.", "core.store.links"],
               UPPER_EBR_ROWS, 0, 80)
assign("DP16KD", "core.merge.", UPPER_EBR_ROWS, 81, 125)

# LOWER BLOCK RAM ROWS
# The store's 96 pages, then its LLR FIFO and free list at the right.
assign("DP16KD", "core.store.pages.", LOWER_EBR_ROWS, 0, 125)
assign("DP16KD", "core.store.", LOWER_EBR_ROWS, 0, 125)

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

# RECEIVER REGISTERS
# The receiver's reset registers and its lanes' arrival flags each have a
# set or reset term of their own, and a tile takes only two, so the placer
# left them 30 to 70 columns from the receiver, next to other units' spare
# tiles. Each takes a tile of its own beside the rx clock buffer.
receiver_flops = sorted((name for name, cell in cells.items()
                         if cell.type == "TRELLIS_FF"
                         and re.match(r"core\.rx\.(\w+_reset|arrived)_TRELLIS_FF", name)), key=natural_key)
if len(receiver_flops) < 4:
    raise RuntimeError(f"floorplan: expected the receiver's reset and arrival flip-flops, found {receiver_flops}")
rx_buffer = cells.get("$gbuf$clk_rx")
if rx_buffer is None or rx_buffer.bel is None:
    raise RuntimeError("floorplan: the rx clock buffer $gbuf$clk_rx is not placed")
rx_anchor = ctx.getBelLocation(rx_buffer.bel)
for flop in receiver_flops:
    free = [site for site in slice_flops if site[3] not in taken_sites and site[:2] not in taken_tiles]
    site = min(free, key=lambda site: (abs(site[0] - rx_anchor.x - 4) + abs(site[1] - rx_anchor.y - 4), site))
    cells[flop].setAttr("BEL", site[3])
    taken_sites.add(site[3])
    taken_tiles.add(site[:2])
print(f"floorplan: {len(receiver_flops)} receiver flip-flops in tiles of their own next to $gbuf$clk_rx")

unplaced = [name for kind in blocks for name, _ in blocks[kind] if name not in placed]
if unplaced:
    raise RuntimeError(f"floorplan: {len(unplaced)} block RAMs or multipliers have no site, such as {unplaced[:3]}")
