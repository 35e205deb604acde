# Inputs of the power session

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_session.tcl"
FINISHED = {"groups": "power groups finished", "power": "power finished"}

# every variable that the session reads, empty where a run has no use for it
VARIABLES = ("STEP", "WORK", "TOP", "LIBERTY", "NETLISTS", "SDC", "PERIOD", "PORT_COMMANDS", "SPEF", "BLOCK_SPEF",
             "BLOCK_INSTANCES", "ACTIVITY", "SCOPE", "NET_GROUPS")


class SessionError(Exception):
    pass


def environment(**values):
    """The process environment with each value as POWER_NAME, lists joined by spaces."""
    unknown = set(values) - {name.lower() for name in VARIABLES}
    if unknown:
        raise SessionError(f"the power session reads no {', '.join(sorted(unknown))}")
    result = dict(os.environ, POWER_ROOT=str(ROOT))
    for name in VARIABLES:
        value = values.get(name.lower(), "")
        if isinstance(value, (list, tuple)):
            value = " ".join(str(item) for item in value)
        result[f"POWER_{name}"] = str(value)
    return result


# Liberty of each cell at the corner
# A kit file is named CELL_CORNER.lib, and a view of the project's own may
# carry only the corner's first word (lid_slice_typ.lib).
def find_liberty(cell, corner, folders):
    for folder in folders:
        for name in (f"{cell}_{corner}.lib", f"{cell}_{corner.split('_')[0]}.lib"):
            path = Path(folder) / name
            if path.is_file():
                return path
    return None


def library_cells(path):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", Path(path).read_text(), re.M))


def combinational_arcs(text):
    """A macro's Liberty with its clock-to-output arcs read as combinational
    arcs, and how many there were. Behind an edge arc the timer leaves the
    logic that a macro output drives without the annotated activity."""
    return re.subn(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", "timing_type : combinational ;", text)


def problems(step, returncode, output):
    """What went wrong in one step of the session, from its exit and its log."""
    found = [line.strip() for line in output.splitlines() if re.match(r"^(Error|\[ERROR|NO LIBERTY)", line)]
    if returncode:
        found.append(f"the timer exited with {returncode}")
    if FINISHED[step] not in output:
        found.append(f"the {step} step did not finish")
    return found


def read_groups(path):
    """Clock network drivers and registers from the groups step."""
    clock, register = set(), set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, _, name = line.partition("\t")
        if kind not in ("clock", "register") or not name:
            raise SessionError(f"{Path(path).name} line {number} does not parse: {line.strip()}")
        (clock if kind == "clock" else register).add(name.replace("\\", ""))
    return clock, register


def instance_power(path, stdcells, clock, register):
    """Each instance of the power step's table with its group (clock,
    sequential, combinational or macro) and its internal, switching, leakage
    and total power in mW."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise SessionError(f"{Path(path).name} has no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4:
            raise SessionError(f"{Path(path).name} line {number} does not parse: {line.strip()}")
        name, cell = fields[0].replace("\\", ""), fields[1]
        if cell not in stdcells:
            group = "macro"
        elif name in clock:
            group = "clock"
        elif name in register:
            group = "sequential"
        else:
            group = "combinational"
        rows.append((name, cell, group, values))
    return rows


def read_clocks(output):
    """Each clock of the constraints with its period and the rate of the
    activity at its leaf, from the power step's log: name, period in ns, pin,
    annotated period in ns."""
    clocks = []
    for line in output.splitlines():
        if not line.startswith("CLOCK "):
            continue
        fields = line.split()[1:]
        try:
            name, period, pin, density = fields
            annotated = 2.0 / float(density) * 1e9 if float(density) > 0 else float("inf")
            clocks.append((name, float(period), pin, annotated))
        except ValueError:
            raise SessionError(f"clock line does not parse: {line.strip()}")
    return clocks
