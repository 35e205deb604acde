#!/usr/bin/env python3
# Timing check violations of a timed gate simulation, classed by event

import bisect
import re
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d?|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
FLOP = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfbb|dfrbpq|sdfrbp|dllr|dlhr|dlhq|dllrq|dlhrq)")
RESET_SYNC_FLOPS = ("sync_meta", "sync_q")

# Reset synchronizers that rst_n alone clears; the others also take rx_rst_n.
RST_N_DOMAINS = re.compile(r"^(u_core_reset_sync|u_rx_reset_ctrl\.u_domain_sync|u_reset_sync)$")

# Flops and memory pins without a reset of their own, or in another reset
# domain of their clock, whose value is not used after that reset. Each
# pattern is matched against the instance's path within its level, and
# holds for the resets named.
RESET_UNUSED = [
    ("slice", r"clockgate\$", ("rst_n",),
     "clock gate: its latch follows the enable in every low phase of the clock, so it keeps nothing of the "
     "reset, and every register that it clocks is held in reset meanwhile"),
    ("cluster", r"clockgate\$", ("rst_n",),
     "clock gate: its latch follows the enable in every low phase of the clock, so it keeps nothing of the "
     "reset, and the registers that it clocks are held in reset or hold data that a valid bit qualifies"),
    ("cluster", r"u_link_tx\.g_port\[\d\]\.g_link\[\d\]\.u_buffer\.link_data\[", ("rst_n",),
     "link data word without reset: the slice takes it only with link_valid, which rst_n clears"),
    ("cluster", r"u_link_tx\.g_port\[\d\]\.g_link\[\d\]\.u_buffer\.entry\[", ("rst_n",),
     "prefetch buffer entry without reset: read only between the write and read positions, which rst_n "
     "clears"),
    ("cluster", r"u_link_tx\.g_port\[\d\]\.data_word\[", ("rst_n",),
     "receive SRAM read data without reset: pushed into a buffer only with data_valid, which rst_n clears"),
    ("cluster", r"u_rxbuf_queues\.sram_write_(address|data)\[", ("rst_n",),
     "receive SRAM write address and data without reset: the SRAM takes them only with sram_write_enable, "
     "which rst_n clears"),
]

# Expected classes, in the order in which a violation is offered to them.
CLASSES = [
    ("reset_release", "recovery or removal at a reset synchronizer's flop as its reset input is released"),
    ("reset_assertion", "a data or clock check while the flop's own reset is asserted or falling"),
    ("reset_unused", "a data or clock check on a listed flop whose value is not used after a reset of its clock, "
                     "while that reset is asserted or falling"),
    ("sync_capture", "setup or hold on D of the first flop of a two-stage synchronizer"),
    ("test_mode_capture", "a receive boundary flop in test mode, clocked by clk_core while the receiver "
                          "launches on rx_clk"),
    ("idle_scan_input", "setup or hold on a scan data input (SCD) while scan_en is low, so that the flop "
                        "takes D"),
]


# Netlist
# Only what the classes need: each instance's cell and pin nets, and each
# net's driver.
class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.ports = set()
        text = Path(path).read_text()
        match = re.search(rf"^module {re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no module {top}")
        body = match.group(1)
        for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.M):
            self.ports.add(name.lstrip("\\"))
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
        for cell, instance, connections in statement.findall(body):
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = instance.lstrip("\\")
            self.cells[name] = cell
            nets = {}
            for pin, net in connection.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    members = [member.strip().lstrip("\\") for member in net.strip("{}").split(",")]
                    bits = [(f"{pin}[{len(members) - 1 - index}]", member) for index, member in enumerate(members)]
                else:
                    bits = [(pin, net.lstrip("\\"))]
                for bit, member in bits:
                    nets[bit] = member
                    if self.is_output(cell, pin) and member:
                        self.driver[member] = (name, bit)
            self.pins[name] = nets
        for net_from, net_to in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body, re.M):
            self.driver.setdefault(net_from.strip().lstrip("\\"), ("assign", net_to.strip().lstrip("\\")))

    @staticmethod
    def is_output(cell, pin):
        if pin in OUTPUT_PINS:
            return True
        if cell.startswith("RM_IHPSG13") and re.match(r"[AB]_DOUT", pin):
            return True
        if cell == "lid_slice":
            return pin.startswith(("link_ready", "pix_", "scan_out"))
        if cell == "lid_rx_phy":
            return pin.startswith("rx_")
        return False

    # Follow a net back through buffers and inverters to the cell or port
    # that drives it.
    def source(self, net, through_gates=False):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None and re.sub(r"\[\d+\]$", "", net) in self.ports:
                return ("port", net, None)
            if driver is None:
                return ("open", net, None)
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            cell = self.cells[instance]
            if PASS_THROUGH.match(cell):
                net = self.pins[instance].get("A", "")
                continue
            if through_gates and CLOCK_GATE.match(cell):
                net = self.pins[instance].get("CLK", "")
                continue
            return ("cell", instance, pin)
        return ("loop", net, None)


