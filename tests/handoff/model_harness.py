#!/usr/bin/env python3
import argparse
import math
import re
import sys


class HarnessError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise HarnessError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = unquote(tokens[position])
                position += 1
                expect(";")
                group.attributes[name] = value
            elif tokens[position] == "(":
                found = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, found)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex[name] = found
            else:
                raise HarnessError(f"{path}: statement '{name}' is neither an attribute nor a group")

    top = Group("file", [])
    try:
        body(top)
    except IndexError:
        raise HarnessError(f"{path}: ends inside a statement")
    if position != len(tokens):
        raise HarnessError(f"{path}: unbalanced '}}' at token {position}")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise HarnessError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise HarnessError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0]
        self.name = self.cell.name()
        time_unit = self.library.attributes.get("time_unit")
        if time_unit != "1ns":
            raise HarnessError(f"{path}: time unit {time_unit}, the harness works in 1ns")
        self.pins = {}
        self.order = []
        for group in self.cell.find("pin", "bus"):
            members = [group] if group.kind == "pin" else group.find("pin")
            for pin in members:
                direction = pin.attributes.get("direction") or group.attributes.get("direction")
                if direction not in ("input", "output"):
                    raise HarnessError(f"{path}: pin {pin.name()} has direction {direction}")
                self.pins[pin.name()] = pin
                self.order.append((pin.name(), direction))
        if not self.order:
            raise HarnessError(f"{path}: cell {self.name} has no signal pins")
        self.clocks = [name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true"]

    def arcs(self, name):
        return [(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin", ""))
                for timing in self.pins[name].find("timing")]

    def buses(self):
        # port base name, direction, (high, low) or None, in the order of the .lib
        found = {}
        for name, direction in self.order:
            match = BIT.match(name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, None)
            if base in found:
                if index is None or found[base][1] is None or found[base][0] != direction:
                    raise HarnessError(f"{self.path}: port {base} mixes bits and scalars or directions")
                found[base][1].append(index)
            else:
                found[base] = [direction, None if index is None else [index]]
        ports = []
        for base, (direction, indices) in found.items():
            if indices is None:
                ports.append((base, direction, None))
                continue
            high, low = max(indices), min(indices)
            if sorted(indices) != list(range(low, high + 1)):
                raise HarnessError(f"{self.path}: bus {base} has gaps")
            ports.append((base, direction, (high, low)))
        return ports

    def table(self, pin, timing_type, table_kind):
        groups = [timing for timing in self.pins[pin].find("timing")
                  if timing.attributes.get("timing_type") == timing_type]
        if len(groups) != 1:
            raise HarnessError(f"{self.path}: {pin} has {len(groups)} {timing_type} groups")
        tables = groups[0].find(table_kind)
        if len(tables) != 1:
            raise HarnessError(f"{self.path}: {pin} {timing_type} has no {table_kind} table")
        table = tables[0]
        index = table.complex.get("index_1")
        if index is None:
            templates = [template for template in self.library.find("lu_table_template")
                         if template.name() == table.name()]
            if len(templates) != 1:
                raise HarnessError(f"{self.path}: template {table.name()} not found")
            template = templates[0]
            if template.attributes.get("variable_1") != "input_net_transition" or "variable_2" in template.attributes:
                raise HarnessError(f"{self.path}: {pin} {timing_type} table is not indexed by input transition alone")
            index = template.complex["index_1"]
        try:
            slews = [float(value) for value in index[0].split(",")]
            values = [float(value) for value in table.complex["values"][0].split(",")]
        except (KeyError, IndexError, ValueError):
            raise HarnessError(f"{self.path}: {pin} {timing_type} table cannot be read")
        if len(slews) != len(values):
            raise HarnessError(f"{self.path}: {pin} {timing_type} table has {len(values)} values for {len(slews)} slews")
        return slews, values


def interpolate(slews, values, slew):
    # linear between the two neighbouring points, and along the end segment beyond the table
    if len(slews) == 1:
        return values[0]
    upper = 1
    while upper < len(slews) - 1 and slews[upper] < slew:
        upper += 1
    lower = upper - 1
    share = (slew - slews[lower]) / (slews[upper] - slews[lower])
    return values[lower] + share * (values[upper] - values[lower])


# constraints

class Port:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction


class Clock:
    def __init__(self, name, period, waveform, source, virtual):
        self.name = name
        self.period = period
        self.waveform = waveform
        self.source = source
        self.virtual = virtual
        self.uncertainty = {}


class Inside:
    # a pin or cell of the block, which the harness does not contain
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name


def object_name(value):
    return value.name if isinstance(value, (Port, Clock, Inside)) else str(value)


def flatten(value):
    if isinstance(value, list):
        return [item for element in value for item in flatten(element)]
    return [value]


def glob_regex(pattern):
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


class Constraints:
    def __init__(self, model, path):
        self.model = model
        self.path = path
        self.ports = {name: Port(name, direction) for name, direction in model.order}
        self.variables = {}
        self.clocks = {}
        self.capacitance_scale = 1.0
        self.case = {}
        self.drivers = {}
        self.transitions = {}
        self.loads = {}
        self.delays = []
        self.dropped = {}
        self.line = 0

    def fail(self, message):
        raise HarnessError(f"{self.path}:{self.line}: {message}")

    # tcl words

    def evaluate(self, text):
        position = 0
        while position < len(text):
            while position < len(text) and text[position] in " \t\n;":
                position += 1
            if position >= len(text):
                break
            self.line = text.count("\n", 0, position) + 1
            if text[position] == "#":
                while position < len(text) and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue
            words, position = self.words(text, position)
            if words:
                self.command(words)

    def words(self, text, position, closing=None):
        words = []
        while position < len(text):
            character = text[position]
            if character == "\\" and position + 1 < len(text) and text[position + 1] == "\n":
                position += 2
                continue
            if character in " \t":
                position += 1
                continue
            if character in "\n;" and closing is None:
                break
            if closing is not None and character == closing:
                return words, position + 1
            if closing is not None and character == "\n":
                position += 1
                continue
            expand = text.startswith("{*}", position) and position + 3 < len(text) and text[position + 3] not in " \t\n"
            if expand:
                position += 3
            value, position = self.word(text, position, closing)
            if expand:
                words.extend(value if isinstance(value, list) else str(value).split())
            else:
                words.append(value)
        if closing is not None:
            self.fail(f"missing '{closing}'")
        return words, position

    def word(self, text, position, closing=None):
        if text[position] == "{":
            depth = 0
            start = position
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                self.fail("unbalanced braces")
            return text[start + 1:position], position + 1
        quoted = text[position] == '"'
        if quoted:
            position += 1
        parts = []
        while position < len(text):
            character = text[position]
            if quoted and character == '"':
                position += 1
                break
            if not quoted and (character in " \t\n;" or character == closing):
                break
            if character == "\\" and position + 1 < len(text):
                if text[position + 1] == "\n":
                    if not quoted:
                        break
                    parts.append(" ")
                else:
                    parts.append(text[position + 1])
                position += 2
            elif character == "[":
                words, position = self.words(text, position + 1, closing="]")
                parts.append(self.command(words) if words else "")
            elif character == "$":
                match = re.compile(r"\$(?:\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*))").match(text, position)
                if not match:
                    self.fail("a lone '$'")
                name = (match.group(1) or match.group(2)).lstrip(":")
                if name not in self.variables:
                    self.fail(f"variable '{name}' is not set")
                parts.append(self.variables[name])
                position = match.end()
            else:
                parts.append(character)
                position += 1
        else:
            if quoted:
                self.fail("missing '\"'")
        if len(parts) == 1 and not isinstance(parts[0], str):
            return parts[0], position
        return "".join(" ".join(object_name(item) for item in flatten(part)) if not isinstance(part, str) else part
                       for part in parts), position

    # options

    def options(self, words, flags, valued):
        found = {}
        positional = []
        index = 0
        while index < len(words):
            word = words[index]
            if isinstance(word, str) and word.startswith("-") and not re.match(r"^-?[0-9.]", word):
                if word in flags:
                    found[word] = True
                elif word in valued:
                    if index + 1 >= len(words):
                        self.fail(f"{word} has no value")
                    found[word] = words[index + 1]
                    index += 1
                else:
                    self.fail(f"option {word} is not handled")
            else:
                positional.append(word)
            index += 1
        return found, positional

    def number(self, value, what):
        try:
            found = float(value)
        except (TypeError, ValueError):
            found = math.nan
        if not math.isfinite(found):
            self.fail(f"{what} '{object_name(value)}' is not a number")
        return found

    def port_list(self, value, what):
        found = flatten(value)
        if not found:
            self.fail(f"{what}: no ports")
        for item in found:
            if not isinstance(item, Port):
                self.fail(f"{what}: '{object_name(item)}' is not a port of {self.model.name}")
        return found

    def clock_list(self, value, what):
        found = []
        for item in flatten(value):
            if isinstance(item, str):
                for name in item.split():
                    if name not in self.clocks:
                        self.fail(f"{what}: clock '{name}' is not defined")
                    found.append(self.clocks[name])
            elif isinstance(item, Clock):
                found.append(item)
            else:
                self.fail(f"{what}: '{object_name(item)}' is not a clock")
        if not found:
            self.fail(f"{what}: no clocks")
        return found

    def patterns(self, positional):
        return [pattern for item in flatten(positional) for pattern in object_name(item).split()]

    def direction_filter(self, expression):
        match = re.fullmatch(r"\s*direction\s*==\s*(input|output)\s*", str(expression))
        if not match:
            self.fail(f"filter '{expression}' is not handled")
        return match.group(1)

    # commands

    def command(self, words):
        name = words[0]
        if not isinstance(name, str):
            self.fail("a command name is not a word")
        handler = getattr(self, "do_" + name, None)
        if handler is None:
            self.fail(f"'{name}' cannot be classified")
        return handler(words[1:])

    def do_set(self, words):
        if len(words) == 1:
            if words[0] not in self.variables:
                self.fail(f"variable '{words[0]}' is not set")
            return self.variables[words[0]]
        if len(words) != 2:
            self.fail("set takes a name and a value")
        self.variables[str(words[0]).lstrip(":")] = words[1]
        return words[1]

    def do_list(self, words):
        return list(words)

    def do_current_design(self, words):
        if words and str(words[0]) != self.model.name:
            self.fail(f"current_design {words[0]}, the model's cell is {self.model.name}")
        return self.model.name

    def do_get_ports(self, words):
        options, positional = self.options(words, {"-quiet"}, {"-filter"})
        direction = self.direction_filter(options["-filter"]) if "-filter" in options else None
        found = []
        for pattern in self.patterns(positional):
            regex = glob_regex(pattern)
            matched = [port for name, port in self.ports.items()
                       if regex.match(name) or (BIT.match(name) and regex.match(BIT.match(name).group(1)))]
            if not matched:
                self.fail(f"get_ports '{pattern}' matches no port of {self.model.name}")
            found.extend(port for port in matched if port not in found)
        return [port for port in found if direction is None or port.direction == direction]

    def do_all_inputs(self, words):
        self.options(words, set(), set())
        return [port for port in self.ports.values() if port.direction == "input"]

    def do_all_outputs(self, words):
        self.options(words, set(), set())
        return [port for port in self.ports.values() if port.direction == "output"]

    def do_all_clocks(self, words):
        self.options(words, set(), set())
        return list(self.clocks.values())

    def do_get_clocks(self, words):
        options, positional = self.options(words, set(), set())
        return self.clock_list(positional, "get_clocks")

    def do_get_pins(self, words):
        options, positional = self.options(words, {"-hierarchical"}, {"-of_objects", "-filter"})
        if "-of_objects" in options:
            owners = [object_name(item) for item in flatten(options["-of_objects"])]
            direction = self.direction_filter(options["-filter"]) if "-filter" in options else "any"
            return [Inside("pin", f"{owner}/({direction})") for owner in owners]
        if "-filter" in options:
            self.fail("get_pins -filter without -of_objects is not handled")
        return [Inside("pin", pattern) for pattern in self.patterns(positional)]

    def do_get_cells(self, words):
        options, positional = self.options(words, {"-hierarchical"}, {"-filter"})
        return [Inside("cell", pattern) for pattern in self.patterns(positional)]

    def do_set_units(self, words):
        options, positional = self.options(words, set(), {"-time", "-capacitance", "-resistance", "-voltage",
                                                           "-current", "-power"})
        if positional:
            self.fail("set_units takes options alone")
        if "-time" in options and str(options["-time"]).lower() not in ("ns", "1ns"):
            self.fail(f"time unit {options['-time']}, the harness works in ns")
        if "-capacitance" in options:
            scales = {"pf": 1.0, "1pf": 1.0, "ff": 1e-3, "1ff": 1e-3}
            unit = str(options["-capacitance"]).lower()
            if unit not in scales:
                self.fail(f"capacitance unit {options['-capacitance']} is not handled")
            self.capacitance_scale = scales[unit]

    def do_create_clock(self, words):
        options, positional = self.options(words, set(), {"-name", "-period", "-waveform"})
        period = self.number(options.get("-period"), "period")
        sources = self.port_list(positional, "create_clock") if positional else []
        name = str(options.get("-name") or (sources[0].name if sources else ""))
        if not name:
            self.fail("create_clock without a name or source")
        if len(sources) > 1:
            self.fail("create_clock on more than one port")
        waveform = [self.number(edge, "waveform edge") for edge in str(options.get("-waveform", f"0 {period / 2}")).split()]
        if len(waveform) != 2:
            self.fail("waveform of more than two edges")
        self.clocks[name] = Clock(name, period, waveform, sources[0] if sources else None, not sources)

    def do_create_generated_clock(self, words):
        options, positional = self.options(words, set(), {"-name", "-source", "-edges", "-divide_by", "-master_clock"})
        sources = self.port_list(options.get("-source"), "create_generated_clock -source")
        masters = [clock for clock in self.clocks.values() if clock.source is sources[0]]
        if "-master_clock" in options:
            masters = [clock for clock in masters if clock.name == object_name(options["-master_clock"])]
        if len(masters) != 1:
            self.fail(f"generated clock source {sources[0].name} has {len(masters)} master clocks")
        master = masters[0]
        targets = flatten(positional)
        if not targets or any(not isinstance(target, Inside) for target in targets):
            self.fail("create_generated_clock is expected on a pin inside the block")
        name = str(options.get("-name") or "")
        if not name:
            self.fail("create_generated_clock without a name")
        if ("-edges" in options) == ("-divide_by" in options):
            self.fail("create_generated_clock needs exactly one of -edges and -divide_by")
        if "-edges" in options:
            edges = [int(self.number(edge, "edge")) for edge in str(options["-edges"]).split()]
            if len(edges) != 3 or edges[0] % 2 != 1 or not edges[0] < edges[1] < edges[2]:
                self.fail(f"edges {edges} are not a rising-first list of three")

            def time(edge):
                cycle, phase = divmod(edge - 1, 2)
                return cycle * master.period + master.waveform[phase]

            waveform = [time(edges[0]), time(edges[1])]
            period = time(edges[2]) - time(edges[0])
        else:
            divide = int(self.number(options["-divide_by"], "divide_by"))
            period = master.period * divide
            waveform = [master.waveform[0], master.waveform[0] + period / 2]
        # The block's generated clocks come out of cells inside it, so the harness can only carry them as
        # virtual clocks with the same edges.
        self.clocks[name] = Clock(name, period, waveform, None, True)

    def do_set_clock_uncertainty(self, words):
        options, positional = self.options(words, {"-setup", "-hold"}, set())
        if len(positional) != 2:
            self.fail("set_clock_uncertainty takes a value and clocks (inter-clock forms are not handled)")
        value = self.number(positional[0], "uncertainty")
        checks = [check for check in ("setup", "hold") if "-" + check in options] or ["setup", "hold"]
        for clock in self.clock_list(positional[1], "set_clock_uncertainty"):
            for check in checks:
                clock.uncertainty[check] = value

    def do_set_propagated_clock(self, words):
        self.options(words, set(), set())
        self.dropped.setdefault("set_propagated_clock", 0)
        self.dropped["set_propagated_clock"] += 1

    def do_set_timing_derate(self, words):
        self.options(words, {"-early", "-late", "-cell_delay", "-net_delay", "-data", "-clock"}, set())
        self.dropped.setdefault("set_timing_derate", 0)
        self.dropped["set_timing_derate"] += 1

    def design_rule(self, command, words):
        options, positional = self.options(words, set(), set())
        self.number(positional[0] if positional else None, command)
        self.dropped.setdefault(command, 0)
        self.dropped[command] += 1

    def do_set_max_transition(self, words):
        self.design_rule("set_max_transition", words)

    def do_set_max_capacitance(self, words):
        self.design_rule("set_max_capacitance", words)

    def do_set_max_fanout(self, words):
        self.design_rule("set_max_fanout", words)

    def do_set_case_analysis(self, words):
        options, positional = self.options(words, set(), set())
        if len(positional) != 2 or str(positional[0]) not in ("0", "1"):
            self.fail("set_case_analysis takes 0 or 1 and ports")
        for port in self.port_list(positional[1], "set_case_analysis"):
            self.case[port.name] = str(positional[0])

    def do_set_driving_cell(self, words):
        options, positional = self.options(words, set(), {"-lib_cell", "-pin", "-from_pin", "-input_transition_rise",
                                                           "-input_transition_fall", "-library"})
        if "-lib_cell" not in options:
            self.fail("set_driving_cell without -lib_cell")
        text = []
        for option in ("-lib_cell", "-library", "-from_pin", "-pin", "-input_transition_rise", "-input_transition_fall"):
            if option in options:
                value = object_name(options[option])
                if option.startswith("-input_transition"):
                    value = format_ns(self.number(value, option))
                text.append(f"{option} {value}")
        for port in self.port_list(positional, "set_driving_cell"):
            if port.direction != "input":
                self.fail(f"set_driving_cell on output {port.name}")
            self.drivers[port.name] = " ".join(text)

    def do_set_input_transition(self, words):
        options, positional = self.options(words, {"-rise", "-fall", "-min", "-max"}, set())
        if len(positional) != 2 or options:
            self.fail("set_input_transition is handled with a value and ports alone")
        value = self.number(positional[0], "transition")
        for port in self.port_list(positional[1], "set_input_transition"):
            self.transitions[port.name] = value

    def do_set_load(self, words):
        options, positional = self.options(words, {"-pin_load"}, set())
        if len(positional) != 2:
            self.fail("set_load takes a value and ports")
        value = self.number(positional[0], "load") * self.capacitance_scale
        # A port load of a picofarad or more means the file was written in other units than it states.
        if not 0 <= value < 1.0:
            self.fail(f"load of {value:g} pF; give the file's capacitance unit with set_units")
        for port in self.port_list(positional[1], "set_load"):
            self.loads[port.name] = value

    def port_delay(self, kind, words):
        options, positional = self.options(words, {"-min", "-max", "-add_delay"}, {"-clock", "-reference_pin"})
        if len(positional) != 2:
            self.fail(f"set_{kind}_delay takes a value and ports")
        value = self.number(positional[0], "delay")
        clocks = self.clock_list(options.get("-clock"), f"set_{kind}_delay -clock")
        if len(clocks) != 1:
            self.fail(f"set_{kind}_delay against {len(clocks)} clocks")
        reference = None
        if "-reference_pin" in options:
            pins = flatten(options["-reference_pin"])
            if len(pins) != 1 or not isinstance(pins[0], Inside):
                self.fail("-reference_pin is expected to be one pin inside the block")
            reference = pins[0].name
        sides = [side for side in ("min", "max") if "-" + side in options] or ["min", "max"]
        for port in self.port_list(positional[1], f"set_{kind}_delay"):
            if port.direction != kind:
                self.fail(f"set_{kind}_delay on {port.direction} {port.name}")
            for side in sides:
                if "-add_delay" not in options:
                    self.delays = [delay for delay in self.delays if delay[1:3] != (side, port.name)]
                self.delays.append((kind, side, port.name, clocks[0].name, value, reference))

    def do_set_input_delay(self, words):
        self.port_delay("input", words)

    def do_set_output_delay(self, words):
        self.port_delay("output", words)


def format_ns(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def read_references(path):
    references = {}
    ended = False
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "reference":
                if len(fields) != 6 or fields[1] != "unit":
                    raise HarnessError(f"{path}:{number}: reference line is not 'reference unit CLOCK PIN EARLY LATE'")
                try:
                    arrivals = (float(fields[4]), float(fields[5]))
                except ValueError:
                    arrivals = (math.nan, math.nan)
                if not all(math.isfinite(value) for value in arrivals):
                    raise HarnessError(f"{path}:{number}: arrival is not a number")
                references[(fields[2], fields[3])] = arrivals
    if not ended:
        raise HarnessError(f"{path}: no 'end' line")
    if not references:
        raise HarnessError(f"{path}: no reference lines")
    return references


def bracket(names):
    return "[get_ports {" + " ".join(names) + "}]"


def grouped(entries):
    # one command for all the ports that share the same text
    commands = {}
    for text, port in entries:
        commands.setdefault(text, []).append(port)
    return [(text, ports) for text, ports in commands.items()]


def write_verilog(model, path):
    ports = model.buses()
    lines = [f"module harness ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {model.name} block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def write_constraints(model, constraints, references, path, exceptions):
    clocks = constraints.clocks
    ported = [clock for clock in clocks.values() if not clock.virtual]
    if len(ported) != 1 or ported[0].source.name not in model.clocks:
        raise HarnessError(f"{constraints.path}: expected one clock on the model's clock pin {model.clocks}")
    for port, value in (("scan_en", "0"), ("test_mode", "0")):
        if constraints.case.get(port) != value:
            raise HarnessError(f"{constraints.path}: functional mode needs set_case_analysis {value} on {port}")

    lines = ["# clocks"]
    for clock in clocks.values():
        source = "" if clock.virtual else f" [get_ports {clock.source.name}]"
        waveform = " ".join(format_ns(edge) for edge in clock.waveform)
        lines.append(f"create_clock -name {clock.name} -period {format_ns(clock.period)} -waveform {{{waveform}}}{source}")
    # The clock must be propagated, through the port's driving cell to the model's pin. With an ideal clock
    # the timer also takes the model's clock tree path out of its arcs, and every port slack moves by the
    # insertion delay (1.1 to 2.1 ns at the slow corner).
    lines.append(f"set_propagated_clock [get_clocks {ported[0].name}]")
    for clock in clocks.values():
        for check in ("setup", "hold"):
            if check in clock.uncertainty:
                lines.append(f"set_clock_uncertainty -{check} {format_ns(clock.uncertainty[check])} [get_clocks {clock.name}]")

    lines += ["", "# unit derate", "set_timing_derate -early 1.0", "set_timing_derate -late 1.0"]

    lines += ["", "# functional mode"]
    for value, ports in grouped((value, port) for port, value in sorted(constraints.case.items())):
        lines.append(f"set_case_analysis {value} {bracket(ports)}")

    lines += ["", "# drivers and loads"]
    for text, ports in grouped((text, port) for port, text in constraints.drivers.items()):
        lines.append(f"set_driving_cell {text} {bracket(ports)}")
    for value, ports in grouped((value, port) for port, value in constraints.transitions.items()):
        lines.append(f"set_input_transition {format_ns(value)} {bracket(ports)}")
    for value, ports in grouped((value, port) for port, value in constraints.loads.items()):
        lines.append(f"set_load {format_ns(value)} {bracket(ports)}")

    # Budgets counted from a register clock pin move to the clock port by that pin's arrival: an input's
    # data starts later by it and an output's capture comes later by it. The launch takes the late
    # arrival for setup and the early one for hold, the capture the other way round.
    lines += ["", "# port budgets from the clock port"]
    entries = []
    shifts = {}
    for kind, side, port, clock, value, reference in constraints.delays:
        shift = 0.0
        if reference is not None:
            if (clock, reference) not in references:
                raise HarnessError(f"no reference arrival for {clock} at {reference}")
            early, late = references[(clock, reference)]
            if kind == "input":
                shift = late if side == "max" else early
            else:
                shift = -(early if side == "max" else late)
            shifts[(clock, reference)] = (early, late)
        entries.append((f"set_{kind}_delay {format_ns(value + shift)} -clock {clock} -{side} -add_delay", port))
    for text, ports in grouped(entries):
        lines.append(f"{text} {bracket(ports)}")

    # A clock generated inside the block (cfg_clk) stands here as a virtual clock, while the model gives its
    # ports arcs on the clock pin. Its edges fall on every n-th edge of that clock, so a path between the two
    # is given n cycles for setup, counted in the slower clock, and hold at the launching edge.
    if exceptions:
        master = ported[0]
        for clock in clocks.values():
            if not clock.virtual:
                continue
            ratio = clock.period / master.period
            if abs(ratio - round(ratio)) > 1e-6 or round(ratio) < 2:
                raise HarnessError(f"{clock.name} is not a whole multiple of {master.name}")
            cycles = round(ratio)
            lines += ["", f"# {clock.name}, every {cycles}th edge of {master.name}"]
            for start, end, edge in ((clock.name, master.name, "-end"), (master.name, clock.name, "-start")):
                lines.append(f"set_multicycle_path {cycles} -setup {edge} -from [get_clocks {start}] -to [get_clocks {end}]")
                lines.append(f"set_multicycle_path {cycles - 1} -hold {edge} -from [get_clocks {start}] -to [get_clocks {end}]")

    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return shifts


def main():
    parser = argparse.ArgumentParser(description="harness netlist and constraints around a block timing model")
    parser.add_argument("--model", required=True, help="the block's .lib")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the functional mode")
    parser.add_argument("--arrivals", required=True, help="flat timing TSV with its reference lines")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--no-exceptions", action="store_true",
                        help="leave out the multicycle paths between the virtual clocks and the clock pin")
    arguments = parser.parse_args()
    try:
        model = Model(arguments.model)
        constraints = Constraints(model, arguments.sdc)
        with open(arguments.sdc) as channel:
            constraints.evaluate(channel.read())
        references = read_references(arguments.arrivals)
        write_verilog(model, arguments.verilog)
        shifts = write_constraints(model, constraints, references, arguments.constraints, not arguments.no_exceptions)
    except (HarnessError, OSError) as error:
        print(f"model_harness: {error}", file=sys.stderr)
        return 1
    for (clock, pin), (early, late) in sorted(shifts.items()):
        print(f"model_harness: {clock} budgets moved by {early:.6f}/{late:.6f} ns (early/late) from {pin}")
    for command, count in sorted(constraints.dropped.items()):
        print(f"model_harness: left out {count} {command}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
