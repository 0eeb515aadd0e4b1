#!/usr/bin/env python3
"""Write the hand-off tables and the power report of one keyer build."""

import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LOADS = ("full", "partial", "idle")
ORIENTATIONS = ("R0", "MX", "MY", "R180")


class Unread(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Unread(f"cannot read {path}")
    return path


# LEF abstract

def read_lef(path):
    """Size, pins with their shapes, and obstructions by layer of the one macro in the file."""
    size, symmetry = None, None
    pins, obstructions = {}, {}
    pin, section, layer = None, None, None
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        where = f"{path.name}:{number}"
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "SYMMETRY":
            symmetry = " ".join(words[1:-1])
        elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise Unread(f"{where}: only an abstract with its origin at 0 0 is read")
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section, layer = "obs", None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            if len(words) != 6 or words[5] != ";" or layer is None:
                raise Unread(f"{where}: unread shape: {line.strip()}")
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in pins:
            section, layer = None, None
        elif key == "END" and len(words) == 1 and section == "obs":
            section, layer = None, None
        elif section in ("pin", "obs") and key not in ("PORT", "END", "SHAPE", "CLASS"):
            raise Unread(f"{where}: unread line: {line.strip()}")
    if size is None or not pins:
        raise Unread(f"{path}: no SIZE or no PIN")
    return size, symmetry, pins, obstructions


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 == 0.0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if y0 == 0.0:
        return "south", (x0 + x1) / 2
    raise Unread(f"pin shape {box} touches no edge of the outline")


def split_name(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def pin_rows(pins, width, height):
    """Signal pins by edge, with buses of even pitch folded into one row."""
    placed = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Unread(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge, location = edge_of(box, width, height)
        size = f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}"
        placed.append((edge, location, name, pin["direction"], layer, size))
    rows = {}
    for edge in ("west", "north", "east", "south"):
        order = sorted((entry for entry in placed if entry[0] == edge), key=lambda entry: entry[1])
        groups = []
        for entry in order:
            base, index = split_name(entry[2])
            last = groups[-1] if groups else None
            if (last and index is not None and last["last"] is not None and last["base"] == base
                    and last["last"] + 1 == index
                    and (last["direction"], last["layer"], last["size"]) == entry[3:]
                    and (last["pitch"] is None or math.isclose(entry[1] - last["end"], last["pitch"], abs_tol=1e-4))):
                last["pitch"] = entry[1] - last["end"]
                last["end"], last["last"] = entry[1], index
                continue
            groups.append({"base": base, "first": index, "last": index, "start": entry[1], "end": entry[1],
                           "pitch": None, "direction": entry[3], "layer": entry[4], "size": entry[5]})
        rows[edge] = groups
    return rows


def pin_label(group):
    if group["first"] is None:
        return group["base"]
    if group["first"] == group["last"]:
        return f"{group['base']}[{group['first']}]"
    return f"{group['base']}[{group['first']}:{group['last']}]"


# Figures of the openroad sessions

def read_figures(path):
    figures = []
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words:
            raise Unread(f"{path}:{number}: empty line")
        figures.append(words)
    return figures


def take(figures, key):
    return [words[1:] for words in figures if words[0] == key]


# Track arithmetic, in integer nanometres

def nm(value):
    return int(round(value * 1000))


def placements(orientation, die, tracks, reserved, pins_by_layer):
    """Placement offsets, within one M7 group and one M4 pitch, that keep the
    reserved bands on the top's groups and the pins on the top's tracks."""
    width, height = nm(die[2]), nm(die[3])
    origin7, pitch7 = nm(tracks["M7"]["origin"]), nm(tracks["M7"]["pitch"])
    group = reserved["group"] * pitch7
    flip_x = orientation in ("MY", "R180")
    flip_y = orientation in ("MX", "R180")

    def bands_ok(x):
        # The top's groups start at its own M7 track 0, as the block's do.
        first = x + (width - origin7 if flip_x else origin7)
        if (first - origin7) % pitch7:
            return False
        start = (first - origin7) // pitch7
        if flip_x:
            start -= reserved["tracks"] - 1
        return start % reserved["group"] == 0

    def misses(offset, axis, size, flip):
        worst = 0
        for layer, centre in pins_by_layer:
            grid = tracks[layer]
            if grid["axis"] != axis:
                continue
            position = offset + (size - nm(centre) if flip else nm(centre))
            step = nm(grid["pitch"])
            off = (position - nm(grid["origin"])) % step
            worst = max(worst, min(off, step - off))
        return worst

    pitch4 = nm(tracks["M4"]["pitch"])
    bands = [x for x in range(group) if bands_ok(x)]
    xs = [x for x in bands if misses(x, "x", width, flip_x) == 0]
    ys = [y for y in range(pitch4) if misses(y, "y", height, flip_y) == 0]
    pin_miss = misses(bands[0], "x", width, flip_x) if bands and not xs else 0
    return bands, xs, ys, group, pitch4, pin_miss


# RST helpers

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(f"   {'*' if column == 0 else ' '} - {text}")
    return lines + [""]


def paragraph(text):
    # Literals are kept whole, since a break inside one reads badly.
    text = re.sub(r"``[^`]+``", lambda literal: literal.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(text, width=78, break_on_hyphens=False, break_long_words=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def part(name, lines):
    return [f".. {name} begin", ""] + lines + [f".. {name} end", ""]


def ps(value):
    return f"{value:.1f}"


def mw(value):
    return f"{value:.3f}"


def join_names(names):
    """Port names with runs of bus bits folded into ranges."""
    buses = {}
    for name in names:
        base, index = split_name(name)
        buses.setdefault(base, []).append(index)
    labels = []
    for base in sorted(buses):
        indexes = buses[base]
        if indexes == [None]:
            labels.append(f"``{base}``")
            continue
        indexes = sorted(indexes)
        runs, first = [], indexes[0]
        for previous, current in zip(indexes, indexes[1:] + [None]):
            if current is None or current != previous + 1:
                runs.append(f"{first}" if first == previous else f"{first}:{previous}")
                first = current
        labels.extend(f"``{base}[{run}]``" for run in runs)
    return ", ".join(labels)


# Port budgets from the SDC that each session wrote

def read_sdc(path):
    text = open(need(path)).read().replace("\\\n", " ")
    delays, drivers, loads, bounds = [], {}, {}, {}
    for ports, value in re.findall(r"set_max_delay -ignore_clock_latency\s+-from "
                                   r"(\[list(?:\s+\[get_ports \{\S+\}\])+\]|\[get_ports \{\S+\}\]) (\S+)", text):
        for port in re.findall(r"\{(\S+)\}", ports):
            bounds[port] = float(value)
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            found = re.fullmatch(
                r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]( -(?:min|max))? -add_delay"
                r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]", line.strip())
            if not found:
                raise Unread(f"{path}: unread port delay: {line.strip()}")
            kind, value, clock, side, reference, port = found.groups()
            side = side.strip(" -") if side else "both"
            delays.append((port, kind, clock, side, float(value), reference or ""))
        elif words[0] == "set_driving_cell":
            found = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \{(\w+)\}(.*) \[get_ports \{(\S+)\}\]", line.strip())
            if not found:
                raise Unread(f"{path}: unread driving cell: {line.strip()}")
            cell, pin, options, port = found.groups()
            drivers[port] = f"{cell} (pin {pin})" + (", ideal input transition" if "-input_transition_rise 0.0000" in options else "")
        elif words[0] == "set_load":
            found = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line.strip())
            if not found:
                raise Unread(f"{path}: unread load: {line.strip()}")
            loads[found.group(2)] = float(found.group(1))
    if not delays:
        raise Unread(f"{path}: no port delays")
    return delays, drivers, loads, bounds


# Reports of make check-views, one a corner

ARRIVAL_ROW = re.compile(r"(nominal|ocv) +(\w+) +(\S+?)( \(block at \w+\))? +(-?\d+\.\d) +(-?\d+\.\d)")
SLACK = r"(none|[+-]\d+\.\d)"
COMPARE_ROW = SLACK.join([r"(\S+) +(in|out) +(setup|hold) +(\S+) +", r" +(\S+) +", r" +(-|[+-]\d+\.\d) +(.+)"])
FIDELITY_ROW = re.compile(COMPARE_ROW.replace("(.+)", r"(pass|FAIL|not judged)(?: \(block at latest arrival\))?"))
MARGIN_ROW = re.compile(COMPARE_ROW.replace("(.+)", r"(-|\d+\.\d)"))
GAP_ROW = re.compile(r"(\S+) (in|out) +([+-]\d+\.\d) +([+-]\d+\.\d) +(-?\d+\.\d)  (\S+)")


def report_rows(lines, path, title, header, pattern, end=""):
    """Rows of one table of a views report, from its title line to the end line."""
    starts = [index for index, line in enumerate(lines) if re.fullmatch(title, line)]
    if len(starts) != 1:
        raise Unread(f"{path}: {len(starts)} lines match '{title}', one expected")
    start = starts[0]
    if start + 1 >= len(lines) or not lines[start + 1].split()[:1] == [header]:
        raise Unread(f"{path}:{start + 2}: no column header under '{lines[start]}'")
    rows = []
    for number in range(start + 2, len(lines)):
        line = lines[number]
        if line == end or (end and line.startswith(end)):
            return lines[start], rows
        found = pattern.fullmatch(line.strip())
        if not found:
            raise Unread(f"{path}:{number + 1}: unread line: {line}")
        rows.append(found.groups())
    raise Unread(f"{path}: the table under '{lines[start]}' is cut short")


def read_views_report(path, corner, views, build):
    lines = open(need(path)).read().splitlines()
    if len(lines) < 3 or lines[0] != f"Hand-off views against the routed block at {corner}":
        raise Unread(f"{path}: not a views report of {corner}")
    found_views = re.fullmatch(r"views: (\S+) \(Liberty (\S+)\)", lines[1])
    found_block = re.fullmatch(r"block: (\S+) with 6_final\.spef", lines[2])
    if not found_views or not found_block:
        raise Unread(f"{path}: unread views or block line")
    # The figures must come from the views and the block that the other tables describe.
    if Path(found_views.group(1)).resolve() != views.resolve():
        raise Unread(f"{path}: checked the views in {found_views.group(1)}, not in {views}")
    if Path(found_views.group(2)).resolve() != (views / f"keyer_{corner}.lib").resolve():
        raise Unread(f"{path}: checked {found_views.group(2)}, not {views / f'keyer_{corner}.lib'}")
    if Path(found_block.group(1)).resolve() != (build / "flow" / "6_final.odb").resolve():
        raise Unread(f"{path}: timed the block {found_block.group(1)}, not {build / 'flow' / '6_final.odb'}")

    verdict = lines[-1]
    failures = [line for line in lines if line.startswith("failure: ")]
    if verdict not in ("PASS", "FAIL") or (verdict == "PASS") != (not failures):
        raise Unread(f"{path} ends in no verdict, or its verdict disagrees with its failure lines")

    _, arrivals = report_rows(lines, path, r"Clock arrival at the reference registers, ps", "analysis", ARRIVAL_ROW)
    title, fidelity = report_rows(lines, path, r"Model fidelity: derates removed on both sides, top within [\d.]+ ps "
                                  r"of the block", "group", FIDELITY_ROW)
    tolerance = float(re.search(r"within ([\d.]+) ps", title).group(1))
    _, gaps = report_rows(lines, path, r".*own hold slack is lower by the gap below, which the view cannot show:",
                          "group", GAP_ROW)
    _, margins = report_rows(lines, path, r"As the top level sees it: derates on both sides, top level against "
                             r"the block \(no limit\)", "group", MARGIN_ROW, end="The top level must keep the last column")

    keys = [row[:3] for row in fidelity]
    if not keys or keys != [row[:3] for row in margins] or len(set(keys)) != len(keys):
        raise Unread(f"{path}: the fidelity and margin tables do not list the same port groups once each")
    if any(row[8] == "FAIL" for row in fidelity) and verdict != "FAIL":
        raise Unread(f"{path}: a fidelity row fails, but the report passes")
    return {"verdict": verdict, "tolerance": tolerance, "arrivals": arrivals, "fidelity": fidelity,
            "gaps": gaps, "margins": margins, "failures": failures}


def reference_pins(path):
    pins = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{(\S+)\}\]",
                                 open(need(path)).read()):
        pins.setdefault(clock, set()).add(pin)
    if not pins or any(len(found) != 1 for found in pins.values()):
        raise Unread(f"{path}: not one reference pin for each clock")
    return {clock: found.pop() for clock, found in pins.items()}


