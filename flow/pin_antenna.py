#!/usr/bin/env python3
"""usage: pin_antenna.py ABSTRACT_LEF FINAL_DEF SRAM_MACRO OUTPUT_LEF"""
import argparse
import os
import re
import sys

NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
NAME = re.compile(r"^[^\s;()*+-][^\s;()]*$")
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
                    "FIXEDMASK"}
GEOMETRY_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
SKIPPED_DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS",
                        "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
ROUTE_WORDS = {"TAPER", "VIRTUAL", "RECT", "MASK", "STYLE", "TAPERRULE", "(", ")", "*"}


class ParseError(Exception):
    pass


def fail(message):
    print(f"pin_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def number(token, where):
    if not NUMBER.match(token):
        raise ParseError(f"{where}: expected a number, found '{token}'")
    return float(token)


def routing_layers(path):
    # only the layer names and types are taken from the technology LEF
    layers = []
    current = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            current = words[1]
        elif current and words[:1] == ["TYPE"] and "ROUTING" in words:
            layers.append(current)
            current = None
        elif current and words[:1] == ["END"]:
            current = None
    if not layers:
        fail(f"{path}: no routing layers")
    return {name: level for level, name in enumerate(layers)}


def read_lef(path, layers):
    macros = {}
    stack = []
    macro = pin = None
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        where = f"{path}:{index + 1}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        context = stack[-1] if stack else None
        closed = words[-1] == ";"

        if words == ["END", "LIBRARY"] and not stack:
            continue
        if keyword == "END":
            if not stack or len(words) > 2:
                raise ParseError(f"{where}: unexpected '{line.strip()}'")
            if len(words) == 1 and context not in ("PORT", "OBS"):
                raise ParseError(f"{where}: END without a name closes {context}")
            if context in ("PIN", "MACRO") and words[1] != (pin if context == "PIN" else macro)["name"]:
                raise ParseError(f"{where}: '{line.strip()}' closes another {context}")
            if context == "PIN":
                pin["end"] = index
                pin = None
            elif context == "MACRO":
                macro = None
            stack.pop()
            continue

        if context is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": [], "pins": {}, "order": []}
                macros[words[1]] = macro
                stack.append("MACRO")
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                stack.append(keyword)
            elif keyword == "SITE" and len(words) == 2:
                stack.append("SITE")
            elif keyword in HEADER_STATEMENTS and closed:
                pass
            else:
                raise ParseError(f"{where}: unexpected '{line.strip()}'")
        elif context in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
            if not closed:
                raise ParseError(f"{where}: unexpected '{line.strip()}' in {context}")
        elif context == "MACRO":
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "figures": [], "models": 0,
                       "port": None, "end": None}
                macro["pins"][words[1]] = pin
                macro["order"].append(words[1])
                stack.append("PIN")
            elif keyword == "OBS" and len(words) == 1:
                stack.append("OBS")
            elif keyword in MACRO_STATEMENTS and closed:
                if keyword == "CLASS":
                    macro["class"] = words[1:-1]
            else:
                raise ParseError(f"{where}: unexpected '{line.strip()}' in MACRO {macro['name']}")
        elif context == "PIN":
            if keyword == "PORT" and len(words) == 1:
                if pin["port"] is None:
                    pin["port"] = index
                stack.append("PORT")
            elif keyword == "DIRECTION" and closed and len(words) in (3, 4):
                pin["direction"] = words[1]
            elif keyword == "USE" and closed and len(words) == 3:
                pin["use"] = words[1]
            elif keyword == "ANTENNAMODEL" and closed:
                pin["models"] += 1
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and closed:
                if len(words) == 3:
                    layer = None
                elif len(words) == 5 and words[2] == "LAYER":
                    layer = words[3]
                    if layer not in layers:
                        raise ParseError(f"{where}: {layer} is not a routing layer")
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}'")
                pin["figures"].append((keyword, number(words[1], where), layer, index))
            elif keyword.startswith("ANTENNA") and closed:
                pass
            elif keyword in PIN_STATEMENTS and closed:
                pass
            else:
                raise ParseError(f"{where}: unexpected '{line.strip()}' in PIN {pin['name']}")
        elif context in ("PORT", "OBS"):
            if not (keyword in GEOMETRY_STATEMENTS and closed):
                raise ParseError(f"{where}: unexpected '{line.strip()}' in {context}")
    if stack:
        raise ParseError(f"{path}: {stack[-1]} not closed at the end of the file")
    return macros, lines


def top_figure(pin, kind, layers):
    # a figure given on several layers counts once, at the highest
    entries = [(layers.get(layer, -1), value) for figure, value, layer, _ in pin["figures"] if figure == kind]
    return max(entries)[1] if entries else None


