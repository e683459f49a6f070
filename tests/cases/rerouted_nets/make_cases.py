#!/usr/bin/env python3
"""Writes small routed DEFs for tests/check_rerouted_nets_selftest.sh."""
import sys

out = sys.argv[1]
HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"


def write(name, nets, count=None):
    body = "".join(nets)
    with open(f"{out}/{name}.def", "w") as f:
        f.write(HEAD + f"NETS {count if count is not None else len(nets)} ;\n" + body + "END NETS\nEND DESIGN\n")


a = "    - a ( u1 Y ) ( u2 A ) + USE SIGNAL\n      + ROUTED M2 ( 100 100 ) ( 900 * )\n      NEW M2 ( 900 100 ) VIA23 ;\n"
a_eco = "    - a ( u1 Y ) ( u2 A ) ( s1 A ) + USE SIGNAL\n      + ROUTED M2 ( 100 100 ) ( 1500 * )\n      NEW M2 ( 1500 100 ) VIA23 ;\n"
b = "    - b ( u3 Y ) ( u4 A ) + USE SIGNAL\n      + ROUTED M3 ( 500 50 ) ( * 700 ) ;\n"
b_moved = "    - b ( u3 Y ) ( u4 A ) + USE SIGNAL\n      + ROUTED M3 ( 540 50 ) ( * 700 ) ;\n"
c = "    - c ( u5 Y ) ( u6 A ) + USE SIGNAL\n      + ROUTED M4 ( 9000 9000 ) ( 9900 * ) ;\n"
c_pin = "    - c ( u5 Y ) ( u6 A ) ( s2 B ) + USE SIGNAL\n      + ROUTED M4 ( 9000 9000 ) ( 9900 * ) ;\n"
c_far = "    - c ( u5 Y ) ( u6 A ) + USE SIGNAL\n      + ROUTED M4 ( 9000 9100 ) ( 9900 * ) ;\n"
c_pin_moved = "    - c ( u5 Y ) ( u6 A ) ( s2 B ) + USE SIGNAL\n      + ROUTED M4 ( 9000 9000 ) ( 9950 * ) ;\n"
write("before", [a, b, c])
write("after_pin", [a_eco, b, c_pin_moved])
write("after", [a_eco, b_moved, c_pin])
write("after_far", [a_eco, b, c_far])
with open(f"{out}/listed.txt", "w") as f:
    f.write("a\n")
with open(f"{out}/listed_unknown.txt", "w") as f:
    f.write("a\nzz\n")
open(f"{out}/listed_empty.txt", "w").close()
with open(f"{out}/no_nets.def", "w") as f:
    f.write(HEAD + "END DESIGN\n")
with open(f"{out}/no_end.def", "w") as f:
    f.write(HEAD + "NETS 1 ;\n" + a)
with open(f"{out}/stray.def", "w") as f:
    f.write(HEAD + "NETS 1 ;\n" + a + "  garbage here\nEND NETS\nEND DESIGN\n")
