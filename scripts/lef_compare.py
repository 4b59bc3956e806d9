#!/usr/bin/env python3
"""Compare the outline and pins of two block abstracts.

A drop-in layout must keep its predecessor's SIZE and every PIN with its
direction, use and port shapes. Obstructions are left out, since they follow
the layout inside the block.
"""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"lef_compare: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.findall(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if len(size) != 1:
        sys.exit(f"lef_compare: {path} gives {len(size)} SIZE statements")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if pin in pins:
            sys.exit(f"lef_compare: {path} names pin {pin} twice")
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 6 or words[5] != ";":
                    sys.exit(f"lef_compare: {path} pin {pin}: cannot read \"{line.strip()}\"")
                shapes.append((layer, *(float(value) for value in words[1:5])))
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                shapes.append((words[0], words[1]))
            elif words[0] not in ("PORT", "END"):
                sys.exit(f"lef_compare: {path} pin {pin}: cannot read \"{line.strip()}\"")
        pins[pin] = sorted(shapes, key=str)
    declared = len(re.findall(r"^\s*PIN \S+", body, re.M))
    if not pins or declared != len(pins):
        sys.exit(f"lef_compare: {path}: {len(pins)} pins read of {declared}")
    return name, tuple(float(value) for value in size[0]), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("checked")
    args = parser.parse_args()

    reference = read_abstract(args.reference)
    checked = read_abstract(args.checked)
    differences = []
    if reference[0] != checked[0]:
        differences.append(f"macro {checked[0]}, reference {reference[0]}")
    if reference[1] != checked[1]:
        differences.append(f"size {checked[1]}, reference {reference[1]}")
    for pin in sorted(set(reference[2]) | set(checked[2])):
        if pin not in checked[2]:
            differences.append(f"pin {pin} missing")
        elif pin not in reference[2]:
            differences.append(f"pin {pin} not in the reference")
        elif checked[2][pin] != reference[2][pin]:
            differences.append(f"pin {pin} differs")
    if differences:
        print(f"lef_compare: {len(differences)} differences from {args.reference}: " + "; ".join(differences[:5]))
        sys.exit(1)
    width, height = checked[1]
    print(f"lef_compare: {checked[0]} {width} x {height} um, {len(checked[2])} pins equal to {args.reference}")


if __name__ == "__main__":
    main()
