#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# net_wiring.py
# Wiring of every net against the released layout
# ------------------------------------------------------------------------------

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

from base_digest import sha256_text

# Options that stay inside one wiring path of a net; every other '+' opens a
# new option of the net
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SHOWN = 10


class WiringError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ==============================================================================
# DEF reader
# ==============================================================================


def split_net(words, path, number):
    """Connections, options and wiring paths of one net statement."""
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise WiringError(f"{path}:{number}: unread net statement")
    name = words[1]
    connections = []
    options = []
    paths = []
    index = 2
    end = len(words) - 1

    # Connections up to the first option
    while index < end and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index + 1:close]))
        index = close + 1

    # Options, and the paths of each wiring option
    while index < end:
        if words[index] != "+":
            raise WiringError(f"{path}:{number}: net {name}: '{words[index]}' where an option was expected")
        start = index + 1
        index = start
        depth = 0
        while index < end:
            word = words[index]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == "+" and depth == 0 and words[index + 1] not in PATH_OPTIONS:
                break
            index += 1
        option = words[start:index]
        if not option:
            raise WiringError(f"{path}:{number}: net {name}: empty option")
        if option[0] in WIRING:
            status = option[0]
            current = [status]
            for word in option[1:]:
                if word == "NEW":
                    paths.append(" ".join(current))
                    current = [status]
                else:
                    current.append(word)
            paths.append(" ".join(current))
        else:
            options.append(" ".join(option))
    return name, connections, options, paths


