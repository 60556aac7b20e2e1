# Readers for the kit's LEF and the layout's DEF

import os
import re
from dataclasses import dataclass, field

# The design comes from TOP and MEMORIES, which the Makefile exports. Without them the checks take the two-lane macro.
DEFAULT_TOP = "menkar_teq"
DEFAULT_MEMORIES = (
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
)


class InputError(Exception):
    """An input that is missing or cannot be read."""


def design_top():
    return os.environ.get("TOP", "").strip() or DEFAULT_TOP


def memory_masters():
    listed = tuple(os.environ.get("MEMORIES", "").split())
    if listed:
        return listed
    if design_top() != DEFAULT_TOP:
        raise InputError(f"MEMORIES is not set, and {design_top()} has other memories than {DEFAULT_TOP}")
    return DEFAULT_MEMORIES


def kit_lefs():
    """The technology, cell and memory LEFs that the flow reads."""
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        sram_kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    except KeyError as missing:
        raise InputError(f"environment variable {missing} is not set")
    paths = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    paths += [os.path.join(sram_kit, "lef", f"{memory}.lef") for memory in memory_masters()]
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF at {path}")
    return paths


def statements(path):
    """Statements of a DEF file, as token lists."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    tokens = []
    with open(path) as stream:
        for line in stream:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            words = line.split()
            # Section ends carry no ';'.
            if words and words[0] == "END" and not tokens:
                yield words
                continue
            for token in words:
                if token == ";":
                    yield tokens
                    tokens = []
                elif token.endswith(";") and not token.endswith("\\;"):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        yield tokens


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"cannot read '{text}' as a number in {where}")


# LEF

@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction):
        return [pin.name for pin in self.pins.values() if pin.use not in ("POWER", "GROUND") and pin.direction == direction]

    @property
    def is_clock_gate(self):
        return "GCLK" in self.pins

    @property
    def is_register(self):
        return not self.is_block and "CLK" in self.pins and not self.is_clock_gate

    @property
    def is_scan_flop(self):
        return self.is_register and "SCD" in self.pins

    @property
    def is_repeater(self):
        return (not self.is_block and not self.is_register and not self.is_clock_gate
                and len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1)


@dataclass
class Layer:
    name: str
    kind: str
    index: int
    width: float = 0.0
    dc_limit: float = None  # mA per um of width, or mA per cut


@dataclass
class Via:
    name: str
    layers: tuple  # bottom, cut, top
    cuts: int
    width: float = 0.0   # extent of the via's metal, um
    height: float = 0.0


class Library:
    def __init__(self, paths):
        self.masters = {}
        self.layers = {}
        self.vias = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        # LEF is read a line at a time: every statement that matters here starts its own line.
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")
        master = None
        pin = None
        layer = None
        shape_layer = ""
        in_obs = False
        in_properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = key != "END"
                elif key == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    self.masters[master.name] = master
                    in_obs = False
                elif key == "SITE" and master is None and len(words) == 2:
                    master = Master(words[1], kind="SITE")
                    self.masters[master.name] = master
                elif key == "LAYER" and master is None and layer is None and ";" not in words:
                    layer = Layer(words[1], "", len(self.layers))
                    self.layers[layer.name] = layer
                elif layer is not None:
                    if key == "TYPE":
                        layer.kind = words[1]
                    elif key == "WIDTH" and len(words) == 3:
                        layer.width = number(words[1], path)
                    elif key == "DCCURRENTDENSITY" and len(words) >= 4 and words[1] == "AVERAGE":
                        layer.dc_limit = number(words[2], path)
                    elif key == "END" and len(words) > 1 and words[1] == layer.name:
                        layer = None
                elif master is not None:
                    if key == "CLASS" and pin is None and not in_obs:
                        master.kind = " ".join(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        master.width = number(words[1], path)
                        master.height = number(words[3], path)
                    elif key == "PIN":
                        pin = Pin(words[1])
                        master.pins[pin.name] = pin
                    elif key == "OBS":
                        in_obs = True
                        pin = None
                    elif key == "DIRECTION" and pin is not None:
                        pin.direction = words[1]
                    elif key == "USE" and pin is not None:
                        pin.use = words[1]
                    elif key == "LAYER" and pin is not None:
                        shape_layer = words[1]
                    elif key == "RECT" and pin is not None:
                        values = [number(text, path) for text in words[1:] if text not in (";", "MASK")][-4:]
                        pin.shapes.append((shape_layer, min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3])))
                    elif key == "END" and len(words) > 1:
                        if pin is not None and words[1] == pin.name:
                            pin = None
                        elif words[1] == master.name:
                            master = None
                            pin = None
                            in_obs = False

    def master(self, name):
        if name not in self.masters:
            raise InputError(f"no LEF macro {name}")
        return self.masters[name]


# DEF

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(orientation, width, height, x, y):
    """A point of a master in its own frame, moved to the placed frame whose lower left is the origin."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    raise InputError(f"unknown orientation {orientation}")


