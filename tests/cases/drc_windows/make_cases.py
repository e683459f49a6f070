"""Writes the cases of the DRC window count's self-test into the folder given.

Generated at each run of tests/check_drc_windows_selftest.sh, so that no GDS is committed. The die
is 30 x 20 um, six windows of 10 um. Each clip has the die's outline on 235/0 and six layers cut
to its window with a 0.6 um margin; a strap on 60/0 crosses the whole die along x.
"""
import json
import sys
from pathlib import Path

import klayout.db as db

DIE = (30.0, 20.0)
NOTE = "the deck ran on {} of the die's {} windows; --seed draws others"


def clip(path, window, spread=0.0):
    """A clip of window (column, row); spread widens the layers' shapes over the next window."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mlb")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, *DIE))
    column, row = window
    box = db.DBox(column * 10 - 0.6, row * 10 - 0.6, column * 10 + 10.6 + spread, row * 10 + 10.6)
    box = box & db.DBox(0, 0, *DIE)
    for layer in (18, 19, 20, 21, 25, 30):
        top.shapes(layout.layer(layer, 0)).insert(box)
    top.shapes(layout.layer(60, 0)).insert(db.DBox(0, row * 10 + 2, DIE[0], row * 10 + 3))
    layout.write(str(path))


def run(folder, windows, checked=None, total=6, note=True, spread=0.0):
    (folder / "drc").mkdir(parents=True)
    notes = [NOTE.format(len(windows) if checked is None else checked, total)] if note else []
    report = {"checks": {"drc": {"status": "pass", "notes": notes}}}
    (folder / "report.json").write_text(json.dumps(report))
    for index, window in enumerate(windows):
        clip(folder / "drc" / f"window{index}.gds", window, spread if index == 0 else 0.0)


def main():
    root = Path(sys.argv[1])
    run(root / "good_a", [(0, 0), (1, 1)])
    run(root / "good_b", [(1, 1), (2, 0), (2, 1)])
    run(root / "no_clips", [])
    run(root / "no_note", [(0, 0)], note=False)
    run(root / "count_off", [(0, 0), (1, 0)], checked=3)
    run(root / "total_off", [(0, 0)], total=12)
    run(root / "same_window", [(0, 0), (0, 0)])
    run(root / "spread", [(0, 0)], spread=10.0)


if __name__ == "__main__":
    main()
