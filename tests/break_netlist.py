#!/usr/bin/env python3
import argparse
import re
import sys


def verilog_name(listed):
    """Instance name as written in the netlist, from its form in the chain list."""
    plain = re.sub(r"\\(.)", r"\1", listed)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(text, name):
    """Start and end of an instance, from its name to the closing ');'."""
    at = text.find(" " + name if name.startswith("\\") else " " + name + " ")
    if at < 0:
        sys.exit(f"break_netlist: instance {name.strip()} not found")
    end = text.find(");", at)
    return at, end + 2


def pin_net(block, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not found:
        sys.exit(f"break_netlist: no pin {pin} in {block[:80]}")
    return found.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    changed = re.sub(r"(\." + pin + r"\()[^()]*(\))", lambda m: m.group(1) + net + m.group(2), block, count=1)
    return text[:start] + changed + text[end:]


def chain_flops(chain_list, chain):
    with open(chain_list) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == f"chain{chain}":
                return words[3:]
    sys.exit(f"break_netlist: chain{chain} not in {chain_list}")


def driver_block(text, net):
    """Instance whose output pin (Y or QN) drives net."""
    pattern = re.compile(r"\.(Y|QN)\(\s*" + re.escape(net) + r"\s*\)")
    found = pattern.search(text)
    if not found:
        sys.exit(f"break_netlist: nothing drives {net}")
    start = text.rfind(";", 0, found.start()) + 1
    end = text.find(");", found.start()) + 2
    return start, end, found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list, for the scan cases")
    parser.add_argument("--skip", type=int, nargs=2, metavar=("CHAIN", "INDEX"),
                        help="swap the SI pins of flops INDEX and INDEX + 1, which leaves one flop out of the chain")
    parser.add_argument("--cut", type=int, nargs=2, metavar=("CHAIN", "INDEX"),
                        help="tie the SI pin of flop INDEX low")
    parser.add_argument("--cross", type=int, nargs=2, metavar=("CHAIN", "OTHER"),
                        help="swap the SI pins of the first flops of two chains")
    parser.add_argument("--hold", metavar="PORT",
                        help="feed the flop behind PORT its own output, so that no reset reaches it")
    parser.add_argument("--float", metavar="PORT", help="disconnect the driver of PORT")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.skip or args.cut or args.cross:
        if not args.chains:
            sys.exit("break_netlist: the scan cases need --chains")

    if args.skip:
        flops = chain_flops(args.chains, args.skip[0])
        first = verilog_name(flops[args.skip[1]])
        second = verilog_name(flops[args.skip[1] + 1])
        first_net = pin_net(text[slice(*instance_span(text, first))], "SI")
        second_net = pin_net(text[slice(*instance_span(text, second))], "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)

    if args.cut:
        flop = verilog_name(chain_flops(args.chains, args.cut[0])[args.cut[1]])
        text = set_pin(text, flop, "SI", "1'b0")

    if args.cross:
        first = verilog_name(chain_flops(args.chains, args.cross[0])[0])
        second = verilog_name(chain_flops(args.chains, args.cross[1])[0])
        first_net = pin_net(text[slice(*instance_span(text, first))], "SI")
        second_net = pin_net(text[slice(*instance_span(text, second))], "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)

    # Buffers and inverters between the flop and the port are walked back.
    if args.hold:
        net = args.hold
        for _ in range(8):
            start, end, pin = driver_block(text, net)
            block = text[start:end]
            if pin == "QN" and ".D(" in block:
                break
            inputs = re.findall(r"\.([A-Z][A-Z0-9]*)\(([^()]*)\)", block)
            inputs = [(name, value.strip()) for name, value in inputs if name not in ("Y", "QN")]
            if len(inputs) != 1:
                sys.exit(f"break_netlist: {args.hold} is not driven through buffers from a flop")
            net = inputs[0][1]
        else:
            sys.exit(f"break_netlist: no flop found behind {args.hold}")
        held = re.sub(r"(\.D\()[^()]*(\))", lambda m: m.group(1) + net + m.group(2), block, count=1)
        text = text[:start] + held + text[end:]

    if args.float:
        start, end, pin = driver_block(text, args.float)
        block = text[start:end]
        dangling = re.sub(r"\." + pin + r"\(\s*" + re.escape(args.float) + r"\s*\)",
                          "." + pin + "()", block, count=1)
        text = text[:start] + dangling + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
