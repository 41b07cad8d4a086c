"""Flat gate-level netlist, cell library, power intent and region reader for the scan and clamp checks."""

import gzip
import re


class CheckError(Exception):
    pass


FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base_cell(master):
    return FLAVOR.sub("_ASAP7_75t_R", master)


def read_liberty(paths):
    """Return {cell: {"pins": {pin: direction}, "functions": {pin: expr}, "sequential": bool}}."""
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


def read_upf(path):
    """Return the power domains with their elements and the isolation strategies."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error))
    text = re.sub(r"\\\n", " ", text)
    domains = {}
    strategies = {}
    cells = {}
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        options = {}
        key = None
        for word in words[1:]:
            if word.startswith("-"):
                key = word
                options[key] = []
            elif key:
                options[key].append(word.strip("{}"))
        if words[0] == "create_power_domain":
            if len(words) < 2 or words[1].startswith("-"):
                raise CheckError("%s: domain without a name: %s" % (path, line.strip()))
            domains[words[1]] = [item for item in options.get("-elements", []) if item]
        elif words[0] == "set_isolation":
            if "-domain" not in options or "-isolation_signal" not in options:
                raise CheckError("%s: isolation strategy without a domain or signal: %s" % (path, line.strip()))
            strategies[words[1]] = {"domain": options["-domain"][0],
                                    "signal": options["-isolation_signal"][0],
                                    "sense": (options.get("-isolation_sense") or ["low"])[0],
                                    "clamp": (options.get("-clamp_value") or ["0"])[0],
                                    "applies_to": (options.get("-applies_to") or ["both"])[0]}
        elif words[0] == "use_interface_cell":
            cells[(options.get("-strategy") or [""])[0]] = [item for item in options.get("-lib_cells", []) if item]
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
