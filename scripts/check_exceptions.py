#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from netlist import CELL, OUTPUT_PIN, NetlistError, cell_kind, read_verilog

EXCEPTION = re.compile(r"^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups|set_disable_timing)\b")
VARIABLE = re.compile(r"^set\s+(\w+)\s+(.*)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_HIGH = re.compile(r"^TIEHI")
RESET_FLOP = re.compile(r"^(DFFASRHQN|ASYNC_DFF)")
LOCKUP = "scan_lockup_*"
SYNCHRONIZER_STAGE = re.compile(r"^(?P<sync>(.*\.)?u_reset_sync_\w+)\.(?P<stage>stage[12])\$")
BYPASS = re.compile(r"^(.*\.)?u_reset_sync_\w+\.u_bypass\.u_select$")
SCAN_EN_LOW = "set_case_analysis 0 [get_ports scan_en]"
TEST_MODE_LOW = "set_case_analysis 0 [get_ports test_mode]"
BLOCK_OUTPUTS = {"fakeram7_128x64": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}

# the clock pin that captures the inputs of a memory, and the inputs that another clock pin captures. A lag memory
# reads on rclk and writes on wclk, and each may come through a clock gate of its own.
MEMORY_CLOCKS = {"fakeram7_128x64": ("clk", {}), "fakeregfile_128x64": ("wclk", {"ren_in": "rclk", "raddr_in": "rclk"})}

# every exception of each level, with the proof that it needs or the clocks that make it a crossing
SCAN_IN = ("scan inputs", "scan_in")
SCAN_OUT = ("scan outputs", "scan_out")
PARTITION_SCAN_OUT = ("partition scan outputs", "partition_scan_out")
LOCKUPS = ("lockup latches", "lockups")
RESET_PORTS = ("reset ports", "reset_ports")
PARTITION_RESETS = ("partition reset pins", "partition_resets")

CHANNEL_EXCEPTIONS = {
    "set_false_path -setup -from [get_ports {scan_in*}]": SCAN_IN,
    "set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n even_rst_n odd_rst_n}]": RESET_PORTS,
    "set_false_path -hold -from [get_ports {core_rst_n even_rst_n odd_rst_n}]": RESET_PORTS,
    "set_false_path -setup -to [get_ports {scan_out*}]": SCAN_OUT,
    "set_max_delay -ignore_clock_latency 800 -from [get_cells -quiet scan_lockup_*]": LOCKUPS,
    "set_false_path -hold -from [get_cells -quiet scan_lockup_*]": LOCKUPS,
}
CHANNEL_CROSSINGS = [
    ("[get_pins {*u_sync_write_pointer.stage1*/D *u_sync_write_ack.stage1*/D *u_sync_lane_reset.stage1*/D}]",
     "[get_clocks {even_clk odd_clk}]", {"core_clk"}),
    ("[get_cells {*_buffer.storage*}]", "[get_clocks core_clk]", {"even_clk", "odd_clk"}),
    ("[get_pins {*u_sync_read_pointer.stage1*/D *u_sync_flush.stage1*/D}]", "[get_clocks core_clk]",
     {"even_clk", "odd_clk"}),
]

TOP_EXCEPTIONS = {
    "set_false_path -setup -from [get_ports {scan_in*}]": SCAN_IN,
    "set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n apb_rst_n}]": RESET_PORTS,
    "set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]": RESET_PORTS,
    "set_max_delay -ignore_clock_latency 800 -to [get_pins {u_channel*/core_rst_n u_channel*/even_rst_n "
    "u_channel*/odd_rst_n}]": PARTITION_RESETS,
    "set_false_path -hold -to [get_pins {u_channel*/core_rst_n u_channel*/even_rst_n u_channel*/odd_rst_n}]":
        PARTITION_RESETS,
    "set_false_path -setup -to [get_ports {scan_out*}]": SCAN_OUT,
    "set_false_path -setup -through [get_pins {u_channel*/scan_out*}]": PARTITION_SCAN_OUT,
    "set_max_delay -ignore_clock_latency 800 -from [get_cells -quiet scan_lockup_*]": LOCKUPS,
    "set_false_path -hold -from [get_cells -quiet scan_lockup_*]": LOCKUPS,
}
TOP_CROSSINGS = [
    ("[get_pins {*u_register_file.u_sync_*.stage1*/D}]", "[get_clocks apb_clk]", {"core_clk"}),
    ("[get_cells {*u_apb_bridge.request_address* *u_apb_bridge.request_write* *u_apb_bridge.request_data*}]",
     "[get_clocks core_clk]", {"apb_clk"}),
    ("[get_cells {*u_apb_bridge.apb_reset_flag*}]", "[get_clocks core_clk]", {"apb_clk"}),
    ("[get_pins {*u_apb_bridge.u_sync_*.stage1*/D}]", "[get_clocks core_clk]", {"apb_clk"}),
    ("[get_cells {*u_register_file.response_*}]", "[get_clocks apb_clk]", {"core_clk"}),
    ("[get_cells {*u_register_file.core_reset_flag*}]", "[get_clocks apb_clk]", {"core_clk"}),
]

# each proof rests on the mode holding scan_en or test_mode at 0
CASES = {"scan_in": SCAN_EN_LOW, "scan_out": SCAN_EN_LOW, "partition_scan_out": SCAN_EN_LOW, "lockups": SCAN_EN_LOW,
         "reset_ports": TEST_MODE_LOW}

LEVELS = {
    "acs_channel": (CHANNEL_EXCEPTIONS, CHANNEL_CROSSINGS),
    "breezeway_acs": (TOP_EXCEPTIONS, TOP_CROSSINGS),
}


def crossing_table(crossings):
    table = {}
    for cells, clocks, own in crossings:
        for command in ("set_max_delay -ignore_clock_latency 800", "set_false_path -hold"):
            if cells.startswith("[get_pins"):
                table[f"{command} -from {clocks} -to {cells}"] = ("crossing", cells, own, clocks)
            else:
                table[f"{command} -from {cells} -to {clocks}"] = ("crossing", cells, own, clocks)
    return table


def read_exceptions(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    variables = {}
    found = []
    cases = set()
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split("#", 1)[0].split())
        if not text:
            continue
        assignment = VARIABLE.match(text)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2)
            continue
        if text.startswith("set_case_analysis "):
            cases.add(text)
            continue
        if EXCEPTION.match(text):
            if "\\" in text:
                raise NetlistError(f"{path}:{number}: an exception continued on the next line is not read")
            resolved = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)
            if "$" in resolved:
                raise NetlistError(f"{path}:{number}: unknown variable in '{text}'")
            found.append((number, resolved))
    return found, cases


