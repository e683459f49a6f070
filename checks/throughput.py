#!/usr/bin/env python3
"""Throughput of the queued_stream bench run against the requirement.

throughput.py NAME=LOG... [--figures-only]
  Reads each configuration's log of the run, which must end with BENCH PASS
  and print every figure below exactly once. With --figures-only it stops
  there. Otherwise it prints each configuration's figures and fails (exit 1)
  when the words queued before their grant are accepted at fewer than two a
  cycle, or a stream of deltas shows fewer than four bit events a lane a
  cycle. A log that cannot be read, a failed run or a missing or unparsed
  figure exits 2.
"""
import re
import sys

FIGURES = {
    "queued_word_accepts_per_cycle": float,
    "queued_fill_cycles": int,
    "delta_change_idle_gate_cycles": int,
    "delta_change_idle_gate_cycles_min": int,
    "delta_stream_bit_events_per_lane_cycle": float,
}
REQUIRED = {
    "queued_word_accepts_per_cycle": (2.0, "word a cycle, both ports, words queued before their grant"),
    "delta_stream_bit_events_per_lane_cycle": (4.0, "bit events a lane a cycle over a stream of deltas"),
}
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")


def read_log(path):
    try:
        with open(path) as f:
            lines = [line.rstrip("\n") for line in f]
    except OSError as error:
        raise ValueError(f"cannot read: {error}")
    # the simulator's own report lines start with '- '
    own = [line for line in lines if not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        raise ValueError("the run did not end with BENCH PASS")
    figures = {}
    for line in own:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            raise ValueError(f"unparsed figure line: {line}")
        name, text = match.groups()
        if name not in FIGURES:
            continue
        if name in figures:
            raise ValueError(f"{name} printed twice")
        try:
            figures[name] = FIGURES[name](text)
        except ValueError:
            raise ValueError(f"{name} is not a number: {text}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError("missing figures: " + ", ".join(missing))
    return figures


def main(argv):
    figures_only = "--figures-only" in argv
    pairs = [arg for arg in argv if arg != "--figures-only"]
    if not pairs or any("=" not in pair or pair.startswith("-") for pair in pairs):
        print(__doc__.strip())
        return 2

    results = {}
    errors = 0
    for pair in pairs:
        name, path = pair.split("=", 1)
        try:
            results[name] = read_log(path)
        except ValueError as error:
            print(f"ERROR {name} ({path}): {error}")
            errors += 1
    if errors:
        return 2

    print(f"{'figure':<40}" + "".join(f"{name:>14}" for name in results))
    for figure, kind in FIGURES.items():
        shown = [f"{results[name][figure]:.3f}" if kind is float else str(results[name][figure]) for name in results]
        print(f"{figure:<40}" + "".join(f"{text:>14}" for text in shown))
    if figures_only:
        return 0

    misses = 0
    for name, figures in results.items():
        for figure, (minimum, meaning) in REQUIRED.items():
            if figures[figure] < minimum:
                print(f"MISS {name}: {figure} {figures[figure]:.3f} is below {minimum} ({meaning})")
                misses += 1
    print(f"throughput: {misses} below the requirement over {len(results)} configurations")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
