#!/usr/bin/env python3
import argparse
import re
import sys


BRANCH_LAYERS = ("Metal2", "Metal3", "Metal4")


def fail(message):
    sys.exit("def_wires: " + message)


def lef_layers(paths):
    """Routing layers' default widths, and each via's layers, from the LEF files."""
    widths = {}
    via_layers = {}
    for path in paths:
        layer = None
        via = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                kind = None
            elif words[0] == "TYPE" and layer is not None:
                kind = words[1].rstrip(";")
            elif words[0] == "WIDTH" and layer is not None and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
                layer = None
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = None
                via = None
    return widths, via_layers


def def_sections(path):
    """Units, non-default rules, generated vias' layers and the NETS statements."""
    units = None
    rules = {}
    via_layers = {}
    nets = []
    section = None
    statement = []
    rule = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("NONDEFAULTRULES", "VIAS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section == "NONDEFAULTRULES":
            if words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            elif words[0] == "+" and words[1] == "LAYER":
                rules[rule][words[2]] = int(words[4])
        elif section == "VIAS":
            if words[0] == "-":
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    via_layers[words[1]] = [match.group(1), match.group(2), match.group(3)]
        elif section == "NETS":
            statement.extend(words)
            if words[-1] == ";":
                nets.append(statement)
                statement = []
    if units is None:
        fail("%s has no UNITS" % path)
    return units, rules, via_layers, nets


def parse_net(words):
    """Name, rule and paths of one NETS statement; a path is a layer, its taper flag and steps."""
    name = words[1]
    rule = None
    paths = []
    index = 2
    path = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
                index += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                path = {"layer": words[index + 2], "taper": False, "steps": []}
                paths.append(path)
                index += 3
                continue
            path = None
            index += 2
            continue
        if word == "NEW" and path is not None:
            path = {"layer": words[index + 1], "taper": False, "steps": []}
            paths.append(path)
            index += 2
            continue
        if path is None:
            index += 1
            continue
        if word == "TAPER":
            path["taper"] = True
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            fail("net %s: %s is not handled" % (name, word))
        elif word == "VIRTUAL":
            fail("net %s: virtual wires are not handled" % name)
        elif word == "(":
            end = words.index(")", index)
            path["steps"].append(("point", words[index + 1:end]))
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail("net %s: bad RECT" % name)
            path["steps"].append(("rect", [int(value) for value in words[index + 2:index + 6]]))
            index += 7
        elif word == ";":
            index += 1
        else:
            path["steps"].append(("via", word))
            index += 1
    return name, rule, paths


def resolve(paths, name):
    """Steps with '*' replaced by the previous coordinate."""
    for path in paths:
        x = y = None
        resolved = []
        for kind, value in path["steps"]:
            if kind == "point":
                if len(value) not in (2, 3):
                    fail("net %s: bad point %s" % (name, value))
                x = int(value[0]) if value[0] != "*" else x
                y = int(value[1]) if value[1] != "*" else y
                if x is None or y is None:
                    fail("net %s: '*' with no earlier point" % name)
                ext = int(value[2]) if len(value) == 3 else None
                resolved.append(("point", (x, y, ext)))
            else:
                resolved.append((kind, value))
        path["steps"] = resolved
    return paths


def held_shapes(name, rule, paths, widths, via_layers, rules, units):
    shapes = []
    for path in paths:
        layer = path["layer"]
        previous = None
        for kind, value in path["steps"]:
            if kind == "point":
                x, y, ext = value
                if rule is not None and not path["taper"] and layer in rules.get(rule, {}):
                    width = rules[rule][layer]
                elif layer in widths:
                    width = round(widths[layer] * units)
                else:
                    fail("net %s: no width for %s" % (name, layer))
                half = width // 2
                if previous is not None:
                    x0, y0, ext0 = previous
                    ext0 = half if ext0 is None else ext0
                    ext1 = half if ext is None else ext
                    if x0 != x and y0 != y:
                        fail("net %s: diagonal segment" % name)
                    if y0 == y:
                        (left, left_ext), (right, right_ext) = sorted([(x0, ext0), (x, ext1)])
                        shapes.append("R %s %d %d %d %d" % (layer, left - left_ext, y - half, right + right_ext, y + half))
                    else:
                        (low, low_ext), (high, high_ext) = sorted([(y0, ext0), (y, ext1)])
                        shapes.append("R %s %d %d %d %d" % (layer, x - half, low - low_ext, x + half, high + high_ext))
                previous = (x, y, ext)
            elif kind == "rect":
                if previous is None:
                    fail("net %s: RECT with no point" % name)
                x, y = previous[0], previous[1]
                dx1, dy1, dx2, dy2 = value
                shapes.append("R %s %d %d %d %d" % (layer, x + dx1, y + dy1, x + dx2, y + dy2))
            else:
                if previous is None:
                    fail("net %s: via %s with no point" % (name, value))
                if value not in via_layers:
                    fail("net %s: unknown via %s" % (name, value))
                metals = [via_layers[value][0], via_layers[value][-1]]
                if layer not in metals:
                    fail("net %s: via %s does not touch %s" % (name, value, layer))
                shapes.append("V %s %d %d" % (value, previous[0], previous[1]))
                layer = metals[1] if layer == metals[0] else metals[0]
                previous = (previous[0], previous[1], None)
    return shapes


def branch_pin(lines, index, inst, pin, x, y, name, via_layers, widths, units):
    """The via on Metal2 to Metal4 nearest (x, y), the net's driver, becomes the pin of branch
    index: a square of the layer's wire width on the via's point, so that the branch ends on a
    point of the held wire and joins it there when it is appended."""
    best = None
    for position, line in enumerate(lines):
        words = line.split()
        if words[0] != "V":
            continue
        metals = [layer for layer in (via_layers[words[1]][-1], via_layers[words[1]][0]) if layer in BRANCH_LAYERS]
        if not metals:
            continue
        vx, vy = int(words[2]), int(words[3])
        distance = abs(vx - x) + abs(vy - y)
        if best is None or distance < best[0]:
            best = (distance, metals[0], vx, vy)
    if best is None:
        fail("net %s has no via on %s for a branch" % (name, ", ".join(BRANCH_LAYERS)))
    distance, layer, vx, vy = best
    half = int(round(widths[layer] * units / 2))
    lines = list(lines)
    lines.append("B %d %s %s %s %d %d %d %d" % (index, inst, pin, layer, vx - half, vy - half, vx + half, vy + half))
    return lines


def encoder_steps(name, rule, paths):
    if rule is not None:
        fail("net %s: a changed net with a non-default rule is not handled" % name)
    steps = []
    for path in paths:
        steps.append(("T " if path["taper"] else "P ") + path["layer"])
        for kind, value in path["steps"]:
            if kind == "point":
                x, y, ext = value
                steps.append("X %d %d" % (x, y) + ("" if ext is None else " %d" % ext))
            elif kind == "rect":
                steps.append("R %d %d %d %d" % tuple(value))
            else:
                steps.append("V " + value)
    return steps


def main():
    # held: one line a shape of each net that keeps its wires (N net, R layer x1 y1 x2 y2,
    # V via x y), the pin of each branch (B index inst pin layer x1 y1 x2 y2), and each further
    # pin that joins a net's branch (J index first inst pin).
    # routes: one line a step of dbWireEncoder (N net, or A net for a branch to append;
    # P layer, T layer, X x y [ext], V via, R dx1 dy1 dx2 dy2).
    parser = argparse.ArgumentParser(description="wires of a DEF's regular nets")
    parser.add_argument("mode", choices=["held", "routes"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True, help="the connect stage's changed.txt")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rerouted = set()
    branches = []
    for line in open(args.changed):
        words = line.split()
        if words and words[0] == "net" and words[2] == "route":
            rerouted.add(words[1])
        elif words and words[0] == "net" and words[2] == "extend":
            if len(words) != 9:
                fail("changed.txt: a branch needs its pin and its driver's place: %s" % line.strip())
            branches.append((words[1], words[3], words[4], int(words[7]), int(words[8])))
    if not rerouted and not branches:
        fail("no changed nets in %s" % args.changed)
    # A net that gains several pins gets one branch net for them all, named after its first.
    first_branch = {}
    for index, branch in enumerate(branches):
        first_branch.setdefault(branch[0], index)
    branch_names = {"eco1_branch_%d" % index: net for net, index in first_branch.items()}

    widths, via_layers = lef_layers(args.lef)
    units, rules, def_vias, nets = def_sections(args.def_file)
    via_layers.update(def_vias)

    written = 0
    shapes = 0
    found = set()
    with open(args.out, "w") as out:
        for words in nets:
            name, rule, paths = parse_net(words)
            paths = resolve(paths, name)
            if args.mode == "held":
                if name in rerouted or not paths:
                    continue
                lines = held_shapes(name, rule, paths, widths, via_layers, rules, units)
                for index, (net, inst, pin, x, y) in enumerate(branches):
                    if net == name and first_branch[net] == index:
                        lines = branch_pin(lines, index, inst, pin, x, y, name, via_layers, widths, units)
                    elif net == name:
                        lines = list(lines) + ["J %d %d %s %s" % (index, first_branch[net], inst, pin)]
                out.write("N %s\n" % name)
            else:
                if name in rerouted:
                    out.write("N %s\n" % name)
                elif name in branch_names:
                    out.write("A %s\n" % branch_names[name])
                else:
                    continue
                found.add(name)
                lines = encoder_steps(name, rule, paths)
            out.write("\n".join(lines) + "\n")
            written += 1
            shapes += len(lines)
    wanted = rerouted | set(branch_names)
    if args.mode == "routes" and found != wanted:
        fail("no routing for %s" % " ".join(sorted(wanted - found)))
    if args.mode == "held" and not set(branch[0] for branch in branches) <= set(
            words[1] for words in nets):
        fail("a net to extend is missing from the DEF")
    print("def_wires %s: %d nets, %d lines" % (args.mode, written, shapes))


if __name__ == "__main__":
    main()