def path_length(text):
    """Manhattan length of one wiring path, in database units."""
    words = text.split()
    length = 0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL":
            # A connection without a wire, to a point that the path goes on from
            close = words.index(")", index)
            values = words[index + 2:close]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            last = (x, y)
            index = close + 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) in (2, 3):
                if "*" in values[:2] and last is None:
                    raise WiringError(f"point ( {' '.join(values)} ) without a point ahead: {text[:80]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            index = close + 1
            continue
        index += 1
    return length


def read_def(path, keep=frozenset()):
    """Summary of every net and special net of a DEF, in one pass.

    Each net gets the hashes of its sorted connections, other options and
    wiring paths, its path count and its wire length. The nets named in keep
    also keep their items, for the report of a difference.
    """
    layout = {"units": None, "die": None, "vias": {}, "nets": {}, "special": {}, "kept": {}}
    section = None
    sections_seen = set()
    statement = []
    start = 0
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise WiringError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = " ".join(words[1:])
                elif words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    sections_seen.add(section)
                    declared = int(words[1])
                    count = 0
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = "skip " + words[0]
                continue
            if section.startswith("skip"):
                if line.startswith("END " + section.split()[1]):
                    section = None
                continue

            words = line.split()
            if not words:
                continue
            if not statement and words[0] == "END":
                if words[1:2] != [section]:
                    raise WiringError(f"{path}:{number}: {line.strip()} inside {section}")
                if count != declared:
                    raise WiringError(f"{path}: {count} statements read in {section}, {declared} declared")
                section = None
                continue
            if not statement:
                start = number
            if words[-1] != ";" and words[-1].endswith(";"):
                words[-1:] = [words[-1][:-1], ";"]
            statement.extend(words)
            if words[-1] != ";":
                continue

            count += 1
            if section == "VIAS":
                layout["vias"][statement[1]] = " ".join(statement)
            else:
                name, connections, options, paths = split_net(statement, path, start)
                name = plain(name)
                connections = sorted(connections)
                options = sorted(options)
                paths = sorted(paths)
                table = layout["nets"] if section == "NETS" else layout["special"]
                if name in table:
                    raise WiringError(f"{path}:{start}: second statement of net {name}")
                table[name] = (sha256_text(connections), sha256_text(options), sha256_text(paths), len(paths),
                               sum(path_length(text) for text in paths))
                if name in keep:
                    layout["kept"][name] = (connections, options, paths)
            statement = []

    if statement or section is not None:
        raise WiringError(f"{path}: ends inside {(section or 'a statement').replace('skip ', '')}")
    missing = {"SPECIALNETS", "NETS"} - sections_seen
    if missing or layout["units"] is None:
        raise WiringError(f"{path}: no {' or '.join(sorted(missing) or ['UNITS'])} section")
    return layout


def read_list(path):
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if not text:
                continue
            if len(text.split()) != 1:
                raise WiringError(f"{path}: more than one name on a line: {line.strip()}")
            names.append(plain(text))
    return names


# ==============================================================================
# Comparison
# ==============================================================================


def first_difference(before, after):
    """Lines on the items of a net that only one of the two layouts holds."""
    lines = []
    for part, label in ((0, "connection"), (1, "option"), (2, "path")):
        old = set(before[part])
        new = set(after[part])
        gone = sorted(old - new)
        added = sorted(new - old)
        for text in gone[:3]:
            lines.append(f"  {label} only in the release: {text[:160]}")
        for text in added[:3]:
            lines.append(f"  {label} only in the ECO:     {text[:160]}")
        if len(gone) + len(added) > 6:
            lines.append(f"  {len(gone)} {label}s only in the release, {len(added)} only in the ECO")
        if not gone and not added and len(before[part]) != len(after[part]):
            lines.append(f"  {label}s repeated: {len(before[part])} in the release, {len(after[part])} in the ECO")
    return lines


def compare(release_path, eco_path, list_path, report_path):
    touched = read_list(list_path)
    listed = set(touched)
    with ProcessPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(read_def, path) for path in (release_path, eco_path)]
        release, eco = (future.result() for future in futures)
    units = release["units"]
    findings = []
    lines = []

    # Units, die and vias
    if release["units"] != eco["units"] or release["die"] != eco["die"]:
        findings.append(f"units or die area differ: {release['units']} {release['die']} against "
                        f"{eco['units']} {eco['die']}")
    for name in sorted(set(release["vias"]) & set(eco["vias"])):
        if release["vias"][name] != eco["vias"][name]:
            findings.append(f"via {name} is defined differently")
    for name in sorted(set(release["vias"]) - set(eco["vias"])):
        findings.append(f"via {name} of the release is not defined in the ECO layout")

    # Special nets
    special_differing = []
    for name in sorted(set(release["special"]) | set(eco["special"])):
        if release["special"].get(name) != eco["special"].get(name):
            special_differing.append(name)
            findings.append(f"special net {name}: wiring or connections differ")

    # Nets
    differing = []
    equal = 0
    for name in sorted(set(release["nets"]) | set(eco["nets"])):
        before = release["nets"].get(name)
        after = eco["nets"].get(name)
        if name in listed:
            continue
        if before is None:
            findings.append(f"net {name} is new and not in the list of touched nets")
        elif after is None:
            findings.append(f"net {name} is missing from the ECO layout and not in the list of touched nets")
        elif before != after:
            parts = [label for index, label in enumerate(["connections", "options", "wiring"])
                     if before[index] != after[index]]
            differing.append(name)
            findings.append(f"net {name}: {' and '.join(parts)} {'differ' if len(parts) > 1 else 'differs'}, {before[3]} paths {before[4] / units:.3f} um "
                            f"in the release, {after[3]} paths {after[4] / units:.3f} um in the ECO")
        else:
            equal += 1

    # Touched nets
    lines.append(f"{'net':<36} {'release':>22} {'ECO':>22}")
    removed = 0
    for name in touched:
        before = release["nets"].get(name)
        after = eco["nets"].get(name)
        if before is None and after is None:
            findings.append(f"listed net {name} is in neither layout")
            continue
        if after is None:
            removed += 1
        if before == after:
            lines.append(f"{name:<36} {'unchanged':>22} {'':>22}")
            continue
        old = f"{before[3]} paths {before[4] / units:.3f} um" if before else "new"
        new = f"{after[3]} paths {after[4] / units:.3f} um" if after else "removed"
        lines.append(f"{name:<36} {old:>22} {new:>22}")

    # Details of the first differing nets, read again
    shown = (differing + special_differing)[:SHOWN]
    details = []
    if shown:
        keep = frozenset(shown)
        with ProcessPoolExecutor(max_workers=2) as pool:
            futures = [pool.submit(read_def, path, keep) for path in (release_path, eco_path)]
            kept_release, kept_eco = (future.result()["kept"] for future in futures)
        for name in shown:
            details.append(f"net {name}:")
            details += first_difference(kept_release[name], kept_eco[name])

    compared = len(set(release["nets"]) & set(eco["nets"]))
    summary = [
        f"release layout  {release_path}, {len(release['nets'])} nets, {len(release['special'])} special nets",
        f"ECO layout      {eco_path}, {len(eco['nets'])} nets, {len(eco['special'])} special nets",
        f"nets compared   {compared}",
        f"equal           {equal}",
        f"touched         {len(touched)} listed, {len(touched) - removed - sum(1 for name in touched if name not in release['nets'])} "
        f"changed, {sum(1 for name in touched if name not in release['nets'])} new, {removed} removed",
        f"differing       {len(differing)} untouched nets, {len(special_differing)} special nets",
        f"special nets    {len(release['special']) - len(special_differing)} of {len(release['special'])} equal",
    ]
    report = ["# Wiring of the ECO layout against the release",
              "# Generated by scripts/net_wiring.py, written by make check-net-wiring", ""]
    report += summary + [""] + lines
    if findings:
        report += [""] + [f"fail  {finding}" for finding in findings] + details
    with open(report_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(report) + "\n")

    for line in summary[2:]:
        print(f"net wiring: {line}")
    for finding in findings[:SHOWN * 3]:
        print(f"net wiring: {finding}")
    if len(findings) > SHOWN * 3:
        print(f"net wiring: {len(findings) - SHOWN * 3} more findings in {report_path}")
    for line in details:
        print(line)
    if findings:
        print(f"net wiring FAIL: {len(findings)} finding{'s' if len(findings) > 1 else ''}, see {report_path}")
        return 1
    print(f"net wiring PASS: every untouched net and special net of {eco_path} is wired as in {release_path}")
    return 0