def statements(lines, start, path, section):
    tokens = []
    first = None
    for index in range(start, len(lines)):
        words = lines[index].split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words != ["END", section]:
                raise ParseError(f"{path}:{index + 1}: unexpected '{lines[index].strip()}' in {section}")
            return
        if not tokens:
            first = index
            if words[0] != "-":
                raise ParseError(f"{path}:{index + 1}: expected '- name', found '{lines[index].strip()}'")
        tokens.extend(words)
        if tokens[-1] == ";":
            yield first, tokens
            tokens = []
    raise ParseError(f"{path}: {section} not closed")


def def_components(lines, start, path):
    components = {}
    for first, tokens in statements(lines, start, path, "COMPONENTS"):
        if len(tokens) < 4 or not NAME.match(tokens[1]) or not NAME.match(tokens[2]):
            raise ParseError(f"{path}:{first + 1}: unexpected component '{' '.join(tokens[:6])}'")
        components[tokens[1]] = tokens[2]
    return components


def def_pins(lines, start, path):
    pins = {}
    for first, tokens in statements(lines, start, path, "PINS"):
        if len(tokens) < 6 or tokens[2:4] != ["+", "NET"]:
            raise ParseError(f"{path}:{first + 1}: unexpected pin '{' '.join(tokens[:6])}'")
        pins[tokens[1]] = tokens[4]
    return pins


def def_nets(lines, start, path, layers):
    nets = {}
    for first, tokens in statements(lines, start, path, "NETS"):
        where = f"{path}:{first + 1}"
        name = tokens[1]
        connections = []
        position = 2

        # connections
        while position < len(tokens) and tokens[position] == "(":
            try:
                close = tokens.index(")", position)
            except ValueError:
                raise ParseError(f"{where}: connection of {name} not closed")
            inner = tokens[position + 1:close]
            if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
                inner = inner[:2]
            if len(inner) != 2 or inner[0] == "*":
                raise ParseError(f"{where}: unexpected connection '( {' '.join(inner)} )' of {name}")
            connections.append(tuple(inner))
            position = close + 1

        # options and wiring
        top = -1
        expect_layer = False
        while position < len(tokens):
            token = tokens[position]
            if expect_layer:
                if token not in layers:
                    raise ParseError(f"{where}: {token} in the wiring of {name} is not a routing layer")
                top = max(top, layers[token])
                expect_layer = False
            elif token in ("+", ";"):
                pass
            elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                expect_layer = True
            elif token in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP"):
                position += 1
            elif token == "PROPERTY":
                position += 2
            elif token in ROUTE_WORDS or NUMBER.match(token) or NAME.match(token):
                pass
            else:
                raise ParseError(f"{where}: unexpected '{token}' in net {name}")
            position += 1
        nets[name] = (connections, top)
    return nets


def read_def(path, layers):
    lines = open(path).read().split("\n")
    components = pins = nets = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        keyword = words[0]
        if keyword == "COMPONENTS":
            components = def_components(lines, index + 1, path)
            index = closing_line(lines, index, "COMPONENTS", path)
        elif keyword == "PINS":
            pins = def_pins(lines, index + 1, path)
            index = closing_line(lines, index, "PINS", path)
        elif keyword == "NETS":
            nets = def_nets(lines, index + 1, path, layers)
            index = closing_line(lines, index, "NETS", path)
        elif keyword in SKIPPED_DEF_SECTIONS:
            index = closing_line(lines, index, keyword, path)
        elif keyword in DEF_HEADER and words[-1] == ";":
            pass
        elif words == ["END", "DESIGN"]:
            break
        else:
            raise ParseError(f"{path}:{index + 1}: unexpected '{lines[index].strip()}'")
        index += 1
    for section, found in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if found is None:
            raise ParseError(f"{path}: no {section} section")
    return components, pins, nets


def closing_line(lines, index, section, path):
    for end in range(index + 1, len(lines)):
        if lines[end].split() == ["END", section]:
            return end
    raise ParseError(f"{path}: {section} not closed")


def cell_figures(cells, components, connections, net, layers):
    gate = diffusion = 0.0
    for instance, terminal in connections:
        if instance == "PIN":
            continue
        master = components.get(instance)
        if master is None:
            fail(f"net {net}: instance {instance} is not among the DEF's components")
        cell = cells[master]
        pin = cell["pins"].get(terminal)
        if pin is None:
            fail(f"net {net}: {master} has no pin {terminal}")
        if pin["use"] in ("POWER", "GROUND"):
            fail(f"net {net}: joins the supply pin {terminal} of {instance}")
        diode = "ANTENNACELL" in cell["class"]
        needs_gate = not diode and pin["direction"] in ("INPUT", "INOUT")
        needs_diffusion = diode or pin["direction"] in ("OUTPUT", "INOUT")
        pin_gate = top_figure(pin, "ANTENNAGATEAREA", layers)
        pin_diffusion = top_figure(pin, "ANTENNADIFFAREA", layers)
        if needs_gate and pin_gate is None:
            fail(f"net {net}: {master} pin {terminal} ({instance}) has no ANTENNAGATEAREA in the kit")
        if needs_diffusion and pin_diffusion is None:
            fail(f"net {net}: {master} pin {terminal} ({instance}) has no ANTENNADIFFAREA in the kit")
        if needs_gate:
            gate += pin_gate
        if needs_diffusion:
            diffusion += pin_diffusion
    return gate, diffusion


