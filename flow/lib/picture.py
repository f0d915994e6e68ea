import collections
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
by_unit = sys.argv[3:] == ["units"]
platform = os.environ["PLATFORM_DIR"]

sizes = {}
outputs = collections.defaultdict(set)
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
    master = None
    pin = None
    with open(f"{platform}/lef/{name}") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                outputs[master].add(pin)

# cells, pins and, for the unit picture, the connections of every net
units = 1000.0
cells = []
pins = []
nets = []
section = None
listing = False
with open(definition) as text:
    for line in text:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            left, bottom, right, upper = [float(n) / units for n in re.findall(r"-?\d+", line)]
        elif words[:1] in (["COMPONENTS"], ["PINS"]) or (words[:1] == ["NETS"] and by_unit):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            master = words[2]
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and master in sizes:
                cells.append((words[1].replace("\\", ""), master, float(match.group(1)) / units, float(match.group(2)) / units))
        elif section == "PINS" and words[:1] == ["-"]:
            port = words[1]
            signal = "+ USE SIGNAL" in line
        elif section == "PINS" and signal:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pins.append((port, float(match.group(1)) / units, float(match.group(2)) / units))
        elif section == "NETS":
            if words[:1] == ["-"]:
                nets.append([False, []])
                listing = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if listing:
                connections, plus, rest = line.partition("+")
                nets[-1][1] += [(instance.replace("\\", ""), terminal)
                                for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", connections)]
                listing = not plus
            nets[-1][0] |= "+ USE CLOCK" in line

# drawing layers, with their legend titles and colours
if by_unit:
    classes = {
        "receiver": ("record receiver", 0xf08c00),
        "engine 0": ("engine 0", 0x2f6fd0),
        "engine 1": ("engine 1", 0x30a040),
        "engine 2": ("engine 2", 0x9050c8),
        "engine 3": ("engine 3", 0x18b0c0),
        "output": ("output stage", 0xe02828),
        "turn": ("turn control", 0xb8b020),
        "return": ("return chain", 0x8c5a40),
        "clock": ("clock tree", 0x505050),
        "gate": ("clock gate (ICG)", 0xffe000),
        "other": ("unassigned", 0xb0b0b0),
        "tap": ("tap cell", 0xd8d8d8),
        "pin": ("pin", 0xc000c0),
        "die": ("", 0x000000),
        "text": ("", 0x000000),
    }
else:
    classes = {
        "flop": ("flop", 0x3060c0),
        "logic": ("logic", 0x60a060),
        "buffer": ("buffer", 0xe0a020),
        "gate": ("gate", 0xe02020),
        "tap": ("tap", 0x909090),
        "pin": ("pin", 0xc000c0),
        "die": ("die", 0x000000),
    }


def kind_of(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


# units by instance name. The netlist is flat, and a register on a unit's
# output port takes the name of the net it drives, so those registers are
# matched by top-level names, and the merged copies of the turn strobes and
# write controls by the name of the reading engine.
rules = [
    (r"gen_engine\[\d\]\.u_engine\.turn_(?:sample|load|stop)_reg", "turn"),
    (r"gen_engine\[\d\]\.u_engine\.u_fifo\.write_(?:enable|origin)_reg", "receiver"),
    (r"(?:u_fifo_gate|u_output_gate|gen_engine\[\d\]\.u_ring_gate)\.", "gate"),
    (r"gen_engine\[(\d)\]\.(?:u_engine\.|emit)", "engine {}"),
    (r"gen_engine\[\d\]\.u_output\.|ch_(?:delay|valid)\[", "output"),
    (r"u_receiver\.|chain_out_(?:valid|record)", "receiver"),
    (r"u_turn_control\.|turn_slot\[", "turn"),
    (r"u_return_chain\.|credit_out_", "return"),
]
filler = ("FILLER", "DECAP")

labels = {}
if by_unit:
    for name, master, x, y in cells:
        if master.startswith("TAPCELL"):
            labels[name] = "tap"
            continue
        for pattern, unit in rules:
            match = re.match(pattern, name)
            if match:
                labels[name] = unit.format(*match.groups())
                break

    # a renamed unit would leave its logic grey, so stop instead
    named = set(labels.values())
    missing = [unit for unit in classes if unit not in named and unit not in ("clock", "other", "pin", "die", "text")]
    if missing:
        sys.exit(f"picture.py: no instance in {definition} is named for {', '.join(missing)}")

    # clock buffers, then the signal graph without the clock nets
    masters = {name: master for name, master, x, y in cells}
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for clock, connections in nets:
        members = [instance for instance, terminal in connections if instance in masters]
        if clock:
            for instance in members:
                labels.setdefault(instance, "clock")
            continue
        drivers = [instance for instance, terminal in connections
                   if instance in masters and terminal in outputs[masters[instance]]]
        receivers = [instance for instance in members if instance not in drivers]
        for driver in drivers:
            fanout[driver] += receivers
        for receiver in receivers:
            fanin[receiver] += drivers

    # unnamed logic takes the unit most of its loads belong to, because
    # synthesis keeps a register's input cone in the register's module. Cells
    # that drive only ports take the unit of their drivers.
    for neighbours in (fanout, fanin):
        while True:
            found = {}
            for name, master, x, y in cells:
                if name in labels or master.startswith(filler):
                    continue
                votes = collections.Counter(labels[neighbour] for neighbour in neighbours[name]
                                            if labels.get(neighbour) not in (None, "clock", "gate", "tap"))
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            labels.update(found)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fdg_tile")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(classes, 1)}
shown = collections.Counter()


def outline(box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    top.shapes(layers["die"]).insert(db.DPath(corners, width))


outline(db.DBox(left, bottom, right, upper), 0.1)
for name, master, x, y in cells:
    if by_unit and master.startswith(filler):
        continue
    kind = labels.get(name, "other") if by_unit else kind_of(master)
    width, height = sizes[master]
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    shown[kind] += 1
for port, x, y in pins:
    top.shapes(layers["pin"]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))
    shown["pin"] += 1

if by_unit:
    font = db.TextGenerator.default_generator()

    def write(words, x, y, height, centred=False):
        region = font.text(words, layout.dbu, height / 0.8)
        if centred:
            x -= region.bbox().width() * layout.dbu / 2
        top.shapes(layers["text"]).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    # clock gates, ringed at the clock entry
    gates = [(name, x, y, sizes[master]) for name, master, x, y in cells if master.startswith("ICG")]
    cluster = db.DBox()
    for name, x, y, (width, height) in gates:
        cluster += db.DBox(x, y, x + width, y + height)
    centre = cluster.center()
    radius = cluster.width() / 2 + 1.2
    circle = [db.DPoint(centre.x + radius * math.cos(step * math.pi / 50), centre.y + radius * math.sin(step * math.pi / 50))
              for step in range(101)]
    top.shapes(layers["die"]).insert(db.DPath(circle, 0.35))
    write(f"{len(gates)} clock gates at core_clk", centre.x, bottom - 4.2, 1.4, centred=True)

    # legend
    column = right + 5
    write("fdg_tile  " + os.path.basename(definition), column, upper - 1.5, 1.8)
    write("cells by unit", column, upper - 4.5, 1.8)
    row = upper - 9
    for kind, (title, colour) in classes.items():
        if title and shown[kind]:
            top.shapes(layers[kind]).insert(db.DBox(column, row, column + 2.4, row + 1.6))
            write(title, column + 3.4, row, 1.5)
            row -= 2.6

    # clock entry, magnified
    scale = 5.0
    window = db.DBox(centre.x - 3.0, bottom, centre.x + 3.0, bottom + 3.0)
    corner = db.DPoint(column, row - 8 - window.height() * scale)
    placement = db.DCplxTrans(scale, 0, False, corner.x - window.left * scale, corner.y - window.bottom * scale)
    outline(placement * window, 0.2)
    write("clock entry, x5", corner.x, corner.y + window.height() * scale + 5.5, 1.5)
    for name, master, x, y in cells:
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height) & window
        if not master.startswith(filler) and not box.empty() and box.area() > 0:
            top.shapes(layers[labels.get(name, "other")]).insert(placement * box)
    for port, x, y in pins:
        if window.contains(db.DPoint(x, y)):
            top.shapes(layers["pin"]).insert(placement * db.DBox(x - 0.06, y - 0.06, x + 0.06, y + 0.06))
            if port == "core_clk":
                spot = placement * db.DPoint(x, y)
                write(port, spot.x + 0.8, spot.y + 1.2, 1.2)

    # gate names outside the inset, the upper row above it and the lower row
    # below, every second one further out so that neighbours do not overlap
    frame = placement * window
    for order, (name, x, y, (width, height)) in enumerate(sorted(gates, key=lambda gate: (gate[2], gate[1]))):
        middle = placement * db.DPoint(x + width / 2, y + height / 2)
        tag = re.sub(r"gen_engine\[(\d)\]\.u_ring_gate\..*", r"ring \1", name)
        tag = re.sub(r"u_(\w+)_gate\..*", r"\1", tag)
        reach = 0.8 + 1.8 * (order % 2)
        end = db.DPoint(middle.x, frame.top + reach if y + height / 2 > centre.y else frame.bottom - reach)
        top.shapes(layers["die"]).insert(db.DPath([middle, end], 0.1))
        write(tag, end.x, end.y + 0.3 if end.y > middle.y else end.y - 1.5, 1.2, centred=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for number, (kind, (title, colour)) in enumerate(classes.items(), 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if by_unit and kind == "gate" else colour
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
if by_unit:
    box = view.box()
    view.save_image(image, 1000, round(1000 * box.height() / box.width()))
else:
    view.save_image(image, 1000, 1430)
