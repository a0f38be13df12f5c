"""Outline and pins of a block's abstract LEF, for the hand-off read-back."""

import re


class Macro:
    def __init__(self, name):
        self.name = name
        self.foreign = (name, 0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_macro(path, name):
    """Return the macro NAME of the LEF at PATH, or raise ValueError."""
    macro = None
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        statements = re.split(r";|\n", handle.read())
    for number, statement in enumerate(statements):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) == 2 and words[1] == name:
                macro = Macro(name)
            continue

        if keyword == "END" and len(words) == 2 and words[1] == name and pin is None:
            break
        if section == "OBS":
            if keyword == "END" and len(words) == 1:
                section = None
            continue

        if pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin.name:
                macro.pins[pin.name] = pin
                pin = None
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) < 5:
                    raise ValueError(f"{path}: pin {pin.name}: unparsed RECT '{statement.strip()}'")
                x1, y1, x2, y2 = (float(value) for value in words[-4:])
                pin.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise ValueError(f"{path}: pin {pin.name}: {keyword} shapes are not read")
            continue

        if keyword == "PIN":
            if words[1] in macro.pins:
                raise ValueError(f"{path}: pin {words[1]} appears twice")
            pin = Pin(words[1])
            layer = None
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif keyword == "FOREIGN":
            x, y = (float(words[2]), float(words[3])) if len(words) >= 4 else (0.0, 0.0)
            macro.foreign = (words[1], x, y)

    if macro is None:
        raise ValueError(f"{path}: no MACRO {name}")
    if pin is not None:
        raise ValueError(f"{path}: pin {pin.name} has no END")
    if macro.size is None:
        raise ValueError(f"{path}: MACRO {name} has no SIZE")
    for item in macro.pins.values():
        if not item.shapes:
            raise ValueError(f"{path}: pin {item.name} has no RECT")
    return macro