# Sections of the tables file

def outline_part(die, symmetry, site, memories):
    rows = [
        ["Size", f"{die[2] - die[0]:.2f} um x {die[3] - die[1]:.2f} um"],
        ["Origin", f"lower left corner at ({die[0]:.2f}, {die[1]:.2f})"],
        ["Class", "BLOCK"],
        ["Symmetry in the abstract", f"{symmetry or 'none stated'} ({', '.join(lef_orientations(symmetry))})"],
        ["Placement site of the cells", f"{site[0]}, {site[1]:.3f} um x {site[2]:.3f} um"],
        ["Memories", f"{len(memories)} x {memories[0][1]}, "
                     + ", ".join(sorted({memory[2] for memory in memories})) + " inside the block"],
    ]
    return part("outline", table("", ["Item", "Value"], rows, [30, 70]))


def lef_orientations(symmetry):
    """Orientations that a placer may choose under the abstract's SYMMETRY."""
    axes = set((symmetry or "").split())
    if not axes <= {"X", "Y", "R90"}:
        raise Unread(f"unknown SYMMETRY {symmetry}")
    offered = ["R0"] + (["MX"] if "X" in axes else []) + (["MY"] if "Y" in axes else [])
    if {"X", "Y"} <= axes:
        offered.append("R180")
    if "R90" in axes:
        offered.append("the 90-degree turns")
    return offered


