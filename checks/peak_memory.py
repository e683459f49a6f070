#!/usr/bin/env python3
"""Peak memory of a command and of the machine while it runs.

Run mode: peak_memory.py --out FILE [--interval S] -- COMMAND ARGS...
  Starts COMMAND, and every S seconds (default 2) sums the proportional set
  size (Pss, /proc/PID/smaps_rollup) and the resident set size over COMMAND
  and every process descended from it, and reads MemAvailable from
  /proc/meminfo. When COMMAND ends it writes FILE (JSON) with the peaks, the
  machine's lowest MemAvailable and MemTotal, the sample count, the time and
  COMMAND's exit status, and exits with COMMAND's status. A sample that
  cannot be taken (no /proc, an unreadable meminfo) makes the run exit
  non-zero after COMMAND ends, even when COMMAND passed.

Summary mode: peak_memory.py --summary FILE... --floor-gb G
  Prints one line for each FILE and fails (exit 1) when any FILE is missing
  or unreadable, holds no samples, records a failed COMMAND, or shows the
  machine's MemAvailable below G GB at any sample.

Pss adds up across processes that share pages, so the sums of two commands
running side by side add up to their joint use; Rss counts shared pages in
every process and is given beside it.
"""
import argparse
import json
import os
import signal
import subprocess
import sys
import time

GB = 1024.0 ** 3


def meminfo():
    values = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    return values["MemTotal"], values["MemAvailable"]


def children_map():
    kids = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
        except OSError:
            continue
        # The command name sits in parentheses and may hold spaces.
        fields = stat[stat.rfind(")") + 2:].split()
        kids.setdefault(int(fields[1]), []).append(int(entry))
    return kids


def tree(root):
    kids = children_map()
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        found.append(pid)
        todo.extend(kids.get(pid, []))
    return found


def rollup(pid):
    pss = rss = 0
    try:
        with open(f"/proc/{pid}/smaps_rollup") as f:
            for line in f:
                if line.startswith("Pss:"):
                    pss = int(line.split()[1]) * 1024
                elif line.startswith("Rss:"):
                    rss = int(line.split()[1]) * 1024
    except (FileNotFoundError, ProcessLookupError):
        pass  # the process ended between listing and reading
    return pss, rss


def run(args):
    if not args.command:
        sys.exit("peak_memory.py: no command given after --")
    command = args.command[1:] if args.command[0] == "--" else args.command
    start = time.time()
    child = subprocess.Popen(command)
    peak_pss = peak_rss = 0
    peak_procs = 0
    total, lowest = None, None
    samples, errors = 0, []

    def forward(signum, _frame):
        child.send_signal(signum)
    signal.signal(signal.SIGTERM, forward)
    signal.signal(signal.SIGINT, forward)

    while True:
        try:
            pids = tree(child.pid)
            pss = rss = 0
            for pid in pids:
                a, b = rollup(pid)
                pss += a
                rss += b
            total, available = meminfo()
            peak_pss = max(peak_pss, pss)
            peak_rss = max(peak_rss, rss)
            peak_procs = max(peak_procs, len(pids))
            lowest = available if lowest is None else min(lowest, available)
            samples += 1
        except (OSError, ValueError, KeyError, IndexError) as err:
            errors.append(str(err))
        if child.poll() is not None:
            break
        time.sleep(args.interval)
    status = child.returncode
    record = {
        "command": command,
        "exit_status": status,
        "seconds": round(time.time() - start),
        "samples": samples,
        "sample_errors": errors[:10],
        "interval_s": args.interval,
        "peak_pss_gb": round(peak_pss / GB, 2),
        "peak_rss_gb": round(peak_rss / GB, 2),
        "peak_processes": peak_procs,
        "machine_total_gb": round(total / GB, 2) if total else None,
        "machine_lowest_available_gb": round(lowest / GB, 2) if lowest is not None else None,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        json.dump(record, f, indent=1)
        f.write("\n")
    print(f"peak_memory: {' '.join(command[:3])} ...: peak Pss {record['peak_pss_gb']} GB, "
          f"Rss {record['peak_rss_gb']} GB, machine lowest available "
          f"{record['machine_lowest_available_gb']} GB, {samples} samples, exit {status}")
    if status != 0:
        sys.exit(status)
    if errors or samples == 0:
        sys.exit("peak_memory.py: sampling failed: " + "; ".join(errors[:3] or ["no samples"]))


def summary(args):
    failed = False
    for name in args.summary:
        try:
            with open(name) as f:
                rec = json.load(f)
            pss = float(rec["peak_pss_gb"])
            low = rec["machine_lowest_available_gb"]
            samples = int(rec["samples"])
            status = int(rec["exit_status"])
            seconds = int(rec["seconds"])
        except (OSError, ValueError, KeyError, TypeError) as err:
            print(f"FAIL {name}: cannot read ({err})")
            failed = True
            continue
        problems = []
        if samples == 0 or low is None:
            problems.append("no samples")
        if rec.get("sample_errors"):
            problems.append("sample errors")
        if status != 0:
            problems.append(f"command exit {status}")
        if low is not None and float(low) < args.floor_gb:
            problems.append(f"machine available fell to {low} GB, below {args.floor_gb} GB")
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"{verdict} {name}: peak Pss {pss} GB, peak Rss {rec['peak_rss_gb']} GB, "
              f"machine lowest available {low} GB of {rec['machine_total_gb']} GB, "
              f"{seconds} s, {samples} samples" + ("; " + "; ".join(problems) if problems else ""))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--summary", nargs="+")
    parser.add_argument("--floor-gb", type=float)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.summary:
        if args.floor_gb is None:
            sys.exit("peak_memory.py: --summary needs --floor-gb")
        summary(args)
    elif args.out:
        run(args)
    else:
        parser.error("give --out with a command, or --summary with --floor-gb")


if __name__ == "__main__":
    main()
