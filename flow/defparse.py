"""Small LEF and DEF readers for the flow's own checks and pictures."""

import re
from dataclasses import dataclass, field


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    x: int = 0
    y: int = 0


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = masters.setdefault(words[1], Master(words[1]))
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current.width, current.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    current.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    current.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    current.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == current.name:
                        current = None
    return masters


def _statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def _section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    design.units = int(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design.die = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design.rows.append({"name": row.group(1), "x": int(row.group(3)), "y": int(row.group(4)),
                            "count": int(row.group(6)), "step": int(row.group(8))})

    for statement in _statements(_section(text, "COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            continue
        component = Component(words[1].replace("\\", ""), words[2])
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x, component.y = int(placed.group(2)), int(placed.group(3))
            component.orient = placed.group(4)
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        words = statement.split()
        if words[0] != "-":
            continue
        pin = Pin(words[1].replace("\\", ""))
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pin.use = use.group(1) if use else "SIGNAL"
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pin.net = net.group(1).replace("\\", "") if net else ""
        pin.direction = direction.group(1) if direction else ""
        pin.layer = layer.group(1) if layer else ""
        if placed:
            pin.x, pin.y = int(placed.group(2)), int(placed.group(3))
        design.pins[pin.name] = pin

    for statement in _statements(_section(text, "NETS")):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        head = statement.split("+", 1)[0]
        connections = [(component.replace("\\", ""), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design.nets[name] = connections
    return design
