import sys
import time
from pathlib import Path

import klayout.db as db

# One cell placed twice under the top, with a wire on 20/0, in a die of 30 x 20 um.


def layout(wire_shift=0):
    design = db.Layout()
    design.dbu = 0.001
    top = design.create_cell("top")
    cell = design.create_cell("cell")
    cell.shapes(design.layer(21, 0)).insert(db.Box(100, 100, 200, 200))
    for x in (1000, 5000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 1000)))
    top.shapes(design.layer(20, 0)).insert(db.Box(0, 2000 + wire_shift, 15000, 2100 + wire_shift))
    top.shapes(design.layer(235, 0)).insert(db.Box(0, 0, 30000, 20000))
    return design


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # TWO WRITES AND A MOVED WIRE
    # The dates have a resolution of one second, so the second write waits past it.
    layout().write(str(folder / "first.gds"))
    time.sleep(1.2)
    layout().write(str(folder / "second.gds"))
    layout(wire_shift=1).write(str(folder / "moved.gds"))

    # DAMAGED STREAMS
    stream = (folder / "first.gds").read_bytes()
    (folder / "truncated.gds").write_bytes(stream[:len(stream) // 2 + 1])
    (folder / "no_endlib.gds").write_bytes(stream[:-4])
    (folder / "odd_length.gds").write_bytes(stream[:6] + b"\x00\x1d" + stream[8:])
    (folder / "trailing.gds").write_bytes(stream + b"\x00\x04\x04\x00")
    (folder / "padded.gds").write_bytes(stream + bytes(2048 - len(stream) % 2048))
    (folder / "text.gds").write_text("VERSION 5.8 ;\n")


if __name__ == "__main__":
    main()
