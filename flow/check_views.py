#!/usr/bin/env python3
"""Check the hand-off views of the block against the final layout.

Usage: check_views.py VIEWS_DIR FINAL_DEF TECH_LEF

The views are the ones that flow/views.tcl writes: the LEF abstract, the
Liberty timing models at SS and FF, the netlist, the SPEF and the SDC of each
mode. The check holds them to the layout and to each other:

- the LEF's size is the die, its signal pins are the netlist's ports with
  their directions, each on a signal layer at the die's edge, and the
  supplies are on the top mesh layer;
- the LEF leaves at least a third of the reserved layer's tracks free of
  obstructions, with the layer's spacing on both sides of a wire;
- each Liberty model has the netlist's ports with their directions, setup
  and hold checks, and a clock-to-output arc on every output that a clock
  drives;
- the FF model is faster than the SS model on every clock-to-output arc and
  runs at the higher supply, which fails if a model took the other corner's
  delays;
- the SDCs set each mode's clock periods as the project's constraints set
  them (constraints/MODE.sdc), and the SPEF names the design.

Each failed item prints a FAIL line, and the exit status is 1. A view that
is missing or that this script cannot read is a failure too.
"""

import os
import re
import sys

DESIGN = "tateyama_emu"
RESERVED_LAYER = "M7"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODES = ["func", "shift"]
CONSTRAINTS = "constraints"

failures = 0


def judge(ok, text):
    global failures
    if ok:
        print("pass  " + text)
    else:
        print("FAIL  " + text)
        failures += 1


def stop(text):
    print("FAIL  views check cannot run: " + text)
    sys.exit(1)