def pattern_names(query):
    match = re.fullmatch(r"\[get_(cells|pins|ports)(?: -quiet)? \{?([^{}\]]*)\}?\]", query)
    if not match:
        raise NetlistError(f"cannot read the object query {query}")
    return match.group(1), match.group(2).split()


class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.alias = {}
        for target, source in module.assigns:
            if target and source:
                self.alias[target] = source
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.pins = {}
        self.port_bits = {}
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                self.port_bits[self.net(bit)] = (bit, direction)
                if direction == "output":
                    self.loads.setdefault(self.net(bit), []).append(("port", bit))
                else:
                    self.drivers[self.net(bit)] = ("port", bit)

        for cell, name, pins in module.instances:
            kind = cell_kind(cell)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.net(net)
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if self.is_output(cell, kind, pin, blocks):
                        self.drivers[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    @staticmethod
    def is_output(cell, kind, pin, blocks):
        if kind != "block":
            return bool(OUTPUT_PIN.match(pin))
        if cell in BLOCK_OUTPUTS:
            return pin in BLOCK_OUTPUTS[cell]
        if cell not in blocks:
            raise NetlistError(f"no netlist gives the pin directions of {cell}")
        direction = blocks[cell].ports.get(pin)
        if direction is None:
            raise NetlistError(f"{cell} has no port {pin}")
        return direction == "output"

    def base(self, name):
        match = CELL.match(self.cells[name])
        return match.group("base") if match else self.cells[name]

    def pin_net(self, name, pin):
        nets = self.pins[name].get(pin) or [None]
        if len(nets) != 1:
            raise NetlistError(f"{name}/{pin} is a bus")
        return self.net(nets[0]) if nets[0] else None

    def bus_net(self, name, pin, bit):
        nets = self.pins[name].get(pin) or []
        if not 0 <= bit < len(nets):
            return None
        net = nets[len(nets) - 1 - bit]
        return self.net(net) if net else None

    def ends(self, net):
        # the pins that a net reaches through buffers and inverters
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if (net, inversions) in seen:
                continue
            seen.add((net, inversions))
            for name, pin in self.loads.get(net, ()):
                if name != "port" and pin == "A" and (BUFFER.match(self.base(name)) or INVERTER.match(self.base(name))):
                    following = self.pin_net(name, "Y")
                    if following:
                        stack.append((following, inversions + bool(INVERTER.match(self.base(name)))))
                    continue
                found.append((name, pin, inversions % 2))
        return found

    def source(self, net):
        # the driver that a net comes from through buffers and inverters
        inversions = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, inversions % 2
            name, pin = driver
            if name == "port" or pin != "Y" or not (BUFFER.match(self.base(name)) or INVERTER.match(self.base(name))):
                return name, pin, inversions % 2
            inversions += bool(INVERTER.match(self.base(name)))
            net = self.pin_net(name, "A")
            if net is None:
                return None, None, inversions % 2
        raise NetlistError(f"buffer loop at {net}")

    def clock_root(self, name, pin="CLK"):
        net = self.pin_net(name, pin)
        for _ in range(1000):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            source, output = driver
            if source == "port":
                return output
            base = self.base(source)
            if BUFFER.match(base) or INVERTER.match(base):
                net = self.pin_net(source, "A")
            elif CLOCK_GATE.match(base):
                net = self.pin_net(source, "CLK")
            else:
                return None
        return None

    def matching(self, pattern):
        return sorted(name for name in self.cells if fnmatch.fnmatchcase(name, pattern))


class Proofs:
    def __init__(self, design):
        self.design = design
        self.failures = []
        self.notes = []
        self.scan_enable = {}

    def fail(self, text):
        self.failures.append(text)

    def scan_input(self, name, pin):
        # a scan flip-flop's SI is unused while its SE follows scan_en, which func holds at 0
        design = self.design
        if not (SCAN_FLOP.match(design.base(name)) and pin == "SI"):
            return False
        net = design.pin_net(name, "SE")
        if net not in self.scan_enable:
            source, port, inverted = design.source(net) if net else (None, None, 0)
            self.scan_enable[net] = source == "port" and port == "scan_en" and not inverted
        if not self.scan_enable[net]:
            self.fail(f"{name}/SE does not follow scan_en")
        return True

    def lockup(self, name):
        return fnmatch.fnmatchcase(name, LOCKUP) and bool(LATCH.match(self.design.base(name)))

    def partition(self, name):
        return name != "port" and self.design.cells[name] == "acs_channel"

    def load_clock(self, name, pin):
        if name == "port":
            return "core_clk"
        if self.partition(name):
            return self.design.clock_root(name, "core_clk")
        return self.design.clock_root(name)

    def scan_loads(self, label, net, allowed_ports):
        # every load must be a scan input, a lockup latch, a partition's scan_in or a scan output port
        loads = []
        for name, pin, _ in self.design.ends(net):
            if name == "port":
                ok = any(fnmatch.fnmatchcase(pin, pattern) for pattern in allowed_ports)
            elif self.partition(name):
                ok = bus(pin) == "scan_in"
            elif self.lockup(name):
                ok = pin == "D"
            else:
                ok = self.scan_input(name, pin)
            if not ok:
                where = pin if name == "port" else f"{name}/{pin}"
                self.fail(f"{label} reaches {where}, which is not a scan input")
            loads.append((name, pin))
        if not loads:
            self.fail(f"{label} drives nothing")
        return loads

    def clocks_of(self, loads):
        return {self.load_clock(name, pin) for name, pin in loads}

    def prove_scan_in(self):
        design = self.design
        ports = [bit for net, (bit, direction) in design.port_bits.items()
                 if direction == "input" and bit.startswith("scan_in")]
        if not ports:
            self.fail("no scan_in port")
        inside = 0
        for bit in sorted(ports):
            clocks = self.clocks_of(self.scan_loads(bit, design.net(bit), []))
            inside += clocks == {"core_clk"}
            self.notes.append(f"{bit} core_clk to {describe(clocks)}")
        return f"{count(ports, 'port')} timed on core_clk", scope(inside, len(ports))

    def prove_scan_out(self):
        design = self.design
        ports = [bit for net, (bit, direction) in design.port_bits.items()
                 if direction == "output" and bit.startswith("scan_out")]
        if not ports:
            self.fail("no scan_out port")
        inside = 0
        for bit in sorted(ports):
            name, pin, _ = design.source(design.net(bit))
            if name is None or name == "port":
                self.fail(f"{bit} has no driver in the design")
                continue
            if SCAN_FLOP.match(design.base(name)) and pin == "QN":
                if design.source(design.pin_net(name, "SI"))[0] is None:
                    self.fail(f"{bit} comes from {name}, which is on no chain")
                clock = design.clock_root(name)
            elif self.lockup(name) and pin == "Q":
                clock = design.clock_root(name)
            elif self.partition(name) and bus(pin) == "scan_out":
                clock = design.clock_root(name, "core_clk")
            else:
                self.fail(f"{bit} comes from {name}/{pin}, which is not the end of a chain")
                continue
            inside += clock == "core_clk"
            self.notes.append(f"{bit} {clock} to core_clk, from {name}")
        return f"{count(ports, 'port')} timed on core_clk", scope(inside, len(ports))

    def prove_partition_scan_out(self):
        design = self.design
        partitions = sorted(name for name in design.cells if self.partition(name))
        if not partitions:
            self.fail("no partition")
        pins = 0
        inside = 0
        for name in partitions:
            width = len(design.pins[name].get("scan_out", []))
            if width == 0:
                self.fail(f"{name} has no scan_out")
            for bit in range(width):
                net = design.bus_net(name, "scan_out", bit)
                if net is None:
                    self.fail(f"{name}/scan_out[{bit}] is unconnected")
                    continue
                clocks = self.clocks_of(self.scan_loads(f"{name}/scan_out[{bit}]", net, ["scan_out*"]))
                own = design.clock_root(name, "core_clk")
                inside += clocks == {own}
                pins += 1
                self.notes.append(f"{name}/scan_out[{bit}] {own} to {describe(clocks)}")
        return count(range(pins), "pin"), scope(inside, pins)

    def prove_lockups(self):
        design = self.design
        latches = [name for name in design.matching(LOCKUP)]
        if not latches:
            self.fail("no lockup latch, though the constraints expect them")
        inside = 0
        for name in latches:
            if not LATCH.match(design.base(name)):
                self.fail(f"{name} is a {design.cells[name]}, not a latch")
                continue
            source, pin, _ = design.source(design.pin_net(name, "D"))
            if source == "port":
                ok = bus(pin) == "scan_in"
            elif source is None:
                ok = False
            elif self.partition(source):
                ok = bus(pin) == "scan_out"
            elif self.lockup(source):
                ok = pin == "Q"
            else:
                ok = bool(SCAN_FLOP.match(design.base(source))) and pin in ("Q", "QN")
            if not ok:
                where = "nothing" if source is None else pin if source == "port" else f"{source}/{pin}"
                self.fail(f"{name}/D comes from {where}, which is not on a scan chain")
            own = design.clock_root(name)
            if own is None:
                self.fail(f"{name}/CLK is not traced to a clock port")
            loads = self.scan_loads(f"{name}/Q", design.pin_net(name, "Q"), ["scan_out*"])
            clocks = self.clocks_of(loads)
            inside += clocks == {own}
            self.notes.append(f"{name} {own} to {describe(clocks)}")
        return count(latches, "latch", "latches"), scope(inside, len(latches))

    def reset_synchronizer(self, name, clock, checked):
        design = self.design
        stage = SYNCHRONIZER_STAGE.match(name)
        if not stage or not RESET_FLOP.match(design.base(name)):
            return False
        synchronizer = stage.group("sync")
        if synchronizer in checked:
            return True
        checked.add(synchronizer)
        stages = {}
        for other in design.matching(f"{synchronizer}.stage*"):
            match = SYNCHRONIZER_STAGE.match(other)
            if match and RESET_FLOP.match(design.base(other)):
                stages[match.group("stage")] = other
        if set(stages) != {"stage1", "stage2"}:
            self.fail(f"{synchronizer} has stages {describe(set(stages))}, not stage1 and stage2")
            return True
        first, second = stages["stage1"], stages["stage2"]
        for flop in (first, second):
            root = design.clock_root(flop)
            if root != clock:
                self.fail(f"{flop} is clocked by {root}, not {clock}")
            tie, _, _ = design.source(design.pin_net(flop, "SETN"))
            if tie is None or tie == "port" or not TIE_HIGH.match(design.base(tie)):
                self.fail(f"{flop}/SETN is not tied high")
        tie, _, _ = design.source(design.pin_net(first, "D"))
        if tie is None or tie == "port" or not TIE_HIGH.match(design.base(tie)):
            self.fail(f"{first}/D is not tied high")
        previous, pin, inverted = design.source(design.pin_net(second, "D"))
        if previous != first or (pin, inverted) not in (("QN", 1), ("Q", 0)):
            self.fail(f"{second}/D does not take {first}")
        return True

    def bypass(self, name, pin):
        design = self.design
        if not (BYPASS.match(name) and design.base(name).startswith("AO22") and pin == "A2"):
            return False
        source, port, inverted = design.source(design.pin_net(name, "A1"))
        if not (source == "port" and port == "test_mode" and not inverted):
            self.fail(f"{name}/A1 does not follow test_mode")
        return True

    def prove_reset_ports(self, ports):
        design = self.design
        checked = set()
        for port in ports:
            if design.net(port) not in design.port_bits:
                self.fail(f"no port {port}")
                continue
            clock = port.replace("_rst_n", "_clk")
            for name, pin, inverted in design.ends(design.net(port)):
                if name == "port":
                    ok = False
                elif self.partition(name):
                    ok = pin.endswith("_rst_n") and not inverted
                elif pin in ("RESETN", "SETN") and not inverted:
                    ok = self.reset_synchronizer(name, clock, checked)
                else:
                    ok = self.bypass(name, pin)
                if not ok:
                    where = pin if name == "port" else f"{name}/{pin}"
                    self.fail(f"{port} reaches {where}, which is neither a reset synchronizer nor its bypass")
        if not checked:
            self.fail("no reset synchronizer")
        summary = f"{count(ports, 'port')}, {count(checked, 'synchronizer')}, each on the clock of its port"
        return summary, scope(len(ports), len(ports))

    def prove_partition_resets(self):
        design = self.design
        partitions = sorted(name for name in design.cells if self.partition(name))
        if not partitions:
            self.fail("no partition")
        pins = 0
        for name in partitions:
            for pin in ("core_rst_n", "even_rst_n", "odd_rst_n"):
                source, port, inverted = design.source(design.pin_net(name, pin))
                if source != "port" or not port.endswith("_rst_n") or inverted:
                    where = "nothing" if source is None else port if source == "port" else f"{source}/{port}"
                    self.fail(f"{name}/{pin} comes from {where}, not straight from a reset port")
                    continue
                launch = port.replace("_rst_n", "_clk")
                capture = design.clock_root(name, pin.replace("_rst_n", "_clk"))
                if launch != capture:
                    self.fail(f"{name}/{pin} comes from {port} of {launch}, but the pin's clock is {capture}")
                pins += 1
        return f"{count(range(pins), 'pin')}, each from the reset port of its own clock", scope(pins, pins)

    def prove_crossing(self, cells, own, other, mode):
        design = self.design
        kind, patterns = pattern_names(cells)
        names = set()
        for pattern in patterns:
            cell_pattern = pattern.rsplit("/", 1)[0] if kind == "pins" else pattern
            matched = design.matching(cell_pattern)
            if not matched:
                self.fail(f"{pattern} matches nothing")
            names.update(matched)
        clocks = {design.clock_root(name) for name in names}
        if not clocks <= own:
            self.fail(f"{cells} is clocked by {describe(clocks)}, not only {describe(own)}")
        if clocks & other:
            self.fail(f"{cells} shares {describe(clocks & other)} with the other end")
        summary = f"{count(names, 'cell')} on {describe(clocks)}, the other end on {describe(other)}"
        if mode != "shift":
            return summary, scope(0, len(names))

        # every clock carries the tester's clock in shift, so the path must also be one that is never captured
        if kind == "pins":
            captures = [(name, "D") for name in names]
        else:
            captures = [(name, pin) for name, pin in self.cone(names) if self.capture_clock(name, pin) in other]
        for name, pin in captures:
            if name == "port" or not self.scan_data(name, pin):
                where = pin if name == "port" else f"{name}/{pin}"
                self.fail(f"{where} captures {cells} in shift, where only D pins of scan flip-flops are unused")
        return f"{summary}, {count(captures, 'capture')} on unused D pins", scope(0, len(names))

    def cone(self, names):
        # the register, block and port pins that the outputs of the given cells reach through logic
        design = self.design
        stack = [design.net(net) for name in names for pin, nets in design.pins[name].items()
                 if OUTPUT_PIN.match(pin) for net in nets if net]
        seen = set()
        found = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, ()):
                if name != "port" and cell_kind(design.cells[name]) == "logic":
                    stack += [design.net(other) for output, nets in design.pins[name].items()
                              if OUTPUT_PIN.match(output) for other in nets if other]
                else:
                    found.add((name, pin))
        return sorted(found)

    def capture_clock(self, name, pin):
        design = self.design
        if name == "port":
            return "apb_clk" if pin.startswith("apb_p") else "core_clk"
        kind = cell_kind(design.cells[name])
        if self.partition(name):
            side = pin.split("_")[0]
            return design.clock_root(name, f"{side}_clk" if side in ("even", "odd") else "core_clk")
        if kind == "block":
            cell = design.cells[name]
            if cell not in MEMORY_CLOCKS:
                raise NetlistError(f"{name}/{pin} is an input of {cell}, whose clock pins are not known")
            clock_pin, by_input = MEMORY_CLOCKS[cell]
            return design.clock_root(name, by_input.get(bus(pin), clock_pin))
        return design.clock_root(name) if kind == "register" else None

    def scan_data(self, name, pin):
        if not (SCAN_FLOP.match(self.design.base(name)) and pin == "D"):
            return False
        self.scan_input(name, "SI")
        return True


