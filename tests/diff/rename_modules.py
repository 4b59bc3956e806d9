#!/usr/bin/env python3
"""Copies of Verilog files with every module that they declare renamed."""

import argparse
import pathlib
import re
import shutil
import sys

DECLARATION = re.compile(r"^(\s*(?:macro)?module\s+)([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s*(?:#\s*\(|[A-Za-z_][A-Za-z0-9_$]*\s*\())", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    # Modules that the files only instantiate (macro models, kit cells) keep
    # their names and stay shared.
    sources = {path: path.read_text() for path in args.files}
    names = set()
    for text in sources.values():
        names.update(match.group(2) for match in DECLARATION.finditer(COMMENT.sub("", text)))
    if not names:
        sys.exit("rename_modules: no module declared in the given files")

    def rename(match):
        if match.group(2) not in names:
            return match.group(0)
        return match.group(1) + args.prefix + match.group(2) + match.group(3)

    args.out.mkdir(parents=True, exist_ok=True)
    renamed = 0
    for path, text in sources.items():
        text = DECLARATION.sub(lambda m: m.group(1) + args.prefix + m.group(2), text)
        before = text
        text = INSTANCE.sub(rename, text)
        renamed += sum(1 for a, b in zip(before.splitlines(), text.splitlines()) if a != b)

        # A name left over outside comments would bind the copy to the other
        # release's module without any message.
        code = COMMENT.sub("", text)
        for name in names:
            left = re.search(r"(?<![A-Za-z0-9_$])" + re.escape(name) + r"(?![A-Za-z0-9_$])", code)
            if left:
                line = code.count("\n", 0, left.start()) + 1
                sys.exit(f"rename_modules: {path}:{line}: '{name}' left unrenamed")
        (args.out / path.name).write_text(text)

    # include files go along, so the copies compile from the new folder
    folders = {path.parent for path in args.files}
    for folder in folders:
        for header in folder.glob("*.vh"):
            shutil.copy(header, args.out / header.name)

    print(f"rename_modules: {len(names)} modules, {renamed} instances renamed with prefix {args.prefix} in {args.out}")


if __name__ == "__main__":
    main()