def listed(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def symmetry_note(symmetry, allowed):
    offered = lef_orientations(symmetry)
    stated = f"The abstract states SYMMETRY {symmetry}" if symmetry else "The abstract states no SYMMETRY"
    note = f"{stated}, so a placer that follows the LEF offers {listed(offered)}"
    extra = [orientation for orientation in offered if orientation not in allowed]
    missing = [orientation for orientation in allowed if orientation not in offered]
    if not extra and not missing:
        return note + ", which are exactly the orientations that keep the grid."
    if extra:
        note += f". {listed(extra)} must be excluded at the top level, because they leave the grid"
    if missing:
        note += f". {listed(missing)} must be given explicitly"
    return note + "."


def pins_part(rows):
    lines = []
    titles = {"west": "West edge, bottom to top", "north": "North edge, left to right",
              "east": "East edge, bottom to top", "south": "South edge, left to right"}
    for edge in ("west", "north", "east", "south"):
        if not rows[edge]:
            continue
        body = []
        for group in rows[edge]:
            count = 1 if group["first"] is None else group["last"] - group["first"] + 1
            body.append([f"``{pin_label(group)}``", group["direction"].lower(), group["layer"], f"{group['start']:.3f}",
                         "" if group["pitch"] is None else f"{group['pitch']:.3f}", count, group["size"]])
        lines += table(titles[edge], ["Pins", "Dir", "Layer", "First at (um)", "Pitch (um)", "Count", "Shape (um)"],
                       body, [30, 8, 8, 14, 12, 8, 20])
    return part("pins", lines)


def orientation_part(die, symmetry, tracks, reserved, pins_by_layer):
    rows, allowed = [], []
    for orientation in ORIENTATIONS:
        bands, xs, ys, group, pitch4, pin_miss = placements(orientation, die, tracks, reserved, pins_by_layer)
        if xs and ys:
            allowed.append(orientation)
        if not bands:
            x_text = "none puts the reserved bands on the top's groups"
        elif not xs:
            x_text = (f"{bands[0] / 1000:.3f} + k x {group / 1000:.3f} puts the bands on the groups, "
                      f"but the north pins {pin_miss / 1000:.3f} off the M5 tracks")
        else:
            x_text = f"{xs[0] / 1000:.3f} + k x {group / 1000:.3f}"
        y_text = f"{ys[0] / 1000:.3f} + k x {pitch4 / 1000:.3f}" if ys else "none"
        rows.append([orientation, x_text, y_text, "yes" if xs and ys else "no"])
    lines = [f".. |symmetry_note| replace:: {symmetry_note(symmetry, allowed)}", ""]
    lines += table("Orientations on the top-level grid", ["Orientation", "x of the lower left corner (um)",
                   "y of the lower left corner (um)", "Allowed"], rows, [14, 46, 28, 12])
    return part("orientations", lines)


def m7_part(die, tracks, reserved, obstructions):
    m7 = tracks["M7"]
    origin, pitch, count, wire = m7["origin"], m7["pitch"], m7["count"], m7["width"]
    group_tracks, reserved_tracks = reserved["group"], reserved["tracks"]
    rows = []
    for first in range(0, count, group_tracks):
        last = min(first + group_tracks - 1, count - 1)
        top_last = min(first + reserved_tracks - 1, last)
        left = max(origin + first * pitch - wire / 2, die[0])
        right = origin + top_last * pitch + wire / 2
        start = origin + first * pitch - pitch / 2
        end = start + group_tracks * pitch
        inside = [box for box in obstructions.get(reserved["layer"], []) if start <= box[0] < end]
        covered = ", ".join(f"{box[0]:.3f} to {box[2]:.3f}" for box in inside) or "none"
        rows.append([first // group_tracks, f"{first} to {last}", f"{first} to {top_last}",
                     f"{left:.3f} to {right:.3f}", covered])
    lines = [f".. |m7_origin| replace:: {origin:.3f} um",
             f".. |m7_pitch| replace:: {pitch:.3f} um",
             f".. |m7_group| replace:: {group_tracks * pitch:.3f} um",
             f".. |m7_tracks| replace:: {count}", ""]
    lines += table("M7 groups", ["Group", "Tracks", "Top-level tracks", "Top-level wires, x (um)",
                                 "Obstructed in the abstract, x (um)"], rows, [8, 16, 18, 26, 32])
    layer_rows = []
    for layer in sorted(obstructions, key=lambda name: (not name.startswith("M"), len(name), name)):
        boxes = obstructions[layer]
        whole = len(boxes) == 1 and boxes[0] == tuple(die)
        text = "whole outline" if whole else f"{len(boxes)} strips over the full height"
        layer_rows.append([layer, text])
    lines += table("Obstructions of the abstract", ["Layer", "Obstruction"], layer_rows, [20, 80])
    return part("m7", lines)


def supply_part(pins, report):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, box in pin["shapes"]}
        boxes = sorted(box for layer, box in pin["shapes"])
        starts = [box[0] for box in boxes]
        steps = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
        widths = {round(box[2] - box[0], 3) for box in boxes}
        spans = {(box[1], box[3]) for box in boxes}
        if len(steps) > 1 or len(widths) != 1 or len(spans) != 1 or len(layers) != 1:
            raise Unread(f"supply pin {name}: stripes of uneven pitch, width or span")
        (low, high), = spans
        rows.append([f"``{name}``", layers.pop(), len(boxes), f"{starts[0]:.3f}", f"{steps.pop():.3f}" if steps else "",
                     f"{widths.pop():.3f}", f"{low:.3f} to {high:.3f}"])
    lines = table("Supply pins", ["Net", "Layer", "Stripes", "First at x (um)", "Pitch (um)", "Width (um)",
                                  "y (um)"], rows, [10, 8, 10, 16, 14, 14, 28])
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise Unread("report.json has no ir check")
    ir_rows = []
    for item in check["items"]:
        found = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not found or not item["name"].startswith("drop/"):
            raise Unread(f"report.json: unread ir item {item}")
        percent, limit, volts, cell, x, y = found.groups()
        ir_rows.append([f"``{item['name'][5:]}``", volts, percent, limit, f"({x}, {y}), at ``{cell}``", item["status"]])
    lines += table("Static IR drop in sign-off", ["Net", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst place (um)",
                                                  "State"], ir_rows, [10, 12, 12, 10, 44, 12])
    figures = report["figures"]
    limit_mv = figures["ir_drop_mv"] / figures["ir_drop_pct"] * float(limit)
    lines += [f".. |ir_drop_mv| replace:: {figures['ir_drop_mv']:.2f} mV",
              f".. |ir_drop_pct| replace:: {figures['ir_drop_pct']:.2f}%",
              f".. |ir_limit_mv| replace:: {limit_mv:.1f} mV",
              f".. |ir_margin_mv| replace:: {limit_mv - figures['ir_drop_mv']:.1f} mV",
              f".. |signoff_power_mw| replace:: {figures['power_mw']:.1f} mW", ""]
    return part("supplies", lines)


