# Macros, keep-out, regions and pins
import os

import odb
import openroad

results = os.environ["RESULTS_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{results}/2_1_floorplan_outline.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return int(round(value * dbu))


def snap_down(value, pitch):
    return value - value % pitch


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"placed {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})"
          f" to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")


# Place the channel SRAMs in one row on the north edge
# Each pair faces its pins (left edge in R0) across a channel, and the pairs abut back to back.
channel = instances_of("fakeram_256x128")
assert len(channel) == 4, "expected four channel SRAMs"
width = channel[0].getMaster().getWidth()
height = channel[0].getMaster().getHeight()
gap = um(float(os.environ["MACRO_CHANNEL"]))
x = core.xMin()
y = core.yMax() - height
for index, inst in enumerate(channel):
    place(inst, x, y, "MY" if index % 2 == 0 else "R0")
    x += width + (gap if index % 2 == 0 else 0)
row_south = y

# Place the correlation and conflict SRAMs in a column on the east edge, below the keep-out
# The column top sits on an M4 track (48 nm grid), so it starts up to 0.16 um below the keep-out.
# The SRAMs stand one supply pitch (0.768 um) apart. Abutted, the lowest output pin of each upper SRAM
# (rd_out[0], 48 nm above its edge) is closer to the lower SRAM's M4 obstruction than the spacing rule allows.
keepout = um(float(os.environ["KEEPOUT_SIZE"]))
column = instances_of("fakeram_256x64") + instances_of("fakeram7_128x64")
assert len(column) == 3, "expected two correlation SRAMs and one conflict SRAM"
column_gap = um(float(os.environ["MACRO_COLUMN_GAP"]))
top = snap_down(core.yMax() - keepout, um(0.048))
for inst in column:
    master = inst.getMaster()
    place(inst, core.xMax() - master.getWidth(), top - master.getHeight(), "R0")
    top -= master.getHeight() + column_gap
column_west = core.xMax() - column[0].getMaster().getWidth()
column_south = top + column_gap

# Reserve the keep-out: no rows, no placement, no routing on M1 to M4
keepout_box = (core.xMax() - keepout, core.yMax() - keepout, core.xMax(), core.yMax())
odb.dbBlockage_create(block, *keepout_box)
for name in ("M1", "M2", "M3", "M4"):
    odb.dbObstruction_create(block, block.getTech().findLayer(name), *keepout_box)
row_cut_south = snap_down(core.yMax() - keepout, um(0.048))
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= row_cut_south or box.xMax() <= keepout_box[0]:
        continue
    site = row.getSite()
    sites = (keepout_box[0] - box.xMin()) // site.getWidth()
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    odb.dbRow.destroy(row)
    odb.dbRow_create(block, name, site, origin[0], origin[1], orient, "HORIZONTAL", sites, site.getWidth())
print(f"keep-out ({keepout_box[0] / dbu:.3f}, {keepout_box[1] / dbu:.3f}) to "
      f"({keepout_box[2] / dbu:.3f}, {keepout_box[3] / dbu:.3f})")

# Read the instance paths of the units
modules = {}
with open(f"{results}/1_synth.modules") as module_map:
    for line in module_map:
        module, path = line.split()
        modules.setdefault(module, []).append(path)


def cells_under(path):
    prefix = path + "."
    return [inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(prefix)]


# Fence the register file in the centre, under the SRAM row
# The region is square, sized from the cells and their scan growth, centred between the west edge and the SRAM column.
regfile_cells = [inst for path in modules[os.environ["REGFILE_MODULE"]] for inst in cells_under(path)]
regfile_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in regfile_cells)
flops = sum(1 for inst in regfile_cells if inst.getMaster().getName().startswith("DFFHQN"))
scan_growth = flops * (0.3645 - 0.2916) * dbu * dbu
side = int(((regfile_area + scan_growth) / float(os.environ["REGFILE_DENSITY"])) ** 0.5)
side = snap_down(side, um(0.27 * 4))
centre = (core.xMin() + column_west) // 2
halo = um(float(os.environ["MACRO_ROW_HALO"]))
region_box = (snap_down(centre - side // 2, um(0.054)), row_south - halo - side,
              snap_down(centre - side // 2, um(0.054)) + side, row_south - halo)
region = odb.dbRegion_create(block, "regfile")
# Set the fence type through Tcl, since the Python binding of the region type crashes
design.evalTclString("[[ord::get_db_block] findRegion regfile] setRegionType EXCLUSIVE")
odb.dbBox_create(region, *region_box)
group = odb.dbGroup_create(region, "regfile")
for inst in regfile_cells:
    group.addInst(inst)
print(f"register file region ({region_box[0] / dbu:.3f}, {region_box[1] / dbu:.3f}) to "
      f"({region_box[2] / dbu:.3f}, {region_box[3] / dbu:.3f}), {len(regfile_cells)} cells, "
      f"{100.0 * (regfile_area + scan_growth) / side / side:.1f}% full after scan")


# Place pins along an edge segment, evenly spaced, on the layer's tracks
def place_pins(names, edge, start, end, layer):
    step = (end - start) / (len(names) + 1)
    for index, name in enumerate(names):
        offset = (start + step * (index + 1)) / dbu
        if edge == "west":
            location = (die.xMin() / dbu + 0.25, offset)
            size = (0.5, 0.024)
        elif edge == "east":
            location = (die.xMax() / dbu - 0.25, offset)
            size = (0.5, 0.024)
        else:
            location = (offset, die.yMin() / dbu + 0.25)
            size = (0.024, 0.5)
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
                             f" -pin_size {{{size[0]} {size[1]}}} -placed_status")


def bus(name, width, descending=False):
    bits = [f"{name}[{bit}]" for bit in range(width)]
    return bits[::-1] if descending else bits


vertical_layer = os.environ["PIN_LAYER_VERTICAL_EDGE"]
horizontal_layer = os.environ["PIN_LAYER_HORIZONTAL_EDGE"]

# Place the channel stream on the west edge, below the SRAM row
channel_pins = bus("s_axis_ch_tdata", 64, True) + bus("s_axis_ch_tuser", 16, True) + \
    ["s_axis_ch_tlast", "s_axis_ch_tvalid", "s_axis_ch_tready"]
place_pins(channel_pins, "west", core.yMin(), row_south - halo, vertical_layer)

# Place the group stream on the east edge, below the SRAM column
group_pins = bus("m_axis_grp_tdata", 32, True) + ["m_axis_grp_tlast", "m_axis_grp_tvalid", "m_axis_grp_tready"]
place_pins(group_pins, "east", core.yMin(), column_south - halo, vertical_layer)

# Place APB, clocks, resets and scan on the south edge, clocks in the middle
south_pins = ["scan_en"] + bus("scan_in", 9) + bus("apb_paddr", 12) + ["apb_psel", "apb_penable", "apb_pwrite"] + \
    bus("apb_pwdata", 32) + ["pclk", "presetn", "clk", "rst_n"] + bus("apb_prdata", 32) + \
    ["apb_pready", "apb_pslverr"] + bus("scan_out", 9)
place_pins(south_pins, "south", core.xMin(), core.xMax(), horizontal_layer)

# Refuse a port left unplaced
unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
assert not unplaced, f"ports without a pin: {unplaced}"

design.writeDb(f"{results}/2_1_floorplan_macros.odb")
print("floorplan written")
