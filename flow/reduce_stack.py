#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reduce_stack.py
# Seven-metal ASAP7 technology derived from the installed kit
# ------------------------------------------------------------------------------
"""Copy the stack views of the installed ASAP7 platform without V7, M8, V8 and M9.

Nothing is added or resized, so the stock DRC and LVS decks still apply.

    python3 flow/reduce_stack.py --out build/kit [--platform DIR]
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# ------------------------------------------------------------------------------
# Layers taken out
# ------------------------------------------------------------------------------

REMOVED_LAYERS = ("V7", "M8", "V8", "M9")

# Routing levels as OpenRCX numbers them (M1 is 1, the pad layer is 10).
ROUTING_ORDER = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad")


def layer_pattern(names):
    return re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(names) + r")(?![A-Za-z0-9_])")


REMOVED_WORD = layer_pattern(REMOVED_LAYERS)


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")


def reduce_lef(text, log):
    """Drop LAYER blocks of removed layers and VIA or VIARULE blocks on them."""
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        start = BLOCK_START.match(line)
        # "LAYER x ;" inside a via is a statement, not a block
        if start and not line.rstrip().endswith(";"):
            kind, name = start.groups()
            end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
            stop = index + 1
            while stop < len(lines) and not end.match(lines[stop]):
                stop += 1
            if stop == len(lines):
                raise SystemExit(f"reduce_stack: {kind} {name} has no END")
            block = lines[index:stop + 1]
            used = set()
            for statement in block[1:]:
                found = re.match(r"^\s*LAYER\s+(\S+)\s*;", statement)
                if found:
                    used.add(found.group(1))
            if (kind == "LAYER" and name in REMOVED_LAYERS) or used & set(REMOVED_LAYERS):
                log.append(f"lef: {kind} {name}")
                index = stop + 1
                continue
            kept.extend(block)
            index = stop + 1
            continue
        kept.append(line)
        index += 1
    result = "".join(kept)

    # No statement may still name a removed layer (comments aside).
    for number, line in enumerate(result.splitlines(), 1):
        code = line.split("#", 1)[0]
        if REMOVED_WORD.search(code):
            raise SystemExit(f"reduce_stack: LEF line {number} still names a removed layer: {line.strip()}")
    return result


# ------------------------------------------------------------------------------
# RC estimates and tracks
# ------------------------------------------------------------------------------

def reduce_tcl_lines(text, option_pattern, log, tag):
    """Drop Tcl lines whose layer or via argument is a removed layer."""
    kept = []
    for line in text.splitlines(keepends=True):
        found = re.search(option_pattern, line)
        if found and found.group(1) in REMOVED_LAYERS:
            log.append(f"{tag}: {line.strip()}")
            continue
        kept.append(line)
    return "".join(kept)


# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------

def reduce_rcx(text, log):
    """Drop every pattern that involves M8 or M9 and renumber the levels above.

    A pattern header names its own level after 'Metal' and its neighbours
    after OVER, UNDER, DIAGUNDER or RESOVER. Level 0 is the substrate.
    """
    removed_levels = {ROUTING_ORDER.index(name) + 1 for name in REMOVED_LAYERS if name in ROUTING_ORDER}
    kept_levels = [level for level in range(1, len(ROUTING_ORDER) + 1) if level not in removed_levels]
    renumber = {old: new for new, old in enumerate(kept_levels, 1)}
    renumber[0] = 0

    header = re.compile(r"^Metal\s+\d+")
    level_word = re.compile(r"(Metal|OVER|UNDER|DIAGUNDER|RESOVER)(\s+)(\d+)")

    lines = text.splitlines(keepends=True)
    output = []
    record = []

    def flush():
        if not record:
            return
        levels = [int(found.group(3)) for found in level_word.finditer(record[0])]
        if any(level in removed_levels for level in levels):
            log.append(f"rcx: {record[0].strip()}")
        else:
            record[0] = level_word.sub(lambda found: found.group(1) + found.group(2) + str(renumber[int(found.group(3))]), record[0])
            output.extend(record)
        record.clear()

    count_seen = False
    for line in lines:
        if line.startswith("LayerCount"):
            old = int(line.split()[1])
            if old != len(ROUTING_ORDER):
                raise SystemExit(f"reduce_stack: rules have {old} levels, expected {len(ROUTING_ORDER)}")
            output.append(f"LayerCount {len(kept_levels)}\n")
            count_seen = True
            continue
        if header.match(line):
            flush()
            record.append(line)
        elif line.startswith("END DensityModel"):
            flush()
            output.append(line)
        elif record:
            record.append(line)
        else:
            output.append(line)
    flush()
    if not count_seen:
        raise SystemExit("reduce_stack: no LayerCount line in the extraction rules")
    return "".join(output)


# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------

def gds_numbers(lyt_text):
    """GDS layer number of each LEF layer name, from the LEF/DEF layer map."""
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9_]+)\s*:\s*(\d+)/0'", lyt_text):
        numbers[name] = int(layer)
    return numbers


def reduce_lyt(text, tech_lef, lyp_name, log):
    entries = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not entries:
        raise SystemExit("reduce_stack: no LEF/DEF layer map in the KLayout technology")
    kept = []
    for entry in entries.group(1).split(";"):
        name = entry.strip().strip("'").split(":")[0].strip().split(".")[0]
        if name in REMOVED_LAYERS:
            log.append(f"lyt: layer map {entry.strip()}")
            continue
        kept.append(entry)
    text = text[:entries.start(1)] + ";".join(kept) + text[entries.end(1):]

    def without(tag, body):
        if REMOVED_WORD.search(body):
            log.append(f"lyt: {tag} {body}")
            return ""
        return None

    for tag in ("connection", "symbols"):
        def drop(found, tag=tag):
            removed = without(tag, found.group(2))
            return found.group(0) if removed is None else ""
        text = re.sub(r"( *)<" + tag + r">(.*?)</" + tag + r">\n", drop, text)

    base = os.path.dirname(os.path.abspath(tech_lef))
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{base}</base-path>", text)
    text = re.sub(r"<original-base-path>.*?</original-base-path>\n", "", text)
    text = re.sub(r"<layer-properties_file>.*?</layer-properties_file>",
                  f"<layer-properties_file>{lyp_name}</layer-properties_file>", text)
    text = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{os.path.abspath(tech_lef)}</lef-files>", text)
    text = re.sub(r"<name>.*?</name>", "<name>ASAP7 M7</name>", text, count=1)
    return text


def reduce_lyp(text, removed_numbers, log):
    root = ElementTree.fromstring(text)
    for properties in list(root.findall("properties")):
        source = properties.findtext("source", default="")
        found = re.match(r"(\d+)/(\d+)", source)
        if found and int(found.group(1)) in removed_numbers:
            log.append(f"lyp: {properties.findtext('name', default=source).strip()}")
            root.remove(properties)
    return '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="ASAP7 technology without V7, M8, V8 and M9")
    parser.add_argument("--platform", default=default_platform, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder for the reduced files")
    arguments = parser.parse_args()

    platform = arguments.platform
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    log = []

    sources = {
        "lef": os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        "rc": os.path.join(platform, "setRC.tcl"),
        "rcx": os.path.join(platform, "rcx_patterns.rules"),
        "tracks": os.path.join(platform, "openRoad", "make_tracks.tcl"),
        "lyt": os.path.join(platform, "KLayout", "asap7.lyt"),
        "lyp": os.path.join(platform, "KLayout", "asap7.lyp"),
    }
    for path in sources.values():
        if not os.path.isfile(path):
            raise SystemExit(f"reduce_stack: missing {path}")

    tech_lef = os.path.join(out, "asap7_tech_m7.lef")
    lef = reduce_lef(read(sources["lef"]), log)
    write(tech_lef, "# Generated by flow/reduce_stack.py from asap7_tech_1x_201209.lef: V7, M8, V8 and M9 removed\n" + lef)

    rc = reduce_tcl_lines(read(sources["rc"]), r"-(?:layer|via)\s+(\S+)", log, "setRC")
    write(os.path.join(out, "setRC.tcl"), "# Generated by flow/reduce_stack.py: V7, M8, V8 and M9 removed\n" + rc)

    tracks = reduce_tcl_lines(read(sources["tracks"]), r"^make_tracks\s+(\S+)", log, "tracks")
    write(os.path.join(out, "make_tracks.tcl"), "# Generated by flow/reduce_stack.py: V7, M8, V8 and M9 removed\n" + tracks)

    write(os.path.join(out, "rcx_patterns.rules"), reduce_rcx(read(sources["rcx"]), log))

    lyt_text = read(sources["lyt"])
    removed_numbers = {number for name, number in gds_numbers(lyt_text).items() if name in REMOVED_LAYERS}
    if len(removed_numbers) != len(REMOVED_LAYERS):
        raise SystemExit("reduce_stack: the KLayout layer map lacks a GDS number for a removed layer")
    write(os.path.join(out, "asap7_m7.lyt"), reduce_lyt(lyt_text, tech_lef, "asap7_m7.lyp", log))
    write(os.path.join(out, "asap7_m7.lyp"), reduce_lyp(read(sources["lyp"]), removed_numbers, log))

    write(os.path.join(out, "removed.txt"), "\n".join(log) + "\n")
    print(f"reduce_stack: {len(log)} items removed, files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
