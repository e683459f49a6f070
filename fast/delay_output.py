#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def stop(message):
    sys.exit(f'delay_output.py: {message}')


def main():
    parser = argparse.ArgumentParser(description='Delay one output of a module, or one bit of it, by a flop, '
                                     'in place. The lockstep bench must then fail on that output.')
    parser.add_argument('rtl', type=pathlib.Path, help='RTL folder holding the module')
    parser.add_argument('module', help='module whose output is delayed')
    parser.add_argument('output', help='output port, or PORT:BIT for one bit of it')
    parser.add_argument('--clock', default='core_clk', help='clock of the added flop')
    args = parser.parse_args()

    port, _, bit = args.output.partition(':')
    declaration = re.compile(r'^\s*module\s+' + re.escape(args.module) + r'\b', re.M)
    files = [path for path in sorted(args.rtl.rglob('*.sv')) if declaration.search(path.read_text())]
    if len(files) != 1:
        stop(f'module {args.module} is declared in {len(files)} files under {args.rtl}')
    path = files[0]
    text = path.read_text()

    # The header ends at the first line that closes the port list.
    start = declaration.search(text).start()
    header_end = re.compile(r'^\s*\)\s*;[^\n]*\n', re.M).search(text, start)
    if not header_end:
        stop(f'no end of the port list of {args.module} in {path}')
    header = text[start:header_end.end()]
    body = text[header_end.end():]

    port_declaration = re.search(r'\boutput\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*' + re.escape(port) + r'\b', header)
    if not port_declaration:
        stop(f'{args.module} has no output {port}')
    width = port_declaration.group(1) + ' ' if port_declaration.group(1) else ''

    early = f'{port}_early'
    body, uses = re.subn(r'(?<![\w$.])' + re.escape(port) + r'(?![\w$])', early, body)
    if uses == 0:
        stop(f'{port} is never driven in the body of {args.module}')

    if bit:
        late = f'{port}_late'
        added = (f'\n  // DELAYED OUTPUT BIT\n'
                 f'  logic {width}{early};\n'
                 f'  logic {late};\n\n'
                 f'  always_ff @(posedge {args.clock})\n'
                 f'    {late} <= {early}[{bit}];\n\n'
                 f'  always_comb begin\n'
                 f'    {port} = {early};\n'
                 f'    {port}[{bit}] = {late};\n'
                 f'  end\n')
    else:
        added = (f'\n  // DELAYED OUTPUT\n'
                 f'  logic {width}{early};\n\n'
                 f'  always_ff @(posedge {args.clock})\n'
                 f'    {port} <= {early};\n')
    path.write_text(text[:start] + header + added + body)
    print(f'delay_output.py: {args.output} of {args.module} delayed by one {args.clock} cycle in {path}')


if __name__ == '__main__':
    main()