def placed_size(orientation, width, height):
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orientation: str = "N"


@dataclass
class Port:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orientation: str = "N"
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) relative to (x, y), unrotated

    def boxes(self):
        """Pin shapes in die coordinates."""
        placed = []
        for layer, x0, y0, x1, y1 in self.shapes:
            corners = [self._turn(x0, y0), self._turn(x1, y1)]
            placed.append((layer, self.x + min(c[0] for c in corners), self.y + min(c[1] for c in corners),
                           self.x + max(c[0] for c in corners), self.y + max(c[1] for c in corners)))
        return placed

    def _turn(self, x, y):
        turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                 "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
        return turns[self.orientation]


@dataclass
class Row:
    name: str
    x: float
    y: float
    width: float
    height: float
    orientation: str


class Design:
    """What the checks need of a DEF: outline, rows, components, pins, net connections and supply wires."""

    def __init__(self, path, library, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
        self.path = path
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}          # net -> list of (instance or "PIN", pin)
        self.supply_wires = {}  # net -> list of (layer, x0, y0, x1, y1)
        self.supply_vias = {}   # net -> list of (via, x, y)
        self.via_rules = {}     # via -> Via
        self.supply_pins = {}   # net -> pin names of every instance on it
        self.design_name = None
        self._read(sections)
        if self.units is None or self.die is None:
            raise InputError(f"{path} has no UNITS or DIEAREA")

    def _um(self, text):
        return number(text, self.path) / self.units

    def _read(self, sections):
        section = None
        wanted = set(sections)
        seen = set()
        for words in statements(self.path):
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "DESIGN":
                    self.design_name = words[1]
                elif key == "UNITS":
                    self.units = number(words[3], self.path)
                elif key == "DIEAREA":
                    values = [self._um(text) for text in words if text not in ("DIEAREA", "(", ")")]
                    self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif key == "ROW":
                    self._row(words)
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS",
                             "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES"):
                    section = key
                    seen.add(key)
                elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                continue
            if key == "END" and len(words) == 2 and words[1] == section:
                section = None
                if wanted <= seen:
                    break
                continue
            if section == "VIAS":
                self._via(words)
            elif section not in wanted:
                continue
            elif section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._port(words)
            elif section == "NETS":
                self._net(words)
            elif section == "SPECIALNETS":
                self._special_net(words)
        missing = [name for name in sections if name not in seen]
        if missing:
            raise InputError(f"{self.path} has no {', '.join(missing)} section")

    def _row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        try:
            x, y = self._um(words[3]), self._um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = self._um(words[11]) if len(words) > 11 else 0.0
            site = self.library.masters.get(words[2])
        except (IndexError, ValueError):
            raise InputError(f"cannot read row {' '.join(words[:5])} in {self.path}")
        height = 3.78 if site is None else site.height
        self.rows.append(Row(words[1], x, y, count_x * step_x if count_x > 1 else step_x, height * count_y, words[5]))

    def _via(self, words):
        if words[0] != "-":
            return
        name = words[1]
        layers = ()
        cuts = 1
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = tuple(words[at + 1:at + 4])
        width = height = 0.0
        if "ROWCOL" in words:
            at = words.index("ROWCOL")
            rows, columns = int(words[at + 1]), int(words[at + 2])
            cuts = rows * columns
            if "CUTSIZE" in words and "CUTSPACING" in words:
                size = words.index("CUTSIZE")
                spacing = words.index("CUTSPACING")
                width = (columns * self._um(words[size + 1]) + (columns - 1) * self._um(words[spacing + 1]))
                height = (rows * self._um(words[size + 2]) + (rows - 1) * self._um(words[spacing + 2]))
            # the metal around the cuts
            if "ENCLOSURE" in words:
                at = words.index("ENCLOSURE")
                values = [self._um(text) for text in words[at + 1:at + 5]]
                width += 2 * max(values[0], values[2])
                height += 2 * max(values[1], values[3])
        elif "RECT" in words or "POLYGON" in words:
            cut_layer = layers[1] if layers else None
            found = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
            cuts = sum(1 for layer in found if layer == cut_layer) or 1
        self.via_rules[name] = Via(name, layers, cuts, width, height)

    def _component(self, words):
        if words[0] != "-":
            return
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = self._um(words[index + 2])
                component.y = self._um(words[index + 3])
                component.orientation = words[index + 5]
        self.components[component.name] = component

    def _port(self, words):
        if words[0] != "-":
            return
        port = Port(words[1])
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                port.net = words[index + 1]
            elif word == "DIRECTION":
                port.direction = words[index + 1]
            elif word == "USE":
                port.use = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                at = index + 2
                while words[at] != "(":
                    at += 1  # MASK or SPACING options
                values = [self._um(words[at + 1]), self._um(words[at + 2]), self._um(words[at + 5]), self._um(words[at + 6])]
                port.shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                    max(values[0], values[2]), max(values[1], values[3])))
                index = at + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                port.status = word
                port.x = self._um(words[index + 2])
                port.y = self._um(words[index + 3])
                port.orientation = words[index + 5]
                index += 6
                continue
            index += 1
        self.ports[port.name] = port

    def _net(self, words):
        if words[0] != "-":
            return
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        self.nets[name] = pins

    def _special_net(self, words):
        if words[0] != "-":
            return
        name = words[1]
        wires = self.supply_wires.setdefault(name, [])
        vias = self.supply_vias.setdefault(name, [])
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 1] == "*":
                self.supply_pins.setdefault(name, set()).add(words[index + 2])
            index = words.index(")", index) + 1
        layer = None
        width = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = self._um(words[index + 2])
                last = None
                index += 3
                continue
            if word == "RECT":
                values = [self._um(words[index + offset]) for offset in (3, 4, 7, 8)]
                wires.append((words[index + 1], min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
                last = None
                index += 10
                continue
            if word == "(" and layer is not None:
                x_text, y_text = words[index + 1], words[index + 2]
                close = index + 3 if words[index + 3] == ")" else index + 4
                x = last[0] if x_text == "*" else self._um(x_text)
                y = last[1] if y_text == "*" else self._um(y_text)
                if last is not None and width > 0:
                    half = width / 2
                    wires.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                                  max(last[0], x) + half, max(last[1], y) + half))
                last = (x, y)
                index = close + 1
                continue
            if last is not None and word in self.via_rules:
                vias.append((word, last[0], last[1]))
            index += 1

    # queries

    def master_of(self, instance):
        return self.library.master(self.components[instance].master)

    def box(self, instance):
        component = self.components[instance]
        master = self.library.master(component.master)
        width, height = placed_size(component.orientation, master.width, master.height)
        return component.x, component.y, component.x + width, component.y + height

    def pin_boxes(self, instance, pin_name):
        component = self.components[instance]
        master = self.library.master(component.master)
        pin = master.pins.get(pin_name)
        if pin is None:
            raise InputError(f"{component.master} has no pin {pin_name}")
        boxes = []
        for layer, x0, y0, x1, y1 in pin.shapes:
            a = transform(component.orientation, master.width, master.height, x0, y0)
            b = transform(component.orientation, master.width, master.height, x1, y1)
            boxes.append((layer, component.x + min(a[0], b[0]), component.y + min(a[1], b[1]),
                          component.x + max(a[0], b[0]), component.y + max(a[1], b[1])))
        return boxes

    def pin_centre(self, instance, pin_name):
        boxes = self.pin_boxes(instance, pin_name)
        if not boxes:
            raise InputError(f"pin {instance}/{pin_name} has no shape")
        x0 = min(box[1] for box in boxes)
        y0 = min(box[2] for box in boxes)
        x1 = max(box[3] for box in boxes)
        y1 = max(box[4] for box in boxes)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def centre(self, instance):
        x0, y0, x1, y1 = self.box(instance)
        return (x0 + x1) / 2, (y0 + y1) / 2


def plain(name):
    """A DEF name without its escapes, as the netlist and reports spell it."""
    return re.sub(r"\\(.)", r"\1", name)