def tree_path_note(short_of_latest, beyond_earliest):
    every = len(CORNERS) * 2
    misses = []
    for cases, text in ((short_of_latest, "the view's maximum lies below the latest register"),
                        (beyond_earliest, "the view's minimum lies above the earliest register")):
        if cases:
            where = "for both clocks at every corner" if len(cases) == every else f"for {listed(cases)}"
            misses.append(f"{text} {where}")
    if not misses:
        return ("They span the registers' arrivals, but the port budgets count from the mean, so the top level "
                "should balance to the mean in this table.")
    return (f"They don't span the registers' arrivals ({' and '.join(misses)}), so the top level should balance "
            "to the mean in this table.")


def clock_part(sessions, libraries):
    rows, short_of_latest, beyond_earliest = [], [], []
    for clock in ("clk_pix", "clk_reg"):
        for mode in MODES:
            for corner in CORNERS:
                figures = sessions[(corner, mode)]
                found = [words for words in take(figures, "registers") if words[0] == clock]
                if len(found) != 1:
                    raise Unread(f"{corner} {mode}: no register arrivals of {clock}")
                count, earliest, mean, latest = found[0][1:]
                view = ""
                if mode == "func":
                    shortest, longest = libraries[corner][clock]
                    view = f"{shortest:.1f} / {longest:.1f}"
                    if longest < float(latest):
                        short_of_latest.append(f"{clock} at {corner}")
                    if shortest > float(earliest):
                        beyond_earliest.append(f"{clock} at {corner}")
                rows.append([f"``{clock}``", mode, corner, count, earliest, mean, latest, view])
    means = {(row[0], row[1], row[2]): row[5] for row in rows}
    lines = [f".. |clk_pix_mean_ss| replace:: {means[('``clk_pix``', 'func', 'SS')]} ps",
             f".. |clk_reg_mean_ss| replace:: {means[('``clk_reg``', 'func', 'SS')]} ps",
             f".. |tree_path_note| replace:: {tree_path_note(short_of_latest, beyond_earliest)}", ""]
    lines += table("Insertion delay to the register clock pins, ps",
                  ["Clock", "Mode", "Corner", "Registers", "Earliest", "Mean", "Latest", "Timing view, min / max clock tree path"],
                  rows, [12, 8, 8, 11, 11, 11, 11, 28])

    memory_rows = []
    for corner in CORNERS:
        figures = sessions[(corner, "func")]
        mean = float([words for words in take(figures, "registers") if words[0] == "clk_pix"][0][3])
        arrivals = [float(words[2]) for words in take(figures, "memory") if words[1] == "clk_pix"]
        if not arrivals:
            raise Unread(f"{corner}: no memory clock arrivals")
        ahead = [mean - arrival for arrival in arrivals]
        memory_rows.append([corner, len(arrivals), ps(min(arrivals)), ps(sum(arrivals) / len(arrivals)), ps(max(arrivals)),
                            ps(min(ahead)), ps(sum(ahead) / len(ahead)), ps(max(ahead))])
    lines += [f".. |memory_ahead_ss| replace:: {memory_rows[0][6]} ps", ""]
    lines += table("Memory clock pins against the clk_pix register mean, ps",
                   ["Corner", "Memories", "Earliest", "Mean", "Latest", "Least ahead", "Mean ahead", "Most ahead"],
                   memory_rows, [10, 12, 13, 13, 13, 13, 13, 13])

    port_rows = []
    for clock in ("clk_pix", "clk_reg"):
        periods = []
        for mode in MODES:
            found = [words for words in take(sessions[("SS", mode)], "period") if words[0] == clock]
            periods.append(found[0][1] if found else "")
        slews = []
        for corner in CORNERS:
            found = [words for words in take(sessions[(corner, "func")], "port_slew") if words[0] == clock]
            if len(found) != 1:
                raise Unread(f"{corner}: no slew at the {clock} port")
            slews.append(found[0][2])
        port_rows.append([f"``{clock}``", *periods, " / ".join(slews)])
    lines += table("Clocks at the block's pins", ["Clock", "Period, func (ps)", "Period, shift (ps)",
                                                 "Slew at the pin, SS / TT / FF (ps)"], port_rows, [16, 20, 20, 44])
    return part("clocks", lines)


