#!/usr/bin/env python3
"""Writes the records that tests/check_peak_memory_selftest.sh feeds to
checks/peak_memory.py --summary (generated here, not committed as files).
Each case is a record of a run, as the run mode writes it, with one fault."""
import json
import sys

out = sys.argv[1]
good = {
    "command": ["signoff", "run", "signoff/mlb.toml"], "exit_status": 0,
    "seconds": 3000, "samples": 1500, "sample_errors": [], "interval_s": 2.0,
    "peak_pss_gb": 14.5, "peak_rss_gb": 15.2, "peak_processes": 12,
    "machine_total_gb": 47.2, "machine_lowest_available_gb": 17.0,
}
cases = {
    "good": {},
    "below_floor": {"machine_lowest_available_gb": 7.9},
    "failed_command": {"exit_status": 1},
    "no_samples": {"samples": 0, "machine_lowest_available_gb": None},
    "sample_errors": {"sample_errors": ["[Errno 2] /proc/meminfo"]},
    "missing_key": {"peak_pss_gb": None},
}
for name, change in cases.items():
    record = dict(good, **change)
    if record["peak_pss_gb"] is None:
        del record["peak_pss_gb"]
    with open(f"{out}/{name}.json", "w") as f:
        json.dump(record, f)
with open(f"{out}/truncated.json", "w") as f:
    f.write('{"command": ["signoff"], "exit_st')
