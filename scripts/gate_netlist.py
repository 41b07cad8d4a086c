"""Flat gate-level netlist, cell library, power intent and region reader for the scan and clamp checks."""

import gzip
import re


class CheckError(Exception):
    pass


FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base_cell(master):
    return FLAVOR.sub("_ASAP7_75t_R", master)


def read_liberty(paths):
    """Return {cell: {"pins": {pin: direction}, "functions": {pin: expr}, "sequential": bool}},
    with "ff": (state, inverted state, next state) for a flop."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"pins": {}, "functions": {}, "sequential": False}
            cell["sequential"] = bool(re.search(r"^\s*(ff|latch|statetable|ff_bank|clock_gating_integrated_cell)\b", body, re.M))
            flop = re.search(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body, re.M)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                cell["ff"] = (flop.group(1), flop.group(2), next_state.group(1) if next_state else None)
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\(|\Z)", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                if not direction:
                    continue
                cell["pins"][pin.group(2)] = direction.group(1)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin.group(3), re.M)
                if function:
                    cell["functions"][pin.group(2)] = function.group(1)
            if not cell["pins"]:
                raise CheckError("%s: cell %s has no pins" % (path, name))
            cells[name] = cell
    if not cells:
        raise CheckError("no cells in the libraries")
    return cells


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CheckError("concatenation not understood: %s" % text[:60])
        return [clean(item) for item in text[1:-1].split(",")]
    return [clean(text)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].split()[0]
    if not re.match(r"^[\w$./\[\]:']+$", name):
        raise CheckError("net name not understood: %r" % name)
    return name


class Netlist:
    """One flat module: ports, instances and the pins on every net."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.roots = {}
        self.read()
        self.index()

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("%s: %s" % (self.path, error))
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise CheckError("%s: %d modules, a flat netlist has one" % (self.path, len(modules)))
        self.name = modules[0]
        body = text[text.index(";", text.index("module")) + 1:]
        if not re.search(r"\bendmodule\s*$", body):
            raise CheckError("%s: no endmodule at the end" % self.path)
        body = body[:body.rindex("endmodule")]
        statement_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
                if not match:
                    raise CheckError("%s: port not understood: %s" % (self.path, statement[:80]))
                name = clean(match.group(4))
                if match.group(2) is None:
                    self.ports[name] = match.group(1)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = match.group(1)
                continue
            if keyword in ("wire", "supply0", "supply1"):
                continue
            if keyword == "assign":
                raise CheckError("%s: assign statements are not read: %s" % (self.path, statement[:80]))
            match = statement_pattern.match(statement)
            if not match:
                raise CheckError("%s: statement not understood: %s" % (self.path, statement[:80]))
            master, name, pins_text = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, nets_text in pin_pattern.findall(pins_text):
                nets = split_nets(nets_text)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
            if pin_pattern.sub("", pins_text).replace(",", "").strip():
                raise CheckError("%s: pins of %s not understood" % (self.path, name))
            if name in self.instances:
                raise CheckError("%s: instance %s appears twice" % (self.path, name))
            self.instances[name] = (master, pins)
        if not self.ports or not self.instances:
            raise CheckError("%s: no ports or no instances" % self.path)

    def cell(self, master):
        cell = self.library.get(base_cell(master))
        if cell is None:
            raise CheckError("%s: no library cell for %s" % (self.path, master))
        return cell

    def direction(self, master, pin):
        pins = self.cell(master)["pins"]
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus in pins:
            return pins[bus]
        raise CheckError("%s: %s has no pin %s" % (self.path, master, pin))

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if re.match(r"^\d+'[bB]", net):
                    continue
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        raise CheckError("%s: net %s has two drivers" % (self.path, net))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        return self.drivers.get(net)

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def single_input(self, name):
        """(input net, inverted) of a buffer or inverter, None for any other cell."""
        master, pins = self.instances[name]
        cell = self.cell(master)
        inputs = [pin for pin in pins if self.direction(master, pin) == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["sequential"] or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell["functions"]:
            return None
        function = cell["functions"][outputs[0]].replace(" ", "")
        if function in (inputs[0], "(%s)" % inputs[0]):
            return pins[inputs[0]], False
        if function in ("!%s" % inputs[0], "(!%s)" % inputs[0], "!(%s)" % inputs[0]):
            return pins[inputs[0]], True
        return None

    def tied(self, net):
        """True where a tie cell drives the net, through buffers and inverters."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return False
            if self.master(driver[0]).startswith("TIE"):
                return True
            step = self.single_input(driver[0])
            if not step:
                return False
            net = step[0]
        return False

    def clock_root(self, net):
        """Port at the root of a clock net, through buffers, inverters and clock gates."""
        trail = []
        while net not in self.roots:
            trail.append(net)
            driver = self.driver(net)
            if driver is None:
                self.roots[net] = "undriven %s" % net
            elif driver[0] == "port":
                self.roots[net] = net
            elif self.master(driver[0]).startswith("ICG"):
                net = self.pin_net(driver[0], "CLK")
                continue
            elif self.single_input(driver[0]):
                net = self.single_input(driver[0])[0]
                continue
            else:
                self.roots[net] = "%s (%s)" % (driver[0], self.master(driver[0]))
            break
        for item in trail:
            self.roots[item] = self.roots[net]
        return self.roots[net]


def set_apart(netlist, scan_flops, spare_prefix, retired, in_use=()):
    """Spare flops and retired registers, which stay off the chains, and the faults among them.
    A spare flop that a metal-only change has put in use is an ordinary scan flop."""
    if not spare_prefix:
        raise CheckError("the spare prefix is empty")
    faults = ["retired register %s is not a scan flop of the netlist" % name
              for name in sorted(set(retired) - scan_flops)]
    faults += ["spare in use %s is not a spare scan flop of the netlist" % name
               for name in sorted(set(in_use)) if name not in scan_flops or not name.startswith(spare_prefix)]
    apart = {name for name in scan_flops
             if (name.startswith(spare_prefix) and name not in in_use) or name in retired}
    # A set-apart flop must be clocked from a tie cell, so that no flop that holds state
    # leaves the chains by its name alone.
    for name in sorted(apart):
        clock = netlist.pin_net(name, "CLK")
        if not netlist.tied(clock):
            faults.append("%s is set apart from scan, but its clock comes from %s"
                          % (name, netlist.clock_root(clock) if clock else "no net"))
    return apart, faults


UPF_SKIPPED = {"create_supply_port", "create_supply_net", "connect_supply_net", "set_domain_supply_net"}
UPF_OPTIONS = {
    "create_power_domain": {"-elements"},
    "set_isolation": {"-domain", "-elements", "-applies_to", "-clamp_value", "-isolation_signal",
                      "-isolation_sense", "-location", "-instance"},
    "use_interface_cell": {"-domain", "-strategy", "-lib_cells"},
}


def upf_words(text, path, in_list=False):
    """Commands of a Tcl script as lists of (line, words), braces kept around braced words.
    Substitution is refused outside lists, because the checks would then read another file
    than a tool does."""
    commands = []
    position, line = 0, 1
    words, start = [], 1

    def fail(message):
        raise CheckError("%s:%d: %s" % (path, line, message))

    while position < len(text):
        char = text[position]
        if char == "\\" and text.startswith("\\\n", position):
            position += 2
            line += 1
            continue
        if char in " \t":
            position += 1
            continue
        if char in "\n;":
            if words:
                commands.append((start, words))
                words = []
            line += char == "\n"
            position += 1
            continue
        if char == "#" and not words:
            while position < len(text) and text[position] != "\n":
                position += 1
            continue
        if not words:
            start = line
        if char == "{":
            depth, end = 0, position
            while True:
                if end >= len(text):
                    fail("unbalanced braces")
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            word = text[position:end + 1]
            if end + 1 < len(text) and text[end + 1] not in " \t\n;\\":
                fail("characters after a closing brace")
        else:
            end = position
            while end < len(text) and text[end] not in " \t\n;":
                end += 1
            word = text[position:end]
            end -= 1
            if re.search(r"[{}\"\\]" if in_list else r"[\[\]${}\"\\]", word):
                fail("substitution or quoting not read: %s" % word)
        words.append(word)
        line += word.count("\n")
        position = end + 1
    if words:
        commands.append((start, words))
    return commands


def upf_list(word, path, line):
    """Items of a Tcl list word; an item in braces keeps them."""
    body = word[1:-1] if word.startswith("{") else word
    if "#" in body or ";" in body:
        raise CheckError("%s:%d: list not understood: %s" % (path, line, word[:60]))
    items = []
    for _, words in upf_words(body.replace("\n", " "), "%s:%d" % (path, line), in_list=True):
        items += words
    return items


def upf_name(word, path, line):
    if not re.match(r"^[\w/.\[\]$]+$", word):
        raise CheckError("%s:%d: name not understood: %s" % (path, line, word))
    return word


def read_upf(path):
    """Return the power domains with their elements and the isolation strategies.
    A strategy's elements are None where it has no -elements, and its instances are
    (cell, port) pairs."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error))
    domains = {}
    strategies = {}
    cells = {}
    pending = upf_words(text, path)
    while pending:
        line, words = pending.pop(0)
        command = words[0]
        if command == "if":
            # the condition is not evaluated, and the body is read as if it always ran
            if len(words) != 3 or not words[2].startswith("{"):
                raise CheckError("%s:%d: if not understood" % (path, line))
            pending = [(line + number - 1, inner) for number, inner in upf_words(words[2][1:-1], path)] + pending
            continue
        if command in UPF_SKIPPED:
            continue
        if command not in UPF_OPTIONS:
            raise CheckError("%s:%d: command not read: %s" % (path, line, command))
        if len(words) < 2 or words[1].startswith("-"):
            raise CheckError("%s:%d: %s without a name" % (path, line, command))
        name = upf_name(words[1], path, line)
        options = {}
        rest = words[2:]
        while rest:
            key = rest.pop(0)
            if key not in UPF_OPTIONS[command]:
                raise CheckError("%s:%d: option not read: %s %s" % (path, line, command, key))
            if key in options or not rest:
                raise CheckError("%s:%d: %s given twice or without a value" % (path, line, key))
            options[key] = rest.pop(0)

        def names(key):
            return [upf_name(item, path, line) for item in upf_list(options[key], path, line)]

        def single(key):
            if key not in options:
                return None
            values = names(key)
            if len(values) != 1:
                raise CheckError("%s:%d: %s takes one value" % (path, line, key))
            return values[0]

        if command == "create_power_domain":
            if name in domains:
                raise CheckError("%s:%d: domain %s declared twice" % (path, line, name))
            domains[name] = names("-elements") if "-elements" in options else []
        elif command == "set_isolation":
            if name in strategies:
                raise CheckError("%s:%d: strategy %s declared twice" % (path, line, name))
            if "-domain" not in options or "-isolation_signal" not in options:
                raise CheckError("%s:%d: isolation strategy without a domain or signal" % (path, line))
            pairs = []
            if "-instance" in options:
                for item in upf_list(options["-instance"], path, line):
                    pair = upf_list(item, path, line) if item.startswith("{") else []
                    if len(pair) != 2:
                        raise CheckError("%s:%d: -instance pair not understood: %s" % (path, line, item))
                    pairs.append((upf_name(pair[0], path, line), upf_name(pair[1], path, line)))
            # IEEE 1801 takes a missing sense as high and a missing target as both
            strategies[name] = {"domain": single("-domain"),
                                "signal": single("-isolation_signal"),
                                "sense": single("-isolation_sense") or "high",
                                "clamp": single("-clamp_value"),
                                "applies_to": single("-applies_to") or "both",
                                "location": single("-location"),
                                "elements": names("-elements") if "-elements" in options else None,
                                "instances": pairs}
        else:
            for strategy in names("-strategy") if "-strategy" in options else [""]:
                cells[strategy] = names("-lib_cells") if "-lib_cells" in options else []
    if not domains:
        raise CheckError("%s: no create_power_domain" % path)
    if not strategies:
        raise CheckError("%s: no set_isolation" % path)
    for name, strategy in strategies.items():
        if strategy["domain"] not in domains:
            raise CheckError("%s: strategy %s names an unknown domain %s" % (path, name, strategy["domain"]))
        strategy["lib_cells"] = cells.get(name, [])
    return domains, strategies


def read_def_groups(path):
    """Return {group: set(members)} from the GROUPS section of a DEF."""
    groups = {}
    found = False
    try:
        with open(path) as handle:
            inside = False
            current = None
            options = False
            for line in handle:
                if line.startswith("GROUPS"):
                    inside = found = True
                    continue
                if not inside:
                    continue
                if line.startswith("END GROUPS"):
                    break
                for word in line.replace(";", " ; ").split():
                    if word == ";":
                        current = None
                        options = False
                    elif current is None:
                        if word != "-":
                            raise CheckError("%s: GROUPS line not understood: %s" % (path, line.strip()))
                        current = ""
                    elif current == "":
                        current = word
                        groups[current] = set()
                    elif word == "+":
                        options = True
                    elif not options:
                        groups[current].add(word.replace("\\", ""))
    except OSError as error:
        raise CheckError("%s: %s" % (path, error))
    if not found:
        raise CheckError("%s: no GROUPS section" % path)
    return groups


def element_pattern(elements):
    """Instance names under the given hierarchical elements, as the flat netlist spells them."""
    return re.compile(r"^(%s)[./]" % "|".join(re.escape(element) for element in elements))