def scope(inside, total):
    if inside == 0:
        return "between clocks"
    if inside == total:
        return "within one clock"
    return f"{inside} of {total} within one clock"


def count(items, noun, plural=None):
    items = list(items)
    return f"{len(items)} {noun if len(items) == 1 else plural or noun + 's'}"


def bus(pin):
    return pin.split("[")[0]


def describe(names):
    return ", ".join(sorted(str(name) for name in names)) or "nothing"


def clock_names(query):
    match = re.fullmatch(r"\[get_clocks \{?([^{}\]]*)\}?\]", query)
    if not match:
        raise NetlistError(f"cannot read the clock query {query}")
    return set(match.group(1).split())


def main():
    parser = argparse.ArgumentParser(description="proofs of the timing exceptions on a level's final netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("sdc", nargs="+", help="constraints of each mode, named LEVEL.MODE.sdc")
    parser.add_argument("--partition", help="netlist that gives the partition's pin directions")
    arguments = parser.parse_args()

    exceptions, crossings = LEVELS[arguments.level]
    table = dict(exceptions)
    table.update(crossing_table(crossings))

    try:
        modules = read_verilog(arguments.netlist)
        if arguments.level not in modules:
            raise NetlistError(f"{arguments.netlist}: no module {arguments.level}")
        blocks = dict(modules)
        if arguments.partition:
            blocks.update(read_verilog(arguments.partition))
        design = Design(modules[arguments.level], blocks)

        listed = []
        cases = {}
        for path in arguments.sdc:
            mode = path.rsplit("/", 1)[-1].split(".")[-2]
            found, cases[mode] = read_exceptions(path)
            listed += [(mode, number, command) for number, command in found]
    except NetlistError as error:
        print(f"check_exceptions: error: {error}")
        return 2

    status = 0
    done = {}
    proofs = Proofs(design)
    print(f"{arguments.netlist}: {count(listed, 'exception')}")
    for mode, number, command in listed:
        entry = table.get(command)
        if entry is None:
            print(f"FAIL {mode}:{number} {command}: no proof and no crossing listed for it")
            status = 1
            continue

        name, proof = entry[0], entry[1]
        key = (proof,) if name != "crossing" else (proof, entry[3], mode == "shift")
        first = key not in done
        if first:
            proofs.failures = []
            proofs.notes = []
            try:
                if name == "crossing":
                    result = proofs.prove_crossing(proof, entry[2], clock_names(entry[3]), mode)
                elif proof == "reset_ports":
                    result = proofs.prove_reset_ports(re.search(r"get_ports \{([^}]*)\}", command).group(1).split())
                else:
                    result = getattr(proofs, f"prove_{proof}")()
            except NetlistError as error:
                proofs.failures.append(str(error))
                result = ("not proved", "not proved")
            done[key] = result + (list(proofs.failures), list(proofs.notes))

        summary, inside, failures, notes = done[key]
        shown = failures if first else []
        held = CASES.get(proof)
        if held and held not in cases[mode]:
            failures = shown = shown + [f"the proof needs '{held}' in the {mode} constraints"]
        if failures:
            status = 1
            print(f"FAIL {mode}:{number} {command}")
            for text in shown:
                print(f"FAIL {name}: {text}")
            continue
        print(f"PASS {mode}:{number} {command}")
        print(f"     {name}, {inside}: {summary}")
        for text in notes if first else ():
            print(f"     {text}")

    verdict = "pass" if status == 0 else "fail"
    print(f"exception proofs of {arguments.level}: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
