#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r'^\s*(?:module|package|interface|program)\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)', re.M)
SUFFIXES = ('.sv', '.v', '.svh', '.vh')


def stop(message):
    sys.exit(f'prefix.py: {message}')


def main():
    parser = argparse.ArgumentParser(description='Copy an RTL folder with every module, package and interface '
                                     'name carrying a prefix, so that two revisions can be elaborated together.')
    parser.add_argument('source', type=pathlib.Path, help='RTL folder to copy')
    parser.add_argument('output', type=pathlib.Path, help='folder for the renamed copy')
    parser.add_argument('prefix', help='prefix for every declared name, for example grade_')
    args = parser.parse_args()

    if not re.fullmatch(r'[A-Za-z_]\w*', args.prefix):
        stop(f'"{args.prefix}" cannot start an identifier')
    files = sorted(path for path in args.source.rglob('*') if path.is_file() and path.suffix in SUFFIXES)
    if not files:
        stop(f'no Verilog sources in {args.source}')
    texts = {path: path.read_text() for path in files}

    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)})
    if not names:
        stop(f'no module, package or interface is declared in {args.source}')
    carried = [name for name in names if name.startswith(args.prefix)]
    if carried:
        stop(f'{", ".join(carried)} already carry the prefix {args.prefix}')

    # A name after a dot is a port or a hierarchical member, and a name after a backtick is a macro.
    reference = re.compile(r'(?<![\w$.`])(' + '|'.join(map(re.escape, sorted(names, key=len, reverse=True))) + r')(?![\w$])')
    renamed = 0
    for path, text in texts.items():
        text, count = reference.subn(lambda match: args.prefix + match.group(1), text)
        renamed += count
        target = args.output / path.relative_to(args.source)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)

        left = [name for name in DECLARATION.findall(text) if not name.startswith(args.prefix)]
        if left:
            stop(f'{target} still declares {", ".join(left)}')

    references = renamed - len(names)
    if references <= 0:
        stop(f'{len(names)} names declared in {args.source} but none is used')
    print(f'prefix.py: {len(names)} names and {references} uses renamed with {args.prefix} in {len(files)} files')


if __name__ == '__main__':
    main()