# ==============================================================================
# Bad copy for the seen-to-fail target
# ==============================================================================


def shift_segment(release_path, list_path, out, shift):
    """Copy of a DEF with one point of the first routed net not on the list moved."""
    listed = set(read_list(list_path))
    section = None
    done = None
    with open(release_path, encoding="utf-8") as source, open(out + ".new", "w", encoding="utf-8") as target:
        current = None
        for line in source:
            if done is None:
                words = line.split()
                if words[:1] == ["NETS"]:
                    section = "NETS"
                elif words[:2] == ["END", "NETS"]:
                    section = None
                elif section == "NETS":
                    if words[:1] == ["-"]:
                        current = plain(words[1])
                    if (current not in listed and words[:1] == ["NEW"] and len(words) > 7 and words[2] == "("
                            and words[6] == "(" and words[7] == "*"):
                        # A vertical path: its first point moves east
                        x = int(words[3])
                        moved = line.replace(f"( {x} ", f"( {x + shift} ", 1)
                        if moved == line:
                            raise WiringError(f"cannot move the path on: {line.strip()}")
                        line = moved
                        done = (current, x, x + shift, words[1])
            target.write(line)
    if done is None:
        raise WiringError(f"no vertical path of an unlisted net in {release_path}")
    os.replace(out + ".new", out)
    print(f"net wiring: net {done[0]}, one {done[3]} path moved from x {done[1]} to {done[2]}")
    return done[0]


# ==============================================================================
# Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="wiring of every net against the released layout")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="compare the nets of two DEFs")
    check.add_argument("--release", required=True, help="DEF of the released layout")
    check.add_argument("--eco", required=True, help="DEF of the ECO layout")
    check.add_argument("--touched", required=True, help="nets that the ECO changes, one a line")
    check.add_argument("--report", required=True)
    shift = commands.add_parser("shift", help="copy a DEF with one path of an untouched net moved")
    shift.add_argument("--release", required=True)
    shift.add_argument("--touched", required=True)
    shift.add_argument("--out", required=True)
    shift.add_argument("--by", type=int, default=36, help="database units")
    arguments = parser.parse_args()

    try:
        if arguments.command == "shift":
            shift_segment(arguments.release, arguments.touched, arguments.out, arguments.by)
            return 0
        return compare(arguments.release, arguments.eco, arguments.touched, arguments.report)
    except (OSError, ValueError, IndexError, WiringError) as error:
        print(f"net wiring FAIL: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