def sdc_periods(mode):
    """The clock periods that the project's constraints set in a mode.

    Reads the mode's SDC and the files it sources, in order, and resolves
    each `set clk_period` and `set pclk_period` through the variables set
    before it (numbers, or $name of an earlier set).
    """
    values = {}

    def walk(path):
        for line in read(path).splitlines():
            line = line.strip()
            source = re.match(r"source\s+(constraints/\S+\.sdc)$", line)
            if source:
                walk(os.path.join(os.path.dirname(CONSTRAINTS), source.group(1)))
                continue
            match = re.match(r"set\s+(\w+)\s+(\S+)$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("$"):
                if value[1:] in values:
                    values[name] = values[value[1:]]
            elif re.match(r"^[\d.]+$", value):
                values[name] = float(value)

    walk(os.path.join(CONSTRAINTS, mode + ".sdc"))
    periods = {}
    for clock in ("clk", "pclk"):
        if clock + "_period" not in values:
            stop("%s/%s.sdc sets no %s_period" % (CONSTRAINTS, mode, clock))
        periods[clock] = values[clock + "_period"]
    return periods


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop("missing or empty file " + path)
    with open(path) as stream:
        return stream.read()


def netlist_ports(text):
    """Bit-blasted port names and directions of the design's module."""
    start = text.find("module %s " % DESIGN)
    if start < 0:
        stop("the netlist has no module " + DESIGN)
    header_end = text.find(";", start)
    body_end = text.find("endmodule", start)
    names = [name.strip() for name in text[text.find("(", start) + 1:text.rfind(")", start, header_end)].split(",")]
    ports = {}
    declared = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
    for match in declared.finditer(text, header_end, body_end):
        direction, high, low, name = match.groups()
        if name not in names:
            continue
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    if len(ports) == 0 or len({re.sub(r"\[\d+\]$", "", port) for port in ports}) != len(names):
        stop("the netlist's port declarations do not match its port list")
    return ports


def lef_macro(text):
    """Size, pins and obstructions of the LEF's one macro."""
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [DESIGN]:
        stop("the LEF holds the macros %s, not %s alone" % (macros, DESIGN))
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        stop("the LEF gives no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append([float(value) for value in words[1:5]])
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def liberty_pins(text):
    """Pin directions and arcs of the Liberty cell, buses expanded."""
    cell = re.search(r'^\s*cell \("?%s"?\)' % DESIGN, text, re.M)
    if cell is None:
        stop("the Liberty file has no cell " + DESIGN)
    pins = {}
    current = None
    depth = 0
    pin_depth = None
    for line in text[cell.start():].splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            current = match.group(1)
            pins[current] = {"direction": None, "arcs": []}
            pin_depth = depth
        elif current is not None:
            direction = re.match(r"\s*direction : (\w+);", line)
            if direction and pins[current]["direction"] is None:
                pins[current]["direction"] = direction.group(1)
            related = re.match(r'\s*related_pin : "([^"]+)";', line)
            if related:
                pins[current]["arcs"].append({"related": related.group(1)})
            kind = re.match(r"\s*timing_type : (\w+);", line)
            if kind and pins[current]["arcs"]:
                pins[current]["arcs"][-1]["type"] = kind.group(1)
            first_value = re.match(r'\s*cell_rise\(\w+\) \{', line)
            if first_value and pins[current]["arcs"]:
                pins[current]["arcs"][-1]["rise"] = True
            values = re.match(r'\s*values\("([-\d.]+)', line)
            if values and pins[current]["arcs"] and pins[current]["arcs"][-1].get("rise") is True:
                pins[current]["arcs"][-1]["rise"] = float(values.group(1))
        depth += line.count("{") - line.count("}")
        if current is not None and depth <= pin_depth:
            current = None
    if not pins:
        stop("the Liberty cell has no pins")
    voltage = re.search(r"^\s*nom_voltage : ([\d.]+);", text, re.M)
    if voltage is None:
        stop("the Liberty file gives no nom_voltage")
    return pins, float(voltage.group(1))


def main():
    if len(sys.argv) != 4:
        stop("usage: check_views.py VIEWS_DIR FINAL_DEF TECH_LEF")
    views, def_path, tech_path = sys.argv[1:]
    base = os.path.join(views, DESIGN)

    ports = netlist_ports(read(base + ".v"))
    print("info  netlist: %d port bits" % len(ports))

    # Die and tracks of the final layout
    die = None
    tracks = None
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("TRACKS X") and line.split()[-2] == RESERVED_LAYER:
                words = line.split()
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith("COMPONENTS"):
                break
    if die is None or tracks is None or units is None:
        stop("the DEF %s gives no die, units or %s tracks" % (def_path, RESERVED_LAYER))
    die_um = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)

    # Width and spacing of the reserved layer
    tech = read(tech_path)
    layer = re.search(r"^LAYER %s\n(.*?)^END %s" % (RESERVED_LAYER, RESERVED_LAYER), tech, re.M | re.S)
    if layer is None:
        stop("the technology LEF has no layer " + RESERVED_LAYER)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", layer.group(1), re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", layer.group(1), re.M)
    if width is None or spacing is None:
        stop("the technology LEF gives %s no WIDTH or SPACING" % RESERVED_LAYER)
    width = float(width.group(1))
    spacing = float(spacing.group(1))

    # LEF abstract
    print("LEF abstract")
    size, pins, obstructions = lef_macro(read(base + ".lef"))
    judge(abs(size[0] - die_um[0]) < 1e-3 and abs(size[1] - die_um[1]) < 1e-3,
          "size %.3f x %.3f um, die %.3f x %.3f um" % (size + die_um))
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    judge(not missing and not extra, "%d signal pins, %d missing %s, %d not ports %s"
          % (len(signal_pins), len(missing), missing[:5], len(extra), extra[:5]))
    wrong = sorted(name for name in ports if name in signal_pins and signal_pins[name][0] != directions[ports[name]])
    judge(not wrong, "%d pins with another direction than the port %s" % (len(wrong), wrong[:5]))
    misplaced = []
    for name, (direction, use, shapes) in signal_pins.items():
        on_edge = [layer_name for layer_name, (x0, y0, x1, y1) in shapes
                   if layer_name in SIGNAL_LAYERS and (x0 <= 1e-3 or y0 <= 1e-3 or x1 >= size[0] - 1e-3 or y1 >= size[1] - 1e-3)]
        if use != "SIGNAL" or not on_edge:
            misplaced.append(name)
    judge(not misplaced, "%d signal pins not on a signal layer at the die's edge %s" % (len(misplaced), sorted(misplaced)[:5]))
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        judge(pin is not None and pin[1] == use and pin[2] and all(shape[0] == SUPPLY_LAYER for shape in pin[2]),
              "%s is a %s pin with %d shapes on %s" % (name, use, len(pin[2]) if pin else 0, SUPPLY_LAYER))

    # Free tracks of the reserved layer
    origin, count, step = tracks
    rects = obstructions.get(RESERVED_LAYER, [])
    reach = (width / 2 + spacing) * units
    blocked_spans = sorted((x0 * units, x1 * units) for x0, y0, x1, y1 in rects)
    free = 0
    index = 0
    for track in range(count):
        x = origin + track * step
        while index < len(blocked_spans) and blocked_spans[index][1] <= x - reach:
            index += 1
        clear = True
        probe = index
        while probe < len(blocked_spans) and blocked_spans[probe][0] < x + reach:
            if blocked_spans[probe][1] > x - reach:
                clear = False
                break
            probe += 1
        free += clear
    judge(count > 0 and 3 * free >= count, "%d of %d %s tracks (%.1f%%) free of obstructions in the abstract"
          % (free, count, RESERVED_LAYER, 100.0 * free / max(count, 1)))

    # Liberty models
    models = {}
    for corner in ("ss", "ff"):
        print("Liberty at %s" % corner.upper())
        lib_pins, voltage = liberty_pins(read("%s_%s.lib" % (base, corner)))
        models[corner] = (lib_pins, voltage)
        missing = sorted(set(ports) - set(lib_pins))
        extra = sorted(set(lib_pins) - set(ports))
        judge(not missing and not extra, "%d pins, %d missing %s, %d not ports %s"
              % (len(lib_pins), len(missing), missing[:5], len(extra), extra[:5]))
        wrong = sorted(name for name in ports if name in lib_pins and lib_pins[name]["direction"] != ports[name])
        judge(not wrong, "%d pins with another direction than the port %s" % (len(wrong), wrong[:5]))
        kinds = [arc.get("type") for pin in lib_pins.values() for arc in pin["arcs"]]
        judge(kinds.count("setup_rising") > 0 and kinds.count("hold_rising") > 0,
              "%d setup and %d hold checks" % (kinds.count("setup_rising"), kinds.count("hold_rising")))
        clocked = [name for name, pin in lib_pins.items()
                   if any(arc.get("type") == "rising_edge" for arc in pin["arcs"])]
        unclocked = sorted(name for name, direction in ports.items()
                           if direction == "output" and name not in clocked
                           and not any(arc.get("type") == "combinational" for arc in lib_pins.get(name, {"arcs": []})["arcs"]))
        judge(not unclocked, "%d outputs with a clock-to-output arc, %d outputs with no arc %s"
              % (len(clocked), len(unclocked), unclocked[:5]))

    print("Corners")
    (ss_pins, ss_voltage), (ff_pins, ff_voltage) = models["ss"], models["ff"]
    judge(ff_voltage > ss_voltage, "supply %.2f V at FF, %.2f V at SS" % (ff_voltage, ss_voltage))
    compared = 0
    slower = []
    for name, pin in ss_pins.items():
        ss_arcs = [arc for arc in pin["arcs"] if arc.get("type") == "rising_edge" and isinstance(arc.get("rise"), float)]
        ff_arcs = [arc for arc in ff_pins.get(name, {"arcs": []})["arcs"]
                   if arc.get("type") == "rising_edge" and isinstance(arc.get("rise"), float)]
        for ss_arc, ff_arc in zip(ss_arcs, ff_arcs):
            compared += 1
            if not ff_arc["rise"] < ss_arc["rise"]:
                slower.append("%s %.1f/%.1f ps" % (name, ff_arc["rise"], ss_arc["rise"]))
    judge(compared > 0 and not slower, "%d clock-to-output arcs faster at FF than at SS, %d not %s"
          % (compared, len(slower), slower[:3]))

    print("Constraints and parasitics")
    for mode in MODES:
        clocks = sdc_periods(mode)
        sdc = read("%s_%s.sdc" % (base, mode))
        for clock, period in clocks.items():
            match = re.search(r"create_clock -name %s -period ([\d.]+)" % clock, sdc)
            judge(match is not None and abs(float(match.group(1)) - period) < 1e-3,
                  "%s mode: %s period %s ps, specified %g" % (mode, clock, match.group(1) if match else "none", period))
    spef_path = base + ".spef"
    if not os.path.isfile(spef_path):
        stop("missing file " + spef_path)
    design = None
    nets = 0
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    judge(design == DESIGN and nets > 0, "SPEF of %s with %d nets" % (design, nets))

    print("views check: %s" % ("FAIL, %d items" % failures if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