class Level:
    """Registers of one netlist with their clock, reset domain and role."""

    def __init__(self, netlist, kind):
        self.netlist = netlist
        self.kind = kind
        self.reset_syncs = sorted({name.rsplit(".u_bypass", 1)[0] for name in netlist.cells
                                   if name.endswith(".u_bypass") and "reset_sync" in name
                                   or name.endswith(("u_domain_sync.u_bypass", "u_request_sync.u_bypass"))
                                   and name.startswith("u_rx_reset_ctrl")})
        self.reset_syncs = [sync for sync in self.reset_syncs if f"{sync}.u_bypass" in netlist.cells]
        self.clock = {}
        self.domain = {}
        self.boundary = set()
        for instance, cell in netlist.cells.items():
            pins = netlist.pins[instance]
            if FLOP.match(cell) or CLOCK_GATE.match(cell):
                self.clock[instance] = self.clock_root(pins.get("CLK", ""))
                self.domain[instance] = self.reset_domain(pins.get("RESET_B"))
                data = pins.get("D")
                if data is not None:
                    kind, name, pin = netlist.source(data)
                    if kind == "cell" and netlist.cells[name] == "lid_rx_phy":
                        self.boundary.add(instance)
            elif cell.startswith("RM_IHPSG13"):
                for port in ("A", "B"):
                    if f"{port}_CLK" in pins:
                        self.clock[f"{instance}:{port}"] = self.clock_root(pins[f"{port}_CLK"])

    def clock_root(self, net):
        kind, name, pin = self.netlist.source(net, through_gates=True)
        while kind == "cell" and self.netlist.cells[name].startswith("sg13g2_mux2"):
            # The receive clock mux selects rx_clk outside test mode.
            kind, name, pin = self.netlist.source(self.netlist.pins[name]["A0"], through_gates=True)
        if kind == "port":
            return name
        if kind == "cell" and self.netlist.cells[name] == "lid_rx_phy":
            return "rx_clk"
        if kind == "cell" and TIE.match(self.netlist.cells[name]):
            return "tied"
        return f"{kind}:{name}"

    def reset_domain(self, net):
        if net is None:
            return None
        kind, name, pin = self.netlist.source(net)
        if kind == "cell" and name.endswith(".u_bypass"):
            return name[:-len(".u_bypass")]
        if kind == "cell" and TIE.match(self.netlist.cells[name]):
            return None
        return f"{kind}:{name}"

    def reset_sync_flop(self, instance):
        for sync in self.reset_syncs:
            if instance.startswith(sync + ".") and instance[len(sync) + 1:].split("$")[0] in RESET_SYNC_FLOPS:
                return sync
        return None

    def sync_first_flop(self, instance):
        return (re.search(r"\.sync_meta(\[\d+\])?\$", instance) is not None
                and self.reset_sync_flop(instance) is None)


# Timing check limits of each instance, for naming the pin of a violation
def read_limits(sdf_path, selection):
    index = {"min": 0, "typ": 1, "max": 2}[selection]
    limits = defaultdict(list)
    text = Path(sdf_path).read_text()
    for cell in text.split("\n (CELL\n")[1:]:
        match = re.search(r"\(INSTANCE ?([^)]*)\)", cell)
        if not match or "(TIMINGCHECK" not in cell:
            continue
        instance = match.group(1).strip().replace("\\", "")
        body = cell[cell.index("(TIMINGCHECK"):]
        for kind, pin, values in re.findall(
                r"\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|SETUPHOLD|RECREM) \((?:COND [^()]*\()?(?:posedge |negedge )?"
                r"([^ ()]+)\)+ (?:\((?:posedge |negedge )?[^()]*\) )?\(([^()]*)\)", body):
            parts = values.split(":")
            value = parts[index] if len(parts) == 3 and parts[index] else parts[-1]
            if value:
                limits[instance].append((kind.lower(), pin, round(float(value) * 1000)))
    return limits


