#!/usr/bin/env python3
"""Hold a routed DEF's wiring for a metal-only change, and splice the change back.

  eco_wires.py hold TECH_LEF CHANGED_DEF TOUCHED_LIST OUT_DEF
  eco_wires.py splice CHANGED_DEF ROUTED_DEF TOUCHED_LIST OUT_DEF
  eco_wires.py compare BASE_DEF CHANGED_DEF TOUCHED_LIST
  eco_wires.py unrouted CHANGED_DEF OUT_DEF

hold writes a DEF in which every net that is not touched becomes a special
net whose wires and vias are fixed shapes, so that the router routes the
touched nets alone and moves nothing else. splice puts the touched nets'
new wiring into the changed DEF, whose other nets keep the base wiring.
compare fails unless the nets that differ between two DEFs are exactly the
touched ones.
"""

import re
import sys


def fail(message):
    print(f"eco_wires: {message}", file=sys.stderr)
    sys.exit(1)


def read_touched(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return set(names)


def sections(lines):
    """Split a DEF into the part before NETS, the net entries and the rest."""
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        fail("a net entry has no end")
    return lines[:start], entries, lines[end + 1:]


def net_name(entry):
    match = re.match(r"\s*-\s+(\S+)", entry[0])
    if not match:
        fail(f"unparsed net line: {entry[0].strip()}")
    return match.group(1)


def layer_spacings(tech_lef):
    spacings = {}
    layer = None
    for line in open(tech_lef):
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif layer and len(words) == 2 and words[0] == "SPACING":
            spacings.setdefault(layer, float(words[1]))
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
    return spacings


def rule_spacings(lines):
    """Read each non-default rule's spacing by layer, in DEF units."""
    rules = {}
    inside = False
    rule = None
    for line in lines:
        if line.startswith("NONDEFAULTRULES "):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                rule = match.group(1)
                rules[rule] = {}
            for layer, spacing in re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", line):
                rules[rule][layer] = int(spacing)
    return rules


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"]:
            widths.setdefault(layer, float(words[1]))
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
    return widths


def bottom_layers(tech_lef, lines):
    """Give each via of the LEF and of the DEF's VIAS its lower metal."""
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name = words[1]
        elif name and words[:1] == ["LAYER"] and re.match(r"M\d+$", words[1]):
            layers.setdefault(name, words[1])
        elif name and words[:1] == ["END"]:
            name = None
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
            layer = re.search(r"\+ LAYERS\s+(M\d+)", line)
            if layer:
                layers[name] = layer.group(1)
    return layers


def shapes(entry, widths, dbu):
    """Turn a regular net's wiring into rectangles and vias.

    The clock nets' rule has the default widths, so a taper changes nothing.
    """
    text = " ".join(line.strip() for line in entry)
    position = text.find("+ ROUTED")
    if position < 0:
        return None, text
    head = text[:position]
    wiring = text[position + len("+ ROUTED"):].rstrip(" ;")
    tail = ""
    extra = re.search(r"\s\+\s(?!ROUTED)", wiring)
    if extra:
        tail = wiring[extra.start():]
        wiring = wiring[:extra.start()]
    rects = []
    vias = []
    for part in re.split(r"\bNEW\b", wiring):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = round(widths[layer] * dbu)
        half = width // 2
        points = []
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                values = []
                i += 1
                while tokens[i] != ")":
                    values.append(tokens[i])
                    i += 1
                i += 1
                if len(values) not in (2, 3):
                    fail(f"unparsed point in {head.strip()}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = half if len(values) == 2 else int(values[2])
                if points:
                    (x0, y0, e0) = points[-1]
                    if x0 == x:
                        low, high = sorted((y0, y))
                        rects.append((layer, x - half, low - (e0 if y0 <= y else extension),
                                      x + half, high + (extension if y0 <= y else e0)))
                    elif y0 == y:
                        low, high = sorted((x0, x))
                        rects.append((layer, low - (e0 if x0 <= x else extension), y - half,
                                      high + (extension if x0 <= x else e0), y + half))
                    else:
                        fail(f"diagonal wire in {head.strip()}")
                points.append((x, y, extension))
            elif token == "RECT":
                values = [int(v) for v in tokens[i + 2:i + 6]]
                if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    fail(f"unparsed patch in {head.strip()}")
                x, y, _ = points[-1]
                rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                i += 7
            elif token in ("MASK", "STYLE"):
                fail(f"{token} is not handled, in {head.strip()}")
            elif token == "TAPER":
                i += 1
            elif token in ("VIRTUAL", "TAPERRULE"):
                fail(f"{token} is not handled, in {head.strip()}")
            else:
                if not points:
                    fail(f"via before a point in {head.strip()}")
                x, y, _ = points[-1]
                vias.append((token, x, y))
                i += 1
    return (rects, vias), head + tail


def hold(tech_lef, changed_def, touched_list, out_def):
    touched = read_touched(touched_list)
    lines = open(changed_def).read().splitlines(keepends=True)
    before, entries, after = sections(lines)
    units = next((line for line in before if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail("no UNITS line")
    dbu = int(units.split()[3])
    widths = layer_widths(tech_lef)
    via_layer = bottom_layers(tech_lef, lines)

    # A clock net's rule asks for more than the layer's spacing. Special
    # wiring carries no rule, so its shapes grow by the difference and new
    # wires keep the rule's distance from them.
    spacings = layer_spacings(tech_lef)
    rules = rule_spacings(lines)
    held = []
    routed = []
    found = set()
    for entry in entries:
        name = net_name(entry)
        if name in touched:
            found.add(name)
            routed.append(entry)
            continue
        wiring, header = shapes(entry, widths, dbu)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if rule and wiring:
            if rule.group(1) not in rules:
                fail(f"{name} has the unknown rule {rule.group(1)}")
            grown = []
            for layer, x1, y1, x2, y2 in wiring[0]:
                extra = max(0, rules[rule.group(1)].get(layer, 0) - round(spacings[layer] * dbu))
                grown.append((layer, x1 - extra, y1 - extra, x2 + extra, y2 + extra))
            wiring = (grown, wiring[1])
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip(" ;")
        out = [f"    {header.strip()}\n"]
        if wiring:
            rects, vias = wiring
            for layer, x1, y1, x2, y2 in rects:
                out.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
            # The reader takes vias of special nets only on a path
            for number, (via, x, y) in enumerate(vias):
                keyword = "+ ROUTED" if number == 0 else "  NEW"
                out.append(f"      {keyword} {via_layer[via]} 0 ( {x} {y} ) {via}\n")
        out[-1] = out[-1].rstrip("\n") + " ;\n"
        held.append(out)
    missing = touched - found
    if missing:
        fail(f"touched nets not in the DEF: {' '.join(sorted(missing))}")

    # Add the held nets to the special nets
    text = []
    special = False
    for line in before:
        if line.startswith("SPECIALNETS "):
            count = int(line.split()[1]) + len(held)
            text.append(f"SPECIALNETS {count} ;\n")
            special = True
            continue
        if line.startswith("END SPECIALNETS"):
            for entry in held:
                text.extend(entry)
        text.append(line)
    if not special:
        fail("no SPECIALNETS section")
    text.append(f"NETS {len(routed)} ;\n")
    for entry in routed:
        text.extend(entry)
    text.append("END NETS\n")
    text.extend(after)
    open(out_def, "w").write("".join(text))
    print(f"eco_wires: held {len(held)} nets as special wiring, {len(routed)} nets left to route")


def vias(lines):
    """The VIAS section's entries by name, and its first and last line."""
    entries = {}
    start = end = None
    current = []
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            start = index
        elif line.startswith("END VIAS"):
            end = index
            break
        elif start is not None:
            current.append(line)
            if line.rstrip().endswith(";"):
                entries[net_name(current)] = current
                current = []
    return entries, start, end


def carry_vias(lines, routed_lines):
    """Add the vias that the router made to the changed DEF."""
    have, start, end = vias(lines)
    made, _, _ = vias(routed_lines)
    extra = [made[name] for name in made if name not in have]
    if not extra:
        return lines
    if start is None:
        fail("the changed DEF has no VIAS section")
    head = f"VIAS {len(have) + len(extra)} ;\n"
    return lines[:start] + [head] + lines[start + 1:end] + [l for entry in extra for l in entry] + lines[end:]


def pins(entry):
    text = " ".join(line.strip() for line in entry)
    text = re.split(r"\s\+\s", text)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def splice(changed_def, routed_def, touched_list, out_def):
    touched = read_touched(touched_list)
    _, routed_entries, _ = sections(open(routed_def).read().splitlines(keepends=True))
    new = {}
    for entry in routed_entries:
        name = net_name(entry)
        if name in touched:
            if "+ ROUTED" not in "".join(entry) and len(pins(entry)) > 1:
                fail(f"{name} has no wiring in {routed_def}")
            new[name] = entry
    missing = touched - set(new)
    if missing:
        fail(f"touched nets not routed: {' '.join(sorted(missing))}")

    lines = open(changed_def).read().splitlines(keepends=True)
    before, entries, after = sections(lines)
    before = carry_vias(before, open(routed_def).read().splitlines(keepends=True))
    text = list(before)
    text.append(f"NETS {len(entries)} ;\n")
    replaced = 0
    for entry in entries:
        name = net_name(entry)
        if name in new:
            old_pins = pins(entry)
            new_pins = pins(new[name])
            if sorted(old_pins) != sorted(new_pins):
                fail(f"{name} joins other pins after routing")
            text.extend(new[name])
            replaced += 1
        else:
            text.extend(entry)
    text.append("END NETS\n")
    text.extend(after)
    open(out_def, "w").write("".join(text))
    print(f"eco_wires: spliced {replaced} routed nets into {len(entries)}")


def compare(base_def, changed_def, touched_list):
    """Fail unless exactly the touched nets differ between two DEFs."""
    touched = read_touched(touched_list)
    nets = []
    for path in (base_def, changed_def):
        _, entries, _ = sections(open(path).read().splitlines(keepends=True))
        nets.append({net_name(entry): sorted(part.strip() for part in " ".join(line.strip() for line in entry).split(" NEW "))
                     for entry in entries})
    base, changed = nets
    differ = {name for name in base.keys() | changed.keys() if base.get(name) != changed.get(name)}
    for name in sorted(differ - touched):
        print(f"FAIL  {name} differs but is not a touched net")
    for name in sorted(touched - differ):
        print(f"FAIL  {name} is a touched net but does not differ")
    if differ != touched:
        sys.exit(1)
    clocks = [name for name in differ if "USE CLOCK" in " ".join(changed.get(name, base.get(name)))]
    print(f"pass  {len(differ)} nets differ from the base, exactly the {len(touched)} touched nets, "
          f"{len(clocks)} of them clock nets")


def unrouted(changed_def, out_def):
    """Write the DEF without its signal wiring, for the checks of a placed design."""
    lines = open(changed_def).read().splitlines(keepends=True)
    before, entries, after = sections(lines)
    text = list(before)
    text.append(f"NETS {len(entries)} ;\n")
    for entry in entries:
        joined = "".join(entry)
        text.append(joined.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;\n")
    text.append("END NETS\n")
    text.extend(after)
    open(out_def, "w").write("".join(text))
    print(f"eco_wires: {len(entries)} nets without wiring in {out_def}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "unrouted":
        unrouted(*sys.argv[2:])
    else:
        fail(__doc__.strip().splitlines()[2] + " | splice ...")
