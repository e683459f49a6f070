#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one block, split into
the nets that a list names (the ECO stage's own), nets whose connections
changed, and nets that only the router moved, each of the last with the
listed nets whose wiring box overlaps its own."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


def statements(text):
    """Split a net's routing into statements: layer, then its points or via."""
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)
    return [" ".join(part.split()) for part in parts[1:] if part.strip()]


def wiring_box(routes):
    xs, ys = [], []
    for route in routes:
        last = None
        for x, y in POINT.findall(route):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            xs.append(px)
            ys.append(py)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def read_nets(path):
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error}")
    with handle:
        inside = False
        record = []
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not inside:
                if re.match(r"NETS\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not record and not stripped.startswith("-"):
                if stripped:
                    raise DefError(f"{path}:{number}: unexpected line in NETS: {stripped[:60]}")
                continue
            record.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(record)
                record = []
                head = re.match(r"-\s+(\S+)(.*)$", text)
                if not head:
                    raise DefError(f"{path}:{number}: net without a name")
                name, rest = head.groups()
                body, _, _ = rest.rpartition(";")
                split = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", body)
                pins_text = body[:split.start()] if split else body
                pins = frozenset(" ".join(pin.split()) for pin in re.findall(r"\(([^()]*)\)", pins_text.split("+")[0]))
                routes = statements(body[split.start():]) if split else []
                nets[name] = (pins, frozenset(routes))
        else:
            raise DefError(f"{path}: " + ("no END NETS" if inside else "no NETS section"))
    return nets


def overlaps(a, b):
    return a and b and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--listed", help="file of net names that the stage itself routed again")
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
        listed = set()
        if args.listed:
            with open(args.listed) as handle:
                listed = set(handle.read().split())
            if not listed:
                raise DefError(f"{args.listed}: no net named")
    except (DefError, OSError) as error:
        print(f"FAIL rerouted_nets: {error}")
        return 1

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    unknown = sorted(listed - set(after))
    print(f"nets: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed")
    print(f"wiring changed: {len(changed)} nets; listed: {len(listed)}, of which {len(listed & set(changed))} changed")
    if unknown:
        print(f"FAIL rerouted_nets: listed nets not in the later DEF: {' '.join(unknown[:10])}")
        return 1
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")
    boxes = {name: wiring_box(after[name][1]) for name in listed}
    for name in changed:
        if name in listed:
            continue
        kind = "connections changed" if before[name][0] != after[name][0] else "wiring only"
        box = wiring_box(after[name][1] | before[name][1])
        near = sorted(other for other, other_box in boxes.items() if overlaps(box, other_box))
        kept = len(before[name][1] & after[name][1])
        print(f"unlisted {name}: {kind}; {len(before[name][1])} statements before, {len(after[name][1])} after,"
              f" {kept} kept; box {box}; listed nets overlapping: {len(near)}"
              + (f" ({' '.join(near[:4])}{' ...' if len(near) > 4 else ''})" if near else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
