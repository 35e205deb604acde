#!/usr/bin/env python3
# Supply current at the fast corner against the typical one

import argparse
import json
import sys
from pathlib import Path


def say(text=""):
    print(text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Scale the worst current density ratio by the fast corner's current")
    parser.add_argument("--summary", required=True, help="summary.json of the current density check")
    parser.add_argument("--typical", required=True, help="fill_power.json at the typical corner")
    parser.add_argument("--fast", required=True, help="fill_power.json at the fast corner")
    parser.add_argument("--typical-volts", type=float, default=1.2)
    parser.add_argument("--fast-volts", type=float, default=1.32)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        summary = json.loads(Path(options.summary).read_text())
        typical = json.loads(Path(options.typical).read_text())
        fast = json.loads(Path(options.fast).read_text())
    except (OSError, json.JSONDecodeError) as error:
        say(f"FAIL corner current: {error}")
        return 1
    for name, figures in (("typical", typical), ("fast", fast)):
        if figures.get("total_mw", 0) <= 0 or figures.get("own_logic_mw", 0) <= 0:
            say(f"FAIL corner current: the {name} power file has no total or own logic figure")
            return 1
    if summary.get("worst") is None:
        say("FAIL corner current: the current density check judged nothing")
        return 1

    # The level's total takes each macro as measured at its corner, and the
    # receiver's fixed figure, which follows no corner.
    def measured_total(figures):
        return figures["total_mw"] - figures.get("other_macros_mw", 0.0) + figures.get("other_macros_measured_mw", 0.0)

    # The grid carries P / V, so the current scales by the power over the
    # supply. The larger of the total's and the own logic's ratio is taken,
    # since the worst branch may lie in either.
    parts = {"total": (measured_total(typical), measured_total(fast)),
             "own logic": (typical["own_logic_mw"], fast["own_logic_mw"])}
    result = {"level": summary["level"], "grade": summary["grade"], "typical_corner": typical.get("corner"),
              "fast_corner": fast.get("corner"), "parts": {}}
    say(f"{summary['level']} at {summary['grade']}, {typical.get('corner')} at {options.typical_volts:g} V against "
        f"{fast.get('corner')} at {options.fast_volts:g} V")
    for name, (low, high) in parts.items():
        power_ratio = high / low
        current_ratio = power_ratio * options.typical_volts / options.fast_volts
        result["parts"][name] = {"typical_mw": low, "fast_mw": high, "power_ratio": power_ratio,
                                 "current_ratio": current_ratio}
        say(f"  {name:<10} {low:9.3f} mW  {high:9.3f} mW  power x{power_ratio:.3f}  current x{current_ratio:.3f}")
    current_ratio = max(part["current_ratio"] for part in result["parts"].values())
    result["current_ratio"] = current_ratio
    result["worst_ratio"] = summary["worst"]
    result["worst_ratio_at_fast"] = summary["worst"] * current_ratio
    Path(options.out).write_text(json.dumps(result, indent=1) + "\n")
    say(f"  worst density ratio {summary['worst']:.4f} would become about {result['worst_ratio_at_fast']:.4f} "
        f"at the fast corner's current (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