# Events of the monitor, by signal
class Events:
    def __init__(self, rows):
        self.times = defaultdict(list)
        self.values = defaultdict(list)
        for time, name, value in rows:
            self.times[name].append(time)
            self.values[name].append(value)

    def value(self, name, time):
        times = self.times.get(name)
        if times is None:
            raise KeyError(name)
        position = bisect.bisect_right(times, time) - 1
        return self.values[name][position] if position >= 0 else "x"

    def changed_at(self, name, time):
        times = self.times.get(name, [])
        position = bisect.bisect_left(times, time)
        return position < len(times) and times[position] == time

    def low_between(self, name, start, end):
        if self.value(name, start) != "1":
            return True
        times = self.times.get(name, [])
        first = bisect.bisect_right(times, start)
        last = bisect.bisect_right(times, end)
        return any(value != "1" for value in self.values[name][first:last])

    def rose_at(self, name, time, tolerance=1):
        times = self.times.get(name, [])
        first = bisect.bisect_left(times, time - tolerance)
        last = bisect.bisect_right(times, time + tolerance)
        return any(self.values[name][index] == "1" for index in range(first, last))

    def first_change(self, name, value):
        for time, seen in zip(self.times.get(name, []), self.values.get(name, [])):
            if seen == value:
                return time
        return None


def unused_after(level, instance, reset):
    """The listed entry that excuses a flop for this reset, or None."""
    for entry_level, pattern, resets, reason in RESET_UNUSED:
        if entry_level == level and reset in resets and re.match(pattern, instance):
            return reason
    return None


# Classification
class Classifier:
    """Offers each violation to the expected classes in turn."""

    def __init__(self, levels, scopes, limits, events):
        self.levels = levels
        self.scopes = scopes
        self.limits = limits
        self.events = events
        self.domains_by_clock = {}
        for name, level in levels.items():
            by_clock = defaultdict(set)
            for instance, clock in level.clock.items():
                domain = level.domain.get(instance)
                if domain and not domain.startswith(("open:", "port:", "cell:")):
                    by_clock[clock].add(domain)
            self.domains_by_clock[name] = by_clock

    def level_of(self, scope):
        return self.scopes[scope]["level"]

    # The pins whose limit in the delay file equals the violation's
    def candidate_pins(self, violation):
        scope = self.scopes[violation["scope"]]
        name = scope["sdf_prefix"] + violation["instance"]
        found = {pin for kind, pin, value in self.limits[scope["sdf"]].get(name, [])
                 if kind == violation["check"] and abs(value - violation["limit"]) <= 1}
        return sorted(found)

    def in_reset(self, signal_prefix, domain, time):
        names = [f"{signal_prefix}{domain}.in", f"{signal_prefix}{domain}.out"]
        return any(self.events.value(name, time) != "1" for name in names)

    def classify(self, violation, pin):
        scope = self.scopes[violation["scope"]]
        level = self.levels[scope["level"]]
        instance = violation["instance"]
        check = violation["check"]
        prefix = scope["events"]
        times = (violation["reference"], violation["event"])
        violation["reset"] = ""

        # reset release at a reset synchronizer
        sync = level.reset_sync_flop(instance)
        if check in ("recovery", "removal") and sync:
            signal = f"{prefix}{sync}.in"
            if any(self.events.rose_at(signal, time, tolerance=100) for time in times):
                return "reset_release"

        # a reset of the flop's clock asserted or falling
        if check not in ("recovery", "removal"):
            clock_key = instance
            if violation["cell"].startswith("RM_IHPSG13") and pin:
                clock_key = f"{instance}:{pin[0]}"
            clock = level.clock.get(clock_key)
            own = level.domain.get(instance)

            # a reset synchronizer's flops are cleared by its own input
            if sync:
                own = sync
            if own in level.reset_syncs and any(self.in_reset(prefix, own, time) for time in times):
                return "reset_assertion"
            domains = self.domains_by_clock[scope["level"]].get(clock, set())
            asserted = {domain for domain in domains for time in times if self.in_reset(prefix, domain, time)}
            if asserted:
                reset = "rst_n" if any(RST_N_DOMAINS.match(domain) for domain in asserted) else "rx_rst_n"
                violation["reset"] = reset
                if unused_after(scope["level"], instance, reset):
                    return "reset_unused"

        # first flop of a synchronizer
        if check in ("setup", "hold") and pin == "D" and level.sync_first_flop(instance):
            return "sync_capture"

        # receive boundary flops in test mode
        if instance in level.boundary and self.events.value("test_mode", violation["time"]) == "1":
            return "test_mode_capture"

        # scan data input while scan_en is low
        if check in ("setup", "hold") and pin == "SCD" and self.events.value("scan_en", violation["time"]) == "0":
            return "idle_scan_input"
        return None
