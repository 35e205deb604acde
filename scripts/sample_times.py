#!/usr/bin/env python3
# Drive and sample times of the testbench against the routed delays

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_sdf import liberty_files

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sample_times.tcl"
TOP = "lid_cluster"
BLOCK_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICE = "u_slice0"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "receiver": "views/lid_rx_phy_slow.lib"},
    "fast": {"name": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "receiver": "views/lid_rx_phy_fast.lib"},
}
GRADES = {
    "117": {"sdc": "constraints/cluster_func.sdc", "period": 8.5106},
    "130": {"sdc": "constraints/cluster_func_130.sdc", "period": 7.6923},
}
DERATES = ["ocv", "none"]
OUTPUT_GROUPS = ["dose_out", "pix_data", "pix_row_start", "status", "scan_out"]
INPUT_GROUPS = ["dose_in", "line_sync"]

# reset length and release point of the bench
RESET_LOW_NS = 80.0
INITIAL_FALL_NS = 1.0
TEST_RELEASE_NS = 2.0
PROBE_WINDOW_NS = 0.2
ZERO_DELAY_RELEASE_CYCLES = 19
RELEASE_CYCLES_MAX = 23

# what the bench makes of an output that arrives after the falling edge
BENCH_SEES = {
    "dose_out": "the previous cycle's word on the late bits: DOSE mismatches",
    "pix_data": "the previous cycle's pixels on the late bits: MISMATCH, PIXELS outside a line",
    "pix_row_start": "the row start one cycle late: ROW START errors and a window shifted by a cycle",
    "status": "the previous cycle's flags at every falling edge; a flag change timed by @(status) falls past "
              "the falling edge, so cycle_of() counts it one cycle late: STATUS ... flag N set in cycle C "
              "(expect_line_flags) and same_cycle_clear's underrun flag rose in cycle C and offset checks; "
              "expect_status waits, so it only takes one more cycle",
    "scan_out": "nothing: the bench never reads scan_out",
}

REPORTS = ["outputs_max", "outputs_min", "inputs_max", "inputs_min"]
REPORTS += [f"{name}_{side}" for name in (
    "core_assert_outputs", "core_assert_slice", "core_assert_receiver_reset", "receive_assert_lanes",
    "receive_assert_receiver_reset", "receive_assert_clear", "release_receive_sync", "test_assert_outputs",
    "test_release_control", "test_capture_clock", "request_sync_clock") for side in ("max", "min")]
REPORTS.append("clear_request_max")
TEST_WORD_LAUNCH_NS = 0.4


def say(text=""):
    print(text, flush=True)


def case_name(corner, grade):
    return f"{corner}_{grade}"


# Testbench
# The bench toggles clk_core every half period in whole ps, and its checks
# are found by their messages, so a changed bench fails here.
HALF_PERIOD = re.compile(r"half\s*=\s*real'\(longint'\(period_ns\s*\*\s*500\.0\s*\+\s*0\.5\)\)\s*/\s*1000\.0;")


def half_period(period):
    return math.floor(period * 500.0 + 0.5) / 1000.0


def bench_lines(text, patterns, problems):
    lines = text.splitlines()
    found = []
    for pattern in patterns:
        hits = [number for number, line in enumerate(lines, 1) if pattern in line]
        if not hits:
            problems.append(f"the testbench has no line with {pattern!r}")
        found += hits
    return sorted(set(found))


# Turn $sformatf formats into a pattern for a run log line.
def message_regex(messages):
    fields = {"%h": "[0-9a-fA-FxXzZ]+", "%b": "[01xXzZ]+", "%0d": "-?[0-9]+", "%s": ".*", "%0.2f": "-?[0-9.]+",
              "%0.3f": "-?[0-9.]+"}
    patterns = []
    for message in [messages] if isinstance(messages, str) else messages:
        pattern = re.escape(message)
        for field, value in fields.items():
            pattern = pattern.replace(re.escape(field), value)
        patterns.append(pattern)
    return r"ERROR (" + "|".join(patterns) + ")$" if len(patterns) > 1 else r"ERROR " + patterns[0] + "$"


# Reports
def load_checks(path, problems):
    if not path.is_file():
        problems.append(f"{path.name} is missing")
        return []
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        problems.append(f"{path.name} holds no path list")
        return []
    try:
        checks = json.JSONDecoder().raw_decode(text[start:])[0]["checks"]
    except (json.JSONDecodeError, KeyError) as error:
        problems.append(f"{path.name} does not parse: {error}")
        return []
    if not checks:
        problems.append(f"{path.name}: the timer found no path")
    return checks


def ns(seconds):
    return seconds * 1e9


def port_of(name):
    return name.split("[")[0]


# Arrival at an output, from the rising clk_core edge at the port: the
# driving cell that the constraints put on clk_core is outside the bench.
def output_arrivals(checks, problems, report):
    arrivals = {}
    for check in checks:
        clock = check.get("source_clock_path") or []
        if not clock or clock[0]["pin"] != "clk_core":
            problems.append(f"{report}: the path to {check['endpoint']} does not start at the clk_core port")
            continue
        arrivals[check["endpoint"]] = {
            "arrival_ns": ns(check["data_arrival_time"] - clock[0]["arrival"]),
            "startpoint": check["startpoint"],
        }
    return arrivals


