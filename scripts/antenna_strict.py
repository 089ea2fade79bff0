#!/usr/bin/env python3
"""Antenna check of a GDS with a strict copy of the kit's antenna deck.

The kit's deck lets a diode or driver protect every layer of a net once any metal joins it to the gate.
The copy counts the metal of a layer only while no diffusion is joined to the gate up to that layer, as
the technology LEF's rule does, and so finds what the SRAM views and check_antennas leave out.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
# the strict copy may stand up to this ratio
ACCEPTED = 220.0
STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(name, message, verdict=None):
    line = f"FAIL antenna_strict {name}: {message}"
    print(line)
    if verdict:
        verdict(line)
    sys.exit(1)


def inputs_key(gds):
    digest = hashlib.sha256()
    for path in (gds, os.path.abspath(__file__)):
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    version = subprocess.run(["klayout", "-v"], capture_output=True, text=True).stdout.strip()
    return f"{digest.hexdigest()} {version}"


def strict_deck(out_dir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise ValueError(f"the kit's antenna deck has {text.count(old)} places for '{old}', expected 1")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        raise ValueError("the kit's antenna deck sets script_dir in no single place")
    path = os.path.join(out_dir, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def value_of(item, tag):
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: (\S+)$", (value.text or "").strip())
        if match and match.group(1) == tag:
            return float(match.group(2))
    return None


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name").strip("'") for element in root.iter("category") if element.findtext("name")}
    missing = [f"Ant.b_{layer}" for layer in STEPS if f"Ant.b_{layer}" not in categories]
    if missing:
        raise ValueError(f"no rule {', '.join(missing)} in the report")
    gates = {}
    others = []
    items = root.find("items")
    for item in items if items is not None else []:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = next((v.text for v in item.iter("value") if (v.text or "").startswith("polygon")), None)
        match = re.match(r"Ant\.[be]_(\w+)$", category)
        if not match:
            others.append(f"{category} in {cell} at {shape}")
            continue
        layer = match.group(1)
        ratio = value_of(item, STEPS.get(layer, ""))
        if ratio is None or shape is None:
            raise ValueError(f"item of {category} in {cell} without its ratio or shape")
        key = (cell, shape)
        if key not in gates or ratio > gates[key][1]:
            gates[key] = (layer, ratio)
    return gates, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="ebcot")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--keep", action="store_true", help="reuse the verdict kept for the same inputs")
    args = parser.parse_args()
    name = args.name or args.gds

    if not os.path.isfile(args.gds):
        fail(name, f"no layout {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    try:
        key = inputs_key(args.gds)
    except OSError as error:
        fail(name, f"inputs not read: {error}")
    kept = os.path.join(args.out, "verdict.txt")
    if args.keep and os.path.isfile(kept):
        with open(kept) as handle:
            lines = handle.read().splitlines()
        if len(lines) >= 2 and lines[0] == key:
            print("\n".join(lines[1:]))
            sys.exit(0 if lines[-1].startswith("PASS") else 1)
    if os.path.exists(kept):
        os.remove(kept)
    printed = []

    def verdict(line):
        with open(kept, "w") as handle:
            handle.write("\n".join([key] + printed + [line]) + "\n")

    try:
        deck = strict_deck(args.out)
    except (OSError, ValueError) as error:
        fail(name, str(error))
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.out, "antenna_strict.log"), "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(name, f"klayout did not finish: {error}")
    if run.returncode != 0:
        fail(name, f"klayout exited with {run.returncode}, see {args.out}/antenna_strict.log")
    try:
        gates, others = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        fail(name, f"report not read: {error}")

    over = sorted(((ratio, layer, cell, shape) for (cell, shape), (layer, ratio) in gates.items() if ratio > ACCEPTED),
                  reverse=True)
    standing = sorted(((ratio, layer, cell, shape) for (cell, shape), (layer, ratio) in gates.items() if ratio <= ACCEPTED),
                      reverse=True)
    for ratio, layer, cell, shape in over + standing:
        kind = "over" if ratio > ACCEPTED else "stands"
        printed.append(f"  {kind} {ratio:.1f} on {layer} (limit {LIMIT:.0f}), gate {shape} in {cell}")
    printed.extend(f"  other rule: {line}" for line in others)
    for line in printed:
        print(line)
    summary = f"{len(over)} gates over {ACCEPTED:.0f}, {len(standing)} from {LIMIT:.0f} to {ACCEPTED:.0f}, {len(others)} on other rules"
    if over or others:
        fail(name, summary, verdict)
    line = f"PASS antenna_strict {name}: {summary}"
    print(line)
    verdict(line)


if __name__ == "__main__":
    main()
