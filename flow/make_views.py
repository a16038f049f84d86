#!/usr/bin/env python3
"""SRAM run-time views"""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")


def write_if_changed(target, text):
    # Keep the old file and its time when nothing changed, so the flow does not start again from synthesis
    if os.path.exists(target) and open(target).read() == text:
        return
    with open(target, "w") as output:
        output.write(text)


def write_lef(source, target):
    text = open(source).read()

    # Give every input pin a gate area, because the kit's LEF has no antenna values
    pattern = re.compile(r"(   PIN (\S+)\n      DIRECTION INPUT ;\n)")
    count = len(pattern.findall(text))
    text = pattern.sub(r"\1      ANTENNAGATEAREA 0.06 ;\n", text)
    if count == 0:
        sys.exit(f"make_views: no input pin found in {source}")
    write_if_changed(target, text)
    print(f"make_views: {target}: ANTENNAGATEAREA on {count} input pins")


def write_liberty(source, target, corner):
    text = open(source).read()

    # Drop the 0.04 ns limit on the address and mask buses, which no cell meets; the SDC sets the real one
    pattern = re.compile(r"\n\s*max_transition\s*:\s*0\.04\s*;")
    count = len(pattern.findall(text))
    text = pattern.sub("", text)
    if count != 3:
        sys.exit(f"make_views: expected 3 bus limits of 0.04 ns in {source}, found {count}")

    # Rename the library, so each corner loads a library of its own
    text, renamed = re.subn(r"library \((\w+)\)", rf"library (\1_{corner})", text, count=1)
    if renamed != 1:
        sys.exit(f"make_views: no library statement in {source}")
    write_if_changed(target, text)
    print(f"make_views: {target}: {count} limits removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the views")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    write_lef(os.path.join(KIT, "lef", f"{MACRO}.lef"), os.path.join(args.output, f"{MACRO}.lef"))
    liberty = os.path.join(KIT, "lib", f"{MACRO}_TT_1p8V_25C.lib")
    for corner in ("slow", "fast"):
        write_liberty(liberty, os.path.join(args.output, f"{MACRO}_{corner}.lib"), corner)


if __name__ == "__main__":
    main()