def port_part(sessions):
    rows, drivers, loads = [], {}, {}
    for mode in MODES:
        delays, mode_drivers, mode_loads, bounds = sessions[("SS", mode, "sdc")]
        drivers.update(mode_drivers)
        loads.update(mode_loads)
        budgets = {}
        for port, kind, clock, side, value, reference in delays:
            budgets.setdefault((port, kind, clock, reference), {})[side] = value
        grouped = {}
        for (port, kind, clock, reference), sides in budgets.items():
            late = sides.get("max", sides.get("both"))
            early = sides.get("min", sides.get("both"))
            grouped.setdefault((kind, clock, late, early, reference), []).append(port)
        for (kind, clock, late, early, reference), ports in sorted(grouped.items(),
                                                                   key=lambda item: (item[0][0], item[0][1], -item[0][2])):
            if reference:
                rows.append([mode, join_names(ports), kind, f"``{clock}``", f"{late:g}", f"{early:g}", f"``{reference}``"])
                continue
            limits = {bounds[port] for port in ports if port in bounds}
            if len(limits) != 1:
                raise Unread(f"{mode}: {join_names(ports)} have a delay with no reference pin and no single bound")
            rows.append([mode, join_names(ports), kind, f"``{clock}``", "none", "none",
                         f"no budget, bounded to {limits.pop():.0f} from the port"])
    lines = table("Port budgets, ps", ["Mode", "Ports", "Kind", "Clock", "Max", "Min", "Measured from the clock at"],
                  rows, [8, 30, 8, 10, 8, 6, 30])
    driver_groups, load_groups = {}, {}
    for port, driver in drivers.items():
        driver_groups.setdefault(driver, []).append(port)
    for port, load in loads.items():
        load_groups.setdefault(load, []).append(port)
    environment = [[f"driver of {len(ports)} inputs", driver, join_names(ports)] for driver, ports in driver_groups.items()]
    environment += [[f"load on {len(ports)} outputs", f"{load:g} fF", join_names(ports)] for load, ports in load_groups.items()]
    lines += table("Drivers and loads in the timing", ["Item", "Value", "Ports"], environment, [18, 30, 52])
    return part("ports", lines)


def views_parts(reports, references):
    tolerances = {report["tolerance"] for report in reports.values()}
    if len(tolerances) != 1:
        raise Unread("the views reports use different tolerances")

    reference_rows = [[f"``{clock}``", f"``{pin}``"] for clock, pin in sorted(references.items())]
    arrivals = table("Budget reference registers in keyer.sdc", ["Clock", "Register clock pin"], reference_rows, [20, 80])
    arrival_rows = []
    for clock in sorted(references):
        for corner in CORNERS:
            found = {analysis: (early, late) for analysis, row_clock, pin, extra, early, late
                     in reports[corner]["arrivals"] if row_clock == clock and pin == references[clock] and not extra}
            if set(found) != {"nominal", "ocv"}:
                raise Unread(f"views_{corner}.rpt: no arrivals at {references[clock]}")
            arrival_rows.append([f"``{clock}``", corner, *found["nominal"], *found["ocv"]])
    arrivals += table("Clock arrival at the budget reference registers, ps",
                      ["Clock", "Corner", "Early", "Late", "Early, derated", "Late, derated"], arrival_rows,
                      [16, 12, 18, 18, 18, 18])

    fidelity_rows, verdicts = [], []
    for corner in CORNERS:
        report = reports[corner]
        judged = [row for row in report["fidelity"] if row[8] != "not judged" and row[7] != "-"]
        if not judged:
            raise Unread(f"views_{corner}.rpt: no row of the fidelity table was compared")
        worst = max(judged, key=lambda row: abs(float(row[7])))
        skipped = [f"``{row[0]}`` {row[1]} {row[2]}" for row in report["fidelity"] if row[8] == "not judged"]
        result = "FAIL" if any(row[8] == "FAIL" for row in report["fidelity"]) else "PASS"
        fidelity_rows.append([corner, len(judged), worst[7], f"``{worst[0]}`` {worst[1]} {worst[2]}",
                              ", ".join(skipped) or "none", result, report["verdict"]])
        verdicts.append(report["verdict"])
    fidelity = table("Model fidelity at the one-instance top level, derates removed",
                     ["Corner", "Rows compared", "Worst difference (ps)", "Worst at", "Not judged", "Fidelity",
                      "check-views"], fidelity_rows, [9, 11, 13, 20, 19, 11, 17])

    gaps = [(float(row[4]), row[0], corner) for corner in CORNERS for row in reports[corner]["gaps"]]
    if not gaps:
        raise Unread("the views reports give no output hold gap")
    gap, group, corner = max(gaps)
    substitutions = [f".. |views_tolerance| replace:: {tolerances.pop():.1f} ps",
                     f".. |views_verdict| replace:: {'PASS' if set(verdicts) == {'PASS'} else 'FAIL'}",
                     f".. |output_hold_gap| replace:: {gap:.1f} ps (``{group}`` at {corner})", ""]

    groups = [list(dict.fromkeys(row[:2] for row in reports[corner]["margins"])) for corner in CORNERS]
    if any(found != groups[0] for found in groups):
        raise Unread("the views reports list different port groups")
    margin_of = {(corner, *row[:3]): row[8] for corner in CORNERS for row in reports[corner]["margins"]}
    margin_rows = []
    for group, direction in groups[0]:
        cells = []
        for check in ("setup", "hold"):
            for corner in CORNERS:
                if (corner, group, direction, check) not in margin_of:
                    raise Unread(f"views_{corner}.rpt: no {check} margin of {group} {direction}")
                value = margin_of[(corner, group, direction, check)]
                cells.append("no path" if value == "-" else value)
        margin_rows.append([f"``{group}``", direction, *cells])
    margins = table("Margins the top level must keep on the views, derates on both sides, ps",
                    ["Ports", "Dir", "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"],
                    margin_rows, [14, 8, 13, 13, 13, 13, 13, 13])
    return part("references", substitutions + arrivals) + part("fidelity", fidelity) + part("margins", margins)