# Delay of an asynchronous path from the reset port, without the driving
# cell and input delay that the constraints put on the port.
def reset_delays(checks, problems, report, through=None):
    delays = []
    for check in checks:
        path = check.get("source_path") or []
        if not path or path[0]["pin"] not in ("rst_n", "rx_rst_n"):
            problems.append(f"{report}: the path to {check['endpoint']} does not start at a reset port")
            continue
        start = path[0]["arrival"]
        if through is None:
            delays.append(ns(check["data_arrival_time"] - start))
            continue
        # the bench's own slice: from the slice's reset pin to its output drivers
        entry = next((point for point in path if point["pin"].startswith(SLICE + "/")), None)
        exit_point = next((point for point in path if point["pin"] in through), None)
        if entry is None or exit_point is None:
            problems.append(f"{report}: the path to {check['endpoint']} passes no slice output driver")
            continue
        delays.append(ns(exit_point["arrival"] - entry["arrival"]))
    return delays


def span(values):
    return [round(min(values), 4), round(max(values), 4)] if values else None


# Sessions
def run_case(corner, grade, derate, options, inputs):
    name = f"{case_name(corner, grade)}_{derate}"
    folder = options.work / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "SAMPLE_REPORTS": str(folder),
        "SAMPLE_ROOT": str(ROOT),
        "SAMPLE_TOP": TOP,
        "SAMPLE_SDC": str(inputs["sdc"][grade]),
        "SAMPLE_DERATE": derate,
        "SAMPLE_LIBERTY": " ".join(str(path) for path in liberty_files(corner)),
        "SAMPLE_NETLISTS": f"{inputs['slice_netlist']} {inputs['cluster_netlist']}",
        "SAMPLE_TOP_SPEF": str(inputs["cluster_spef"][corner]),
        "SAMPLE_BLOCK_SPEF": str(inputs["slice_spef"][corner]),
        "SAMPLE_BLOCK_INSTANCES": " ".join(BLOCK_INSTANCES),
    })
    command = shlex.split(options.tool) + [str(SCRIPT)]
    say(f"running {name}")
    start = time.time()
    with open(folder / "session.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder)
    say(f"finished {name} in {time.time() - start:.0f} s, exit {result.returncode}")
    return result.returncode


def read_case(corner, grade, derate, options, problems):
    name = f"{case_name(corner, grade)}_{derate}"
    folder = options.work / name
    local = []
    log = folder / "session.log"
    text = log.read_text() if log.is_file() else ""
    if "sample times finished" not in text:
        local.append(f"the session did not finish (see {log})")
    for line in text.splitlines():
        if line.startswith(("[ERROR", "Error")):
            local.append(f"the session reported: {line}")
    period = re.search(r"^clk_core period ([0-9.]+)", text, re.M)
    if period and abs(float(period.group(1)) - GRADES[grade]["period"]) > 1e-4:
        local.append(f"clk_core has period {period.group(1)}, not {GRADES[grade]['period']}")
    elif not period and text:
        local.append("the session did not report the clk_core period")
    checks = {report: load_checks(folder / f"{report}.json", local) for report in REPORTS}
    slice_file = folder / "slice_outputs.txt"
    drivers = set(slice_file.read_text().split()) if slice_file.is_file() else set()
    if not drivers:
        local.append("no output driver of the slice was listed")
    problems += [f"{name}: {problem}" for problem in local]
    return checks, drivers


# Drive and sample times of one corner and grade
def sample_times(corner, grade, sessions, problems):
    period = GRADES[grade]["period"]
    half = half_period(period)
    name = case_name(corner, grade)
    ports = {}
    for derate, (checks, _) in sessions.items():
        for side in ("max", "min"):
            report = f"outputs_{side}"
            for endpoint, found in output_arrivals(checks[report], problems, f"{name}_{derate} {report}").items():
                entry = ports.setdefault(endpoint, {"direction": "output"})
                entry[f"arrival_{side}_ns" + ("" if derate == "ocv" else "_no_derate")] = round(found["arrival_ns"], 4)
                if derate == "ocv" and side == "max":
                    entry["startpoint"] = found["startpoint"]

            # The inputs launch at the falling edge, STA's at half its period
            # and the bench's at its whole-ps half period.
            report = f"inputs_{side}"
            for check in checks[report]:
                margin = ns(check["slack"]) + half - period / 2.0
                entry = ports.setdefault(check["startpoint"], {"direction": "input"})
                key = ("setup" if side == "max" else "hold") + "_margin_ns" + ("" if derate == "ocv" else "_no_derate")
                if key not in entry or margin < entry[key]:
                    entry[key] = round(margin, 4)
                    if derate == "ocv":
                        entry["first_flop_" + ("setup" if side == "max" else "hold")] = check["endpoint"]
    for port, entry in ports.items():
        if entry["direction"] == "output":
            if "arrival_max_ns" not in entry or "arrival_min_ns" not in entry:
                problems.append(f"{name}: {port} lacks an arrival")
                continue
            entry["margin_to_falling_edge_ns"] = round(half - entry["arrival_max_ns"], 4)
            entry["margin_to_previous_falling_edge_ns"] = round(entry["arrival_min_ns"] + half, 4)
        elif "setup_margin_ns" not in entry or "hold_margin_ns" not in entry:
            problems.append(f"{name}: {port} lacks a setup or hold margin")
    for group in OUTPUT_GROUPS + INPUT_GROUPS:
        if not any(port_of(port) == group for port in ports):
            problems.append(f"{name}: no path at {group}")
    return {"period_ns": period, "half_period_ns": half, "ports": ports}


def group_rows(result):
    rows = []
    for group in OUTPUT_GROUPS + INPUT_GROUPS:
        members = [entry for port, entry in result["ports"].items() if port_of(port) == group]
        if not members:
            continue
        if members[0]["direction"] == "output":
            late = max(members, key=lambda entry: entry.get("arrival_max_ns", -1))
            rows.append({
                "group": group, "bits": len(members),
                "arrival_max_ns": late.get("arrival_max_ns"),
                "arrival_max_no_derate_ns": max(entry.get("arrival_max_ns_no_derate", -1) for entry in members),
                "arrival_min_ns": min(entry.get("arrival_min_ns", 1e9) for entry in members),
                "margin_ns": min(entry.get("margin_to_falling_edge_ns", 1e9) for entry in members),
                "previous_edge_margin_ns": min(entry.get("margin_to_previous_falling_edge_ns", 1e9) for entry in members),
                "late_bits": sorted(port for port, entry in result["ports"].items()
                                    if port_of(port) == group and entry.get("margin_to_falling_edge_ns", 0) < 0),
                "late_bits_no_derate": sorted(
                    port for port, entry in result["ports"].items()
                    if port_of(port) == group and entry.get("arrival_max_ns_no_derate", 0) > result["half_period_ns"]),
            })
            if rows[-1]["late_bits"]:
                rows[-1]["bench_sees"] = BENCH_SEES[group]
        else:
            rows.append({
                "group": group, "bits": len(members),
                "setup_margin_ns": min(entry.get("setup_margin_ns", 1e9) for entry in members),
                "hold_margin_ns": min(entry.get("hold_margin_ns", 1e9) for entry in members),
                "setup_margin_no_derate_ns": min(entry.get("setup_margin_ns_no_derate", 1e9) for entry in members),
                "hold_margin_no_derate_ns": min(entry.get("hold_margin_ns_no_derate", 1e9) for entry in members),
            })
    return rows


# Time from a fall of rst_n in core_reset with probes to the next falling
# edge: the release lies 0.2 ns to half a period less 0.2 ns after a
# falling edge and the fall comes 80 ns before it.
def probed_fall_to_edge(period):
    cycle = 2.0 * half_period(period)
    low = PROBE_WINDOW_NS
    high = half_period(period) - PROBE_WINDOW_NS
    steps = [low + (high - low) * step / 1000.0 for step in range(1001)]
    return [(RESET_LOW_NS - release) % cycle for release in steps]


def test_fall_to_edge(period):
    cycle = 2.0 * half_period(period)
    return (RESET_LOW_NS - TEST_RELEASE_NS - half_period(period)) % cycle


# Checks that time a response from an asynchronous edge
def listed_checks(bench_text, results, problems):
    checks = []

    def delays(report, through=None, keys=None, derate="ocv"):
        found = {}
        for label, (sessions, corner, grade) in results.items():
            report_checks, drivers = sessions[derate]
            values = []
            for side in ("max", "min"):
                selected = report_checks[f"{report}_{side}"]
                if keys:
                    selected = [check for check in selected if port_of(check["endpoint"]) in keys]
                values += reset_delays(selected, problems, f"{label} {report}_{side}",
                                       drivers if through else None)
            if not values:
                problems.append(f"{label}: {report} gave no delay")
            found[label] = span(values)
        return found

    def add(name, patterns, requirement, allowed, message, delay, note="", margins=None, nominal=None):
        allowed_values = allowed if isinstance(allowed, dict) else {label: allowed for label in delay}
        by_case = {label: delay[label] is not None and delay[label][1] > allowed_values[label] for label in delay}
        if margins is not None:
            by_case = {label: any(value < 0 for value in pair) for label, pair in margins.items()}
        fails = any(by_case.values())
        entry = {
            "name": name,
            "tb_lines": bench_lines(bench_text, patterns, problems),
            "requirement": requirement,
            "allowed_ns": allowed_values if isinstance(allowed, dict) else allowed,
            "message_regex": message_regex(message),
            "delay_ns": delay,
            "fails_under_delay": fails,
            "fails_by_case": by_case,
        }
        if nominal is not None:
            entry["delay_no_derate_ns"] = nominal
        if margins is not None:
            entry["margin_ns"] = margins
        if note:
            entry["note"] = note
        checks.append(entry)

    periods = {label: GRADES[grade]["period"] for label, (_, _, grade) in results.items()}
    cycles = {label: 2.0 * half_period(period) for label, period in periods.items()}
    pixels = {"pix_data", "pix_row_start"}

    add("lanes_on_after_rx_rst_n_fall",
        ["#0.01ns;", "lane enables %b just after rx_rst_n fell"],
        "rx_reset task: every lane enable at the receiver's lane_en pins is 1 10 ps after rx_rst_n falls",
        0.01, "lane enables %b just after rx_rst_n fell",
        delays("receive_assert_lanes"),
        nominal=delays("receive_assert_lanes", derate="none"),
        note="Fails whenever a lane was off at the fall: the sweep run's lane-off block and its handshake trials "
        "whose lanes changed before the fall.")

    add("pixels_zero_first_edge_initial_reset",
        ["#1ns;", "pixel outputs %h %h not 0 in reset"],
        "run start: pix_data and pix_row_start are 0 at the first falling clk_core edge, one period after "
        "time 0, after rst_n falls at 1 ns from unknown flops",
        {label: round(cycles[label] - INITIAL_FALL_NS, 4) for label in results},
        "pixel outputs %h %h not 0 in reset",
        delays("core_assert_outputs", keys=pixels),
        nominal=delays("core_assert_outputs", keys=pixels, derate="none"),
        note="The flops start unknown in the netlist, so an output that the clear has not reached is X at that edge.")

    add("status_zero_first_edge_initial_reset",
        ["#1ns;", "status %h not 0 in reset"],
        "run start: status is 0 at the first falling clk_core edge, one period after time 0, after rst_n "
        "falls at 1 ns from unknown flops",
        {label: round(cycles[label] - INITIAL_FALL_NS, 4) for label in results},
        "status %h not 0 in reset",
        delays("core_assert_outputs", keys={"status"}),
        nominal=delays("core_assert_outputs", keys={"status"}, derate="none"),
        note="The flops start unknown in the netlist, so a bit that the clear has not reached is X at that edge.")

    windows = {label: probed_fall_to_edge(period) for label, period in periods.items()}
    probe_text = "; ".join(
        f"{label}: {min(value for value in window if value < cycles[label] / 2):.3f} to "
        f"{max(value for value in window if value < cycles[label] / 2):.3f} ns or "
        f"{min(value for value in window if value >= cycles[label] / 2):.3f} to {max(window):.3f} ns"
        for label, window in windows.items() if any(value >= cycles[label] / 2 for value in window))
    add("pixels_zero_first_edge_core_reset",
        ["task automatic core_reset(", "pixel outputs %h %h not 0 in reset"],
        "core_reset: pix_data and pix_row_start are 0 at the first falling clk_core edge after rst_n falls, "
        "which comes anywhere from 0 to one period after the fall; with probes the fall lies 80 ns before a "
        f"release in the first half of a cycle, which leaves {probe_text}",
        0.0, "pixel outputs %h %h not 0 in reset",
        delays("core_assert_outputs", keys=pixels),
        nominal=delays("core_assert_outputs", keys=pixels, derate="none"),
        note="Fails where the pixels are not 0 at the fall, as in resets in traffic (resets, case_resets runs), "
        "and the fall comes less than the delay before a falling edge.")

    add("status_zero_first_edge_core_reset",
        ["task automatic core_reset(", "status %h not 0 in reset"],
        "core_reset: status is 0 at the first falling clk_core edge after rst_n falls, which comes anywhere "
        "from 0 to one period after the fall",
        0.0, "status %h not 0 in reset",
        delays("core_assert_outputs", keys={"status"}),
        nominal=delays("core_assert_outputs", keys={"status"}, derate="none"),
        note="Fails where a flag is set at the fall and the fall comes less than the delay before a falling edge.")

    add("outputs_zero_first_edge_test_mode_reset",
        ["line_force = pulse == 2;", "pixel outputs %h %h not 0 in reset", "status %h not 0 in reset"],
        "test_mode_reset with rst_n: pixels and status are 0 at the first falling edge after rst_n falls, "
        "80 ns before a release 2 ns after a rising edge; the reset passes the synchronizers' bypass",
        {label: round(test_fall_to_edge(period), 4) for label, period in periods.items()},
        ["pixel outputs %h %h not 0 in reset", "status %h not 0 in reset"],
        delays("test_assert_outputs"),
        nominal=delays("test_assert_outputs", derate="none"),
        note="The outputs are already 0 at these falls, since each test-mode reset follows a drained line and a "
        "status clear, so the check cannot fail on the delay alone.")

    add("single_slice_outputs_zero_in_reset",
        ["single slice outputs %h %b %b in reset", "#1ns;", "task automatic core_reset(",
         "task automatic single_reset("],
        "the bench's own slice: pixels, row start and status are 0 at every falling edge while in reset; the "
        "first comes one period less 1 ns after the run's first fall, 0 to one period after a core_reset fall, "
        "and at the very edge of a single_reset fall (0 ns, or one period where the checker runs first)",
        0.0, "single slice outputs %h %b %b in reset",
        delays("core_assert_slice", through=True),
        nominal=delays("core_assert_slice", through=True, derate="none"),
        note="Delay from the slice's rst_n pin to its output drivers in the cluster (u_slice0), which stands in "
        "for the bench's own slice. Its outputs are 0 at every fall that the runs make, since the slice only "
        "works in the slice_pins and test_mode runs and single_reset follows a drained line, so the check "
        "cannot fail on the delay alone.")

    add("receiver_reset_high_while_rst_n_low",
        ["rx_reset low while rst_n is low"],
        "core_reset: the receiver's sample of rx_reset on a rising edge before the release is 1, at least "
        "80 ns less one period after rst_n falls",
        {label: round(RESET_LOW_NS - cycles[label], 4) for label in results},
        "rx_reset low while rst_n is low",
        delays("core_assert_receiver_reset"),
        nominal=delays("core_assert_receiver_reset", derate="none"))

    add("receiver_reset_high_while_rx_rst_n_low",
        ["rx_reset low while rx_rst_n is low"],
        "rx_reset: the receiver's sample of rx_reset on a rising edge before the release is 1, at least "
        "80 ns less one period after rx_rst_n falls",
        {label: round(RESET_LOW_NS - cycles[label], 4) for label in results},
        "rx_reset low while rx_rst_n is low",
        delays("receive_assert_receiver_reset"),
        nominal=delays("receive_assert_receiver_reset", derate="none"))

    add("receiver_reset_release_cycles",
        ["rx_reset fell %0d cycles after %s rose"],
        "check_rx_reset_release: rx_reset falls 18 to 23 cycles after rst_n or rx_rst_n rises at a random "
        f"time; the zero-delay count is {ZERO_DELAY_RELEASE_CYCLES}, and a release delay below one period "
        "moves it by at most one cycle",
        {label: round((RELEASE_CYCLES_MAX - ZERO_DELAY_RELEASE_CYCLES) * cycles[label], 4) for label in results},
        "rx_reset fell %0d cycles after %s rose",
        delays("release_receive_sync"),
        nominal=delays("release_receive_sync", derate="none"),
        note="Delay from the release to the clear pins of the receive reset synchronizer.")

    margins = {}
    for label, (sessions, _, grade) in results.items():
        report_checks, _ = sessions["ocv"]
        late = report_checks["test_release_control_max"]
        early = report_checks["test_release_control_min"]
        if late and early:
            # recovery against the bench's whole-ps period, removal against the edge before the release
            period = GRADES[grade]["period"]
            margins[label] = [round(min(ns(check["slack"]) for check in early), 4),
                              round(min(ns(check["slack"]) for check in late) + cycles[label] - period, 4)]
        else:
            margins[label] = [-1.0, -1.0]
    test_delay = {}
    for label, (sessions, _, _) in results.items():
        report_checks, _ = sessions["ocv"]
        values = []
        for side in ("max", "min"):
            for check in report_checks[f"test_release_control_{side}"]:
                path = check.get("source_path") or []
                if path:
                    values.append(ns(check["data_arrival_time"] - path[0]["arrival"]))
        test_delay[label] = span(values)
    add("test_mode_receiver_reset_17_cycles",
        ["test mode: rx_reset fell %0d cycles after the release"],
        "test_mode_reset: rx_reset falls exactly 17 cycles after rst_n or rx_rst_n rises 2 ns after a rising "
        "edge; through the bypass the release must meet the receiver control's recovery at the next edge "
        "and its removal at the edge before the release (margin_ns gives [removal, recovery])",
        {label: round(cycles[label] - TEST_RELEASE_NS, 4) for label in results},
        "test mode: rx_reset fell %0d cycles after the release",
        test_delay, margins=margins)

    add("handshake_clear_against_rx_rst_n",
        ["acted = flag_fall_time[6] > queued && flag_fall_time[6] < reset_fall_time + 3.0 * period_ns;",
         "handshake: header error flag %b after rx_rst_n, clear %s"],
        "run_sweep handshake trials: the bench calls the clear acted when status[6] falls at the pin less than "
        "three periods after rx_rst_n falls. The fall reaches u_rx_ctrl.u_receive_sync after this delay, and "
        "a clear may act up to the third edge after the fall where the synchronizer takes the fall one edge "
        "late; the flag then reaches the pin after three periods only where the status output's arrival and "
        "this delay add up to more than a period (window below)",
        0.0, "handshake: header error flag %b after rx_rst_n, clear %s",
        delays("receive_assert_clear"),
        nominal=delays("receive_assert_clear", derate="none"),
        note="The trials place the fall 40 to 86.5 ns after the capture edge in 2 ns steps, across the clear's "
        "57.5 to 66 ns zero-delay latency, so some trials land in that window.")

    # status flags sampled at the falling edge
    # A flag whose output arrives after the falling edge is seen, and timed
    # by cycle_of(), one cycle late.
    status_arrivals = {}
    for label, (sessions, _, _) in results.items():
        report_checks, _ = sessions["ocv"]
        arrivals = output_arrivals([check for check in report_checks["outputs_max"]
                                    if port_of(check["endpoint"]) == "status"], problems, f"{label} status")
        early = output_arrivals([check for check in report_checks["outputs_min"]
                                 if port_of(check["endpoint"]) == "status"], problems, f"{label} status")
        status_arrivals[label] = span([value["arrival_ns"] for value in list(arrivals.values()) + list(early.values())])
    halves = {label: half_period(period) for label, period in periods.items()}
    add("status_flag_cycle_sampled_late",
        ["flag %0d set in cycle %0d, %0d cycles after line %0d, expected %0d",
         "underrun flag rose in cycle %0d, expected %0d", "flags %b with the event %0d cycles after the clear",
         "underrun flag set %0d cycles after line %0d, expected %0d"],
        "expect_line_flags and same_cycle_clear: a status flag is seen in the cycle of its edge, which needs "
        "the status output before the falling clk_core edge that samples it; a late header error flag also "
        "moves the cycle in which same_cycle_clear sees the clear act",
        halves,
        ["STATUS %s: flag %0d set in cycle %0d, %0d cycles after line %0d, expected %0d",
         "same_cycle_clear: underrun flag rose in cycle %0d, expected %0d",
         "same_cycle_clear: flags %b with the event %0d cycles after the clear",
         "STATUS %s: underrun flag set %0d cycles after line %0d, expected %0d"],
        status_arrivals,
        note="The status outputs meet their 3.8 ns output delay, which allows arrivals after the falling edge.")

    # aim of the same-cycle clear
    # The request's arrival after its rx_clk edge, less the clk_core arrival
    # at the synchronizer, moves the edge that takes it by that much from
    # the zero-delay relation on which the bench's aim rests.
    shifts = {}
    for label, (sessions, _, _) in results.items():
        report_checks, _ = sessions["ocv"]
        launches = []
        for side in ("max",):
            for check in report_checks[f"clear_request_{side}"]:
                clock = check.get("source_clock_path") or []
                if not clock:
                    problems.append(f"{label}: the clear request path has no launch clock")
                    continue
                launches.append(ns(check["data_arrival_time"] - clock[0]["arrival"]))
        latencies_sync = [ns(check["source_clock_path"][-1]["arrival"] - check["source_clock_path"][0]["arrival"])
                          for side in ("max", "min") for check in report_checks[f"request_sync_clock_{side}"]
                          if check.get("source_clock_path")]
        if not launches or not latencies_sync:
            problems.append(f"{label}: the clear request or its synchronizer's clock was not timed")
            shifts[label] = None
            continue
        shifts[label] = [round(min(launches) - max(latencies_sync), 4), round(max(launches) - min(latencies_sync), 4)]
    add("same_cycle_clear_aim",
        ["no offset met the clear in the same cycle", "late_sum / real'(i) + 0.5"],
        "same_cycle_clear: one of 17 trials, aimed from the zero-delay latency of the status clear, puts the "
        "underrun flag in the very cycle in which the clear acts",
        0.0, "same_cycle_clear: no offset met the clear in the same cycle",
        shifts,
        note="The delay is the clear request's arrival at its synchronizer after the launching rx_clk edge, less "
             "the clk_core arrival there: the shift of the crossing against the zero-delay relation. Each trial "
             "still checks the flags against the offset that it met.")

    add("clear_reset_edge",
        ["the clear's edge is at %0.3f ns"],
        "clear_reset: the second clear of a trial acts at the edge that the first clear, at the same phase of "
        "rx_clk against clk_core, predicts; the two requests toggle one up and one down, and where the "
        "request's arrival at its synchronizer lies as close to a clk_core edge as its rise and fall delays "
        "differ, one toggle is taken an edge later than the other",
        0.0, "clear_reset: flag %0d cleared at %0.3f ns, the clear's edge is at %0.3f ns",
        shifts,
        note="The delay is the shift of the crossing against the zero-delay relation, as for the same-cycle "
             "clear. Each trial still requires every flag that was set to clear at one edge.")

    # receiver word in test mode
    # The word meets the edge before the one that the bench aims at where the
    # boundary flops' clock arrives later than the word's launch after it.
    latencies = {}
    for label, (sessions, _, _) in results.items():
        report_checks, _ = sessions["ocv"]
        values = []
        for side in ("max", "min"):
            for check in report_checks[f"test_capture_clock_{side}"]:
                clock = check.get("source_clock_path") or []
                if not clock or clock[0]["pin"] != "clk_core" or "u_rx_frontend." not in clock[-1]["pin"]:
                    problems.append(f"{label}: the test mode capture clock path does not run from clk_core")
                    continue
                values.append(ns(clock[-1]["arrival"] - clock[0]["arrival"]))
        if not values:
            problems.append(f"{label}: no clock path to the receive boundary flops in test mode")
        latencies[label] = span(values)
    add("test_mode_word_at_one_edge",
        ["after a word at one clk_core edge, expected 00000000", "rise - edge_time + 0.4"],
        "test_mode_reset with rx_rst_n alone: a receiver word launched 0.4 ns after a rising clk_core edge is "
        "taken only at the next edge, which needs the boundary flops' clock to arrive less than 0.4 ns after "
        "the edge at the port",
        TEST_WORD_LAUNCH_NS,
        "test mode: STATUS %b after a word at one clk_core edge, expected 00000000",
        latencies,
        note="The delay is the clock arrival at the receive boundary flops in test mode, through the clock mux; "
             "an earlier edge takes the word too and the parser sees it twice (frame error). With rst_n low the "
             "boundary flops are held in reset at that edge.")

    # width of the window in which the bench and the design disagree
    windows = {}
    for label, (sessions, _, _) in results.items():
        report_checks, _ = sessions["ocv"]
        flag = next((check for check in report_checks["outputs_max"] if check["endpoint"] == "status[6]"), None)
        clear = [check for check in report_checks["receive_assert_clear_max"]
                 if check["endpoint"].startswith("u_rx_ctrl.u_receive_sync.sync_meta")]
        if flag is None or not clear:
            problems.append(f"{label}: no path to status[6] for the handshake window")
            continue
        port = flag["source_clock_path"][0]["arrival"]
        latency = ns(flag["source_clock_path"][-1]["arrival"] - port)
        arrival = ns(flag["data_arrival_time"] - port)
        delay = ns(clear[0]["data_arrival_time"] - clear[0]["source_path"][0]["arrival"])
        period = GRADES[label.split("_")[-1]]["period"]
        windows[label] = {"status6_arrival_ns": round(arrival, 4), "status6_clock_latency_ns": round(latency, 4),
                          "clear_delay_ns": round(delay, 4),
                          "window_ns": round(max(0.0, arrival + delay - period), 4)}
    next(check for check in checks if check["name"] == "handshake_clear_against_rx_rst_n")["window"] = windows

    # the rx_rst_n fall against the clear's edge
    # The bench counts the edges after the fall at the pins. The fall reaches
    # the receive reset's synchronizer earlier than the clock does, so a fall
    # just after an edge at the pin can still be taken at that edge.
    early = {}
    for label, window in windows.items():
        lead = window["status6_clock_latency_ns"] - window["clear_delay_ns"]
        early[label] = (round(lead, 4), round(lead, 4))
    add("clear_reset_fall_edge",
        ["clear lost, its edge %0d after the rx_rst_n fall"],
        "clear_reset: a clear acting at the second clk_core edge after the rx_rst_n fall at the pins is kept; "
        "the clock reaches the receive reset's synchronizer this much later than the fall does, so a fall up "
        "to that long after an edge at the pin is taken at that edge, one edge sooner than the bench counts",
        0.0, "clear_reset: clear lost, its edge %0d after the rx_rst_n fall",
        early,
        note="The delay is the clock latency at the status flops, which sit beside the synchronizer, less the "
             "fall's delay to the synchronizer's first flop.")
    return checks


def main():
    parser = argparse.ArgumentParser(description="Drive and sample times of the testbench against the routed delays")
    parser.add_argument("--slice-run", required=True, help="run folder of the slice (layout/, parasitics/)")
    parser.add_argument("--cluster-run", required=True, help="run folder of the cluster (layout/, parasitics/)")
    parser.add_argument("--tool", required=True, help="command line of the timer, without the script")
    parser.add_argument("--testbench", default="tb/lid_cluster_tb.sv")
    parser.add_argument("--work", default="build/sample_times")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, one thread each")
    options = parser.parse_args()

    def absolute(path):
        path = Path(path)
        return path if path.is_absolute() else ROOT / path

    options.work = absolute(options.work)
    slice_run = absolute(options.slice_run)
    cluster_run = absolute(options.cluster_run)
    testbench = absolute(options.testbench)
    inputs = {
        "slice_netlist": slice_run / "layout" / "final.v",
        "cluster_netlist": cluster_run / "layout" / "final.v",
        "slice_spef": {corner: slice_run / "parasitics" / f"{names['name']}.spef" for corner, names in CORNERS.items()},
        "cluster_spef": {corner: cluster_run / "parasitics" / f"{names['name']}.spef"
                         for corner, names in CORNERS.items()},
        "sdc": {grade: ROOT / values["sdc"] for grade, values in GRADES.items()},
    }

    # inputs
    needed = [SCRIPT, testbench, inputs["slice_netlist"], inputs["cluster_netlist"],
              *inputs["slice_spef"].values(), *inputs["cluster_spef"].values(), *inputs["sdc"].values()]
    needed += [path for corner in CORNERS for path in liberty_files(corner)]
    missing = [str(path) for path in needed if not path.is_file()]
    say(f"slice run:   {slice_run}")
    say(f"cluster run: {cluster_run}")
    if missing:
        for path in missing:
            say(f"missing: {path}")
        say(f"FAIL sample times: {len(missing)} input files are missing")
        return 1

    # testbench
    problems = []
    bench_text = testbench.read_text()
    if not HALF_PERIOD.search(bench_text):
        say("FAIL sample times: the testbench's half period is not the expected whole-ps rounding")
        return 1
    for grade, values in GRADES.items():
        say(f"{grade} MHz grade: period {values['period']} ns, testbench half period "
            f"{half_period(values['period']):.3f} ns")

    # sessions
    options.work.mkdir(parents=True, exist_ok=True)
    cases = [(corner, grade, derate) for corner in CORNERS for grade in GRADES for derate in DERATES]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        codes = list(pool.map(lambda case: run_case(*case, options, inputs), cases))
    for case, code in zip(cases, codes):
        if code:
            problems.append(f"{case_name(case[0], case[1])}_{case[2]}: the session ended with exit {code}")

    # reports
    results = {}
    for corner in CORNERS:
        for grade in GRADES:
            sessions = {derate: read_case(corner, grade, derate, options, problems) for derate in DERATES}
            results[case_name(corner, grade)] = (sessions, corner, grade)
    summary = {"testbench": str(testbench.relative_to(ROOT)) if testbench.is_relative_to(ROOT) else str(testbench),
               "cases": {}}
    table = []
    header = (f"{'case':<10}{'port':<15}{'bits':>5}{'max ns':>9}{'max nd':>9}{'min ns':>9}{'half ns':>9}"
              f"{'margin':>9}{'prev':>9}  late bits")
    table.append(header)
    for label, (sessions, corner, grade) in results.items():
        result = sample_times(corner, grade, sessions, problems)
        result["groups"] = group_rows(result)
        summary["cases"][label] = result
        for row in result["groups"]:
            if "arrival_max_ns" in row:
                late = ", ".join(row["late_bits"][:6]) + (" ..." if len(row["late_bits"]) > 6 else "")
                table.append(f"{label:<10}{row['group']:<15}{row['bits']:>5}{row['arrival_max_ns']:>9.3f}"
                             f"{row['arrival_max_no_derate_ns']:>9.3f}{row['arrival_min_ns']:>9.3f}"
                             f"{result['half_period_ns']:>9.3f}{row['margin_ns']:>9.3f}"
                             f"{row['previous_edge_margin_ns']:>9.3f}  {late or '-'}")
    table.append("")
    table.append(f"{'case':<10}{'input':<15}{'bits':>5}{'setup':>9}{'setup nd':>10}{'hold':>9}{'hold nd':>9}")
    for label, result in summary["cases"].items():
        for row in result["groups"]:
            if "setup_margin_ns" in row:
                table.append(f"{label:<10}{row['group']:<15}{row['bits']:>5}{row['setup_margin_ns']:>9.3f}"
                             f"{row['setup_margin_no_derate_ns']:>10.3f}{row['hold_margin_ns']:>9.3f}"
                             f"{row['hold_margin_no_derate_ns']:>9.3f}")

    # listed checks
    listed = listed_checks(bench_text, results, problems)
    table.append("")
    table.append(f"{'check':<42}{'allowed ns':>22}  " + "  ".join(f"{label:>15}" for label in results) + "  fails")
    for entry in listed:
        allowed = entry["allowed_ns"]
        allowed_text = (f"{min(allowed.values()):.3f}..{max(allowed.values()):.3f}" if isinstance(allowed, dict)
                        else f"{allowed:.3f}")
        cells = "  ".join(f"{entry['delay_ns'][label][0]:>7.3f}{entry['delay_ns'][label][1]:>8.3f}"
                          if entry["delay_ns"].get(label) else f"{'none':>15}" for label in results)
        failing = [label for label, fails in entry["fails_by_case"].items() if fails]
        verdict = "no" if not failing else "yes" if len(failing) == len(results) else ", ".join(failing)
        table.append(f"{entry['name']:<42}{allowed_text:>22}  {cells}  {verdict}")

    (options.work / "sample_times.json").write_text(json.dumps(summary, indent=2) + "\n")
    (options.work / "listed_checks.json").write_text(json.dumps(listed, indent=2) + "\n")
    (options.work / "sample_times.txt").write_text("\n".join(table) + "\n")
    say()
    for line in table:
        say(line)
    say()
    say(f"wrote {options.work / 'sample_times.json'}, {options.work / 'sample_times.txt'} and "
        f"{options.work / 'listed_checks.json'}")
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        say(f"FAIL sample times: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    late = [f"{label} {row['group']}" for label, result in summary["cases"].items() for row in result["groups"]
            if row.get("margin_ns", 0) < 0 or row.get("setup_margin_ns", 0) < 0 or row.get("hold_margin_ns", 0) < 0]
    failing = [entry["name"] for entry in listed if entry["fails_under_delay"]]
    say(f"ports past the falling edge: {', '.join(late) or 'none'}")
    say(f"checks that fail under delays: {', '.join(failing) or 'none'}")
    say("PASS sample times: every session ran and every listed path was timed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