def port_layers(lines, pin):
    found = []
    for index in range(pin["port"], pin["end"]):
        words = lines[index].split()
        if words[:1] == ["LAYER"]:
            found.append(words[1])
    return found or fail(f"pin {pin['name']}: no LAYER in its PORT")


def value_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("definition")
    parser.add_argument("macro")
    parser.add_argument("output")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    kit = os.path.join(arguments.flow_home, "platforms", "ihp-sg13g2", "lef")

    technology = os.path.join(kit, "sg13g2_tech.lef")
    cell_lefs = [os.path.join(kit, "sg13g2_stdcell.lef"), os.path.join(kit, arguments.macro + ".lef")]
    for path in [arguments.lef, arguments.definition, technology] + cell_lefs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    layers = routing_layers(technology)

    try:
        block_macros, block_lines = read_lef(arguments.lef, layers)
        components, def_pin_nets, nets = read_def(arguments.definition, layers)
        cells = {}
        for path in cell_lefs:
            cells.update(read_lef(path, layers)[0])
    except ParseError as error:
        fail(str(error))
    unknown = sorted(set(components.values()) - set(cells))
    if unknown:
        fail(f"{arguments.definition} places {', '.join(unknown[:5])}, which the kit's LEFs read do not define")
    if len(block_macros) != 1:
        fail(f"{arguments.lef}: expected one MACRO, found {len(block_macros)}")
    block = next(iter(block_macros.values()))

    # figures of every signal pin
    insertions = {}
    signal = kept = added = 0
    largest = {"ANTENNAGATEAREA": (0.0, None), "ANTENNADIFFAREA": (0.0, None)}
    counts = {"ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0}
    layer_names = {level: name for name, level in layers.items()}
    for name in block["order"]:
        pin = block["pins"][name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        if pin["direction"] is None or pin["port"] is None:
            fail(f"{arguments.lef}: pin {name} has no DIRECTION or no PORT")
        net = def_pin_nets.get(name)
        if net is None or net not in nets:
            fail(f"pin {name}: its net is not in {arguments.definition}")
        connections, top = nets[net]
        gate, diffusion = cell_figures(cells, components, connections, net, layers)
        if top < 0:
            top = min(layers[layer] for layer in port_layers(block_lines, pin) if layer in layers)

        # The figures go on the highest layer of the net inside the block, as the writer places its own,
        # because the cells join the pin only once that layer is made. The writer rounds to six decimals.
        new_lines = []
        for kind, value in (("ANTENNADIFFAREA", diffusion), ("ANTENNAGATEAREA", gate)):
            given = top_figure(pin, kind, layers)
            if given is None and value > 0:
                if kind == "ANTENNAGATEAREA" and pin["models"] == 0:
                    new_lines.append("    ANTENNAMODEL OXIDE1 ;")
                new_lines.append(f"    {kind} {value_text(value)} LAYER {layer_names[top]} ;")
                added += 1
            elif given is not None and abs(given - value) > 1e-5 + 1e-6 * value:
                fail(f"pin {name}: the LEF gives {kind} {given}, the cells on net {net} add up to "
                     f"{value_text(value)}")
            elif given is not None:
                kept += 1
            if value > 0:
                counts[kind] += 1
                if value > largest[kind][0]:
                    largest[kind] = (value, name)
        if new_lines:
            insertions[pin["port"]] = new_lines

    # copy with the figures before each pin's first PORT
    output = []
    for index, line in enumerate(block_lines):
        output.extend(insertions.get(index, []))
        output.append(line)
    temporary = arguments.output + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output))
    os.replace(temporary, arguments.output)

    summary = []
    for kind, label in (("ANTENNAGATEAREA", "gate area"), ("ANTENNADIFFAREA", "diffusion area")):
        value, where = largest[kind]
        largest_text = f" (largest {value_text(value)} um2, {where})" if where else ""
        summary.append(f"{counts[kind]} with {label}{largest_text}")
    print(f"pin_antenna: {block['name']} {len(block['order'])} pins, {signal} signal, {', '.join(summary)}")
    print(f"pin_antenna: {kept} figures in the LEF agree with the cells, {added} added, written to "
          f"{arguments.output}")


if __name__ == "__main__":
    main()