def scan_part(sessions, build):
    path = need(build / "checks" / "scan_shift.rpt")
    text = open(path).read().splitlines()
    verdict = text[-1] if text else ""
    inverting = {}
    for line in text:
        found = re.fullmatch(r"(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+(\d+)\s+(-?\d+)", line.strip())
        if found:
            inverting[int(found.group(1))] = (int(found.group(2)), found.group(3))
    if verdict not in ("PASS", "FAIL") or not inverting:
        raise Unread(f"{path}: no chain table or verdict")
    period = {clock: float(value) for clock, value in take(sessions[("SS", "shift")], "period")}
    rows = []
    for chain, length, clocks in take(sessions[("SS", "func")], "chain"):
        chain, length = int(chain), int(length)
        if chain not in inverting or inverting[chain][0] != length:
            raise Unread(f"chain {chain}: the flow's list and check-scan disagree on its length")
        shift_ns = length * period[clocks] / 1000 if clocks in period else float("nan")
        rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", ", ".join(f"``{c}``" for c in clocks.split(",")),
                     length, inverting[chain][1], f"{shift_ns:,.0f}"])
    lines = table(f"Scan chains (check-scan: {verdict})", ["Chain", "In", "Out", "Clock", "Flops", "Inverting",
                                                            "One load at the shift clock (ns)"], rows,
                  [8, 14, 14, 12, 10, 12, 30])
    return part("scan", lines)


def weakness_part(report):
    rows = []
    for name in ("slack", "power", "ir", "drc", "lvs", "rtl", "mutants"):
        check = report["checks"].get(name)
        if check is None:
            raise Unread(f"report.json has no {name} check")
        for note in check.get("notes", []):
            if name == "mutants" and not note.startswith("survivor"):
                continue
            rows.append([name, note.replace("*", r"\*").replace("`", "'")])
    return part("weaknesses", table("Notes of the sign-off run", ["Check", "Note"], rows, [14, 86]))


# Power report

def read_power_figures(build):
    figures = {}
    for load in LOADS:
        path = need(build / "checks" / "power" / f"{load}.fig")
        for number, line in enumerate(open(path), 1):
            found = re.fullmatch(r"(\w+) (\w+) (.+)", line.rstrip("\n"))
            if not found or found.group(1) != load:
                raise Unread(f"{path}:{number}: unread line: {line.strip()}")
            figures.setdefault(load, {})[found.group(2)] = found.group(3)
    for load in LOADS:
        for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw", "memory_liberty_mw", "window_ns"):
            if key not in figures[load]:
                raise Unread(f"no {key} for the {load} load")
    return figures


def verdict_of(path):
    lines = open(need(path)).read().splitlines()
    if not lines or lines[-1] not in ("PASS", "FAIL"):
        raise Unread(f"{path} ends in no verdict")
    return lines


def power_report(build, signoff_dir, report, limits, source):
    figures = read_power_figures(build)
    power_lines = verdict_of(build / "checks" / "power.rpt")
    gated_lines = verdict_of(build / "checks" / "gated_flops.rpt")
    macro_mw = limits["power"]["macro_mw"]
    memory_master, memory_each = next(iter(macro_mw.items()))

    # Memories of the sign-off power run, by their Liberty view
    memory_parts = [0.0, 0.0, 0.0, 0.0]
    memory_count = 0
    tsv = need(signoff_dir / "power" / "instances.tsv")
    with open(tsv) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unread(f"{tsv}: unexpected header {header}")
        for line in handle:
            words = line.split("\t")
            if len(words) == 6 and words[1] == memory_master:
                memory_count += 1
                for index in range(4):
                    memory_parts[index] += 1000 * float(words[2 + index])
    if memory_count == 0:
        raise Unread(f"{tsv}: no {memory_master}")

    signoff = report["figures"]
    added = signoff["macro_power_mw"] - memory_parts[3]
    if abs(added - memory_count * memory_each) > 0.01:
        raise Unread(f"sign-off's memory power {signoff['macro_power_mw']:.3f} mW is not Liberty's "
                     f"{memory_parts[3]:.3f} mW plus {memory_count} x {memory_each} mW")
    cells = {
        "internal": signoff["internal_power_mw"] - memory_parts[0],
        "switching": signoff["switching_power_mw"] - memory_parts[1],
        "leakage": signoff["leakage_power_mw"] - memory_parts[2],
    }
    cells_total = signoff["power_mw"] - signoff["macro_power_mw"] - signoff["pad_power_mw"]
    check = report["checks"]["power"]
    total_item = next((item["text"] for item in check["items"] if item["name"] == "total"), "")
    found = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", total_item)
    window = next((re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
                   for note in check["notes"] if note.startswith("activity is counted")), None)
    if not found or not window:
        raise Unread("report.json: unread power total or window")
    workload, mode, corner = found.group(2), found.group(3), found.group(4)

    def number(load, key):
        return float(figures[load][key])

    full = number("full", "total_mw")
    rows = []
    for load in LOADS:
        cell_total = number(load, "total_mw")
        memories = memory_count * memory_each
        start, end = figures[load]["window_ns"].split()
        rows.append([load, f"{start} to {end}", mw(number(load, "internal_mw")), mw(number(load, "switching_mw")),
                     mw(number(load, "leakage_mw")), mw(cell_total), f"{memories:.1f}", f"{cell_total + memories:.2f}"])
    ceiling = next((re.fullmatch(r"full load\s+([\d.]+) mW\s+\(ceiling ([\d.]+) mW\)", line.strip())
                    for line in power_lines if line.strip().startswith("full load")), None)
    if not ceiling:
        raise Unread("power.rpt has no full-load ceiling line")
    ratio_rows = [["full load", f"{ceiling.group(1)} mW", f"at most {ceiling.group(2)} mW (own ceiling)"]]
    for load, limit in (("idle", "15%"), ("partial", "60%")):
        ratio = 100 * number(load, "total_mw") / full
        ratio_rows.append([f"{load} / full load", f"{ratio:.1f}%", f"at most {limit}"])
    gated_rows = []
    for line in gated_lines:
        found_gated = re.fullmatch(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+%)", line.strip())
        if found_gated and found_gated.group(1) != "other":
            gated_rows.append([f"``{found_gated.group(1)}``" if found_gated.group(1) != "all" else "all",
                               *found_gated.group(2, 3, 4)])
    if not gated_rows:
        raise Unread("gated_flops.rpt has no table")

    liberty_rows = [[load, mw(number(load, "memory_liberty_mw"))] for load in LOADS]
    reconcile = [
        ["Standard cells, internal", mw(number("full", "internal_mw")), mw(cells["internal"])],
        ["Standard cells, switching", mw(number("full", "switching_mw")), mw(cells["switching"])],
        ["Standard cells, leakage", mw(number("full", "leakage_mw")), mw(cells["leakage"])],
        ["Standard cells, total", mw(full), mw(cells_total)],
        [f"Memories, by their Liberty view", f"({mw(number('full', 'memory_liberty_mw'))}, not counted)",
         mw(memory_parts[3])],
        [f"Memories, {memory_each:g} mW each", f"{memory_count * memory_each:.3f}", mw(added)],
        ["Total", mw(full + memory_count * memory_each), mw(signoff["power_mw"])],
    ]
    difference = 100 * (cells_total - full) / full
    netlist = figures["full"].get("netlist", "unknown")
    parasitics = figures["full"].get("parasitics", "unknown")
    spef = parasitics.split(", ", 1)[1] if parasitics.startswith("extracted, ") else ""
    full_window = figures["full"]["window_ns"].split()
    same_window = [float(value) for value in full_window] == [float(window.group(1)), float(window.group(2))]
    same_extraction = Path(spef) == signoff_dir / "parasitics" / "SS.spef"
    memories_total = memory_count * memory_each

    lines = [f".. Generated by scripts/handoff_figures.py from {source}. Run make handoff-figures to refresh it.", "",
             "Keyer power report", "==================", ""]
    lines += paragraph(
        f"This report gives the keyer's power at the slow corner (SS, 0.63 V, 100 C) for the three loads of the "
        f"specification, from {source}. The netlist is ``{netlist}``, with "
        + (f"parasitics extracted from the routed layout (``{spef}``). " if spef else f"parasitics {parasitics}. ")
        + "Activity comes from the testbench's gate-level runs of each load on that netlist, over six video lines "
        f"(the windows below). The standard cells are measured. Each memory is counted at {memory_each:g} mW, the "
        f"figure that the specification gives, because the {memory_master} views are typical only.")
    lines += table("Power by load, mW", ["Load", "Window (ns)", "Internal", "Switching", "Leakage", "Standard cells",
                                         "Memories", "Total"], rows, [10, 18, 11, 11, 11, 13, 12, 14])
    lines += paragraph(
        "The limits of the specification apply to the standard cells alone, as ``make check-power`` computes them. "
        f"Its verdict on this build is {power_lines[-1]}.")
    lines += paragraph(
        "The full-load ceiling is the project's own, with its reason in the specification's budgets; the two "
        "ratios are the specification's limits.")
    lines += table("Full load and load ratios, standard cells", ["Figure", "Measured", "Limit"], ratio_rows,
                   [30, 30, 40])
    lines += paragraph(
        "The share of flops behind a clock gate is counted on the final netlist by ``make check-gated`` "
        f"(limit at least 90%, verdict {gated_lines[-1]}).")
    lines += table("Gated flops", ["Clock", "Flops", "Gated", "Share"], gated_rows, [25, 25, 25, 25])
    lines += ["Sign-off's figure", "-----------------", ""]
    lines += paragraph(
        f"``signoff`` records ``power_mw`` = {signoff['power_mw']:.1f} mW for the {workload} run in mode {mode} at "
        f"corner {corner}, counted from {window.group(1)} to {window.group(2)} ns"
        + (", which is the full-load window above. " if same_window else
           f", while the full-load window above runs from {full_window[0]} to {full_window[1]} ns. ")
        + "It counts the memories twice: once by what their Liberty view states "
        f"({memory_parts[3]:.1f} mW, {memory_parts[0]:.1f} mW of it internal power), and once more by the "
        f"{memory_each:g} mW that its ``macro_mw`` setting adds to each of the {memory_count} memories. "
        "Its IR-drop analysis "
        "ran at that total, so the drop it reports is on the safe side.")
    lines += paragraph(
        "For the standard cells the two figures "
        + ("agree within 2%" if abs(difference) < 2 else "differ by more than 2%")
        + (" and use the same extraction. " if same_extraction else ", and each uses its own extraction. ")
        + "Sign-off takes its activity from its own zero-delay simulation of the final netlist, and gives "
        f"{cells_total:.3f} mW against {full:.3f} mW here ({difference:+.1f}%). For the top-level power budget, the "
        f"figure to use at full load is the standard cells plus {memory_each:g} mW for each memory "
        f"({full + memories_total:.1f} mW).")
    lines += table("Full load, check-power against sign-off, mW", ["Part", "check-power", "signoff"], reconcile,
                   [40, 30, 30])
    lines += paragraph(
        "The memories' Liberty view shows their clock stopping with the keyer. It is typical only, so its "
        "figures are estimates and are left out of the totals above.")
    lines += table("Memories by their Liberty view, mW", ["Load", f"{memory_count} memories"], liberty_rows, [50, 50])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder with flow/, views/, checks/ and signoff/")
    parser.add_argument("--work", required=True, help="folder of the openroad sessions' figure files")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--views", default=os.environ.get("HANDOFF_VIEWS"),
                        help="folder of the hand-off views (HANDOFF_VIEWS, default BUILD/views)")
    parser.add_argument("--signoff", default=os.environ.get("HANDOFF_SIGNOFF"),
                        help="the sign-off run's folder (HANDOFF_SIGNOFF, default BUILD/signoff/keyer)")
    parser.add_argument("--views-check", default=os.environ.get("HANDOFF_VIEWS_CHECK"),
                        help="folder of the make check-views reports (HANDOFF_VIEWS_CHECK, default BUILD/views-check)")
    arguments = parser.parse_args()
    build, work = Path(arguments.build), Path(arguments.work)
    views = Path(arguments.views) if arguments.views else build / "views"
    views_check = Path(arguments.views_check) if arguments.views_check else build / "views-check"
    signoff = Path(arguments.signoff) if arguments.signoff else build / "signoff" / "keyer"
    source = f"the build of run {arguments.run} (commit {arguments.commit})"

    try:
        size, symmetry, pins, obstructions = read_lef(views / "keyer.lef")
        layout = read_figures(work / "layout.fig")
        die = [float(value) for value in take(layout, "die")[0]]
        if (die[2] - die[0], die[3] - die[1]) != size:
            raise Unread(f"the abstract's size {size} is not the database's die {die}")
        site = take(layout, "site")[0]
        site = (site[0], float(site[1]), float(site[2]))
        tracks = {words[0]: {"axis": words[1], "origin": float(words[2]), "pitch": float(words[3]),
                             "count": int(words[4]), "width": float(words[5])} for words in take(layout, "tracks")}
        layer, group, count = take(layout, "reserved")[0]
        reserved = {"layer": layer, "group": int(group), "tracks": int(count)}
        memories = take(layout, "memory")
        if set(tracks) != {"M4", "M5", "M7"} or not memories:
            raise Unread("layout.fig lacks track grids or memories")

        sessions = {}
        for corner in CORNERS:
            for mode in MODES:
                figures = read_figures(work / f"{corner}_{mode}.fig")
                if take(figures, "corner") != [[corner]] or take(figures, "mode") != [[mode]]:
                    raise Unread(f"{corner}_{mode}.fig is of another corner or mode")
                sessions[(corner, mode)] = figures
            sessions[(corner, "func", "sdc")] = read_sdc(work / f"{corner}_func.fig.sdc")
        sessions[("SS", "shift", "sdc")] = read_sdc(work / "SS_shift.fig.sdc")

        libraries = {}
        for corner in CORNERS:
            text = open(need(views / f"keyer_{corner}.lib")).read()
            libraries[corner] = {}
            for clock in ("clk_pix", "clk_reg"):
                found = re.search(rf'pin\("{clock}"\) \{{.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([\d.]+)"\);'
                                  rf'.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([\d.]+)"\);', text, re.S)
                if not found:
                    raise Unread(f"keyer_{corner}.lib: no clock tree path of {clock}")
                libraries[corner][clock] = (float(found.group(1)), float(found.group(2)))

        views_reports = {corner: read_views_report(views_check / f"views_{corner}.rpt", corner, views, build)
                         for corner in CORNERS}
        references = reference_pins(views / "keyer.sdc")

        report = json.load(open(need(signoff / "report.json")))
        limits = tomllib.load(open(need(Path("signoff/keyer.limits.toml")), "rb"))

        rows = pin_rows(pins, *size)
        pins_by_layer = [(group["layer"], group["start"] + step * (group["pitch"] or 0.0))
                         for edge in rows for group in rows[edge]
                         for step in range((group["last"] - group["first"] + 1) if group["first"] is not None else 1)]

        tables = [f".. Generated by scripts/handoff_figures.py from {source}. Run make handoff-figures to refresh it.", "",
                  f".. |run| replace:: {arguments.run}", f".. |commit| replace:: {arguments.commit}",
                  f".. |signoff_verdict| replace:: {report['verdict'].upper()}", ""]
        tables += outline_part(die, symmetry, site, memories)
        tables += pins_part(rows)
        tables += orientation_part(die, symmetry, tracks, reserved, pins_by_layer)
        tables += m7_part(die, tracks, reserved, obstructions)
        tables += supply_part(pins, report)
        tables += clock_part(sessions, libraries)
        tables += port_part(sessions)
        tables += views_parts(views_reports, references)
        tables += scan_part(sessions, build)
        tables += weakness_part(report)
        power = power_report(build, signoff, report, limits, source)
    except (Unread, KeyError, IndexError, ValueError, OSError) as error:
        print(f"handoff figures: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    Path(arguments.tables).write_text("\n".join(tables).rstrip() + "\n")
    Path(arguments.power).write_text("\n".join(power).rstrip() + "\n")
    print(f"wrote {arguments.tables} and {arguments.power} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
