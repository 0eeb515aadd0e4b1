#!/usr/bin/env python3
"""Check the M7 reservation in the keyer's LEF abstract."""

import argparse
import os
import re
import sys

# The first 64 of every 192 M7 tracks belong to the top level. They must be
# free of our M7 obstructions and pins, and every other track obstructed over
# the full height.
GROUP_TRACKS = 192
RESERVED_TRACKS = 64
LAYER = "M7"


def platform_tracks(platform):
    """M7 track offset and pitch from the platform's track script, wire width from its technology LEF."""
    tracks = open(os.path.join(platform, "openRoad", "make_tracks.tcl")).read()
    found = re.search(rf"make_tracks {LAYER} -x_offset ([\d.]+) -x_pitch ([\d.]+)", tracks)
    if not found:
        raise SystemExit(f"no {LAYER} tracks in the platform's make_tracks.tcl")
    offset, pitch = float(found.group(1)), float(found.group(2))
    technology = open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")).read()
    found = re.search(rf"LAYER {LAYER}\s*\n(.*?)END {LAYER}", technology, re.S)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", found.group(1), re.M) if found else None
    if not width:
        raise SystemExit(f"no {LAYER} width in the technology LEF")
    return offset, pitch, float(width.group(1))


def read_abstract(path):
    """Size, M7 obstructions and M7 pin shapes of the one macro in the file."""
    size = None
    obstructions, pins = [], []
    section, layer = None, None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise SystemExit(f"{path}:{number}: the check reads only an abstract with its origin at 0 0")
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "PORT":
            section, layer = "pin", None
        elif keyword == "END" and section:
            section, layer = None, None
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif section and layer == LAYER:
            if keyword != "RECT" or len(words) != 6 or words[5] != ";":
                raise SystemExit(f"{path}:{number}: unread {LAYER} shape: {line.strip()}")
            box = tuple(float(word) for word in words[1:5])
            (obstructions if section == "obs" else pins).append(box)
    if size is None:
        raise SystemExit(f"{path}: no SIZE")
    return size, obstructions, pins


def covered(intervals, low, high):
    """Whether the intervals together cover low to high."""
    reach = low
    for start, end in sorted(intervals):
        if start > reach + 1e-6:
            return False
        reach = max(reach, end)
    return reach >= high - 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    offset, pitch, width = platform_tracks(arguments.platform)
    (block_width, block_height), obstructions, pins = read_abstract(arguments.lef)
    if not obstructions:
        raise SystemExit(f"{arguments.lef}: no {LAYER} obstruction")

    faults = []
    track = 0
    while offset + track * pitch + width / 2 <= block_width + 1e-6:
        centre = offset + track * pitch
        low, high = centre - width / 2, centre + width / 2
        if track % GROUP_TRACKS < RESERVED_TRACKS:
            for kind, shapes in (("obstruction", obstructions), ("pin", pins)):
                if any(box[0] < high - 1e-6 and box[2] > low + 1e-6 for box in shapes):
                    faults.append(f"reserved track {track} (x {centre:.3f} um) has an {LAYER} {kind}")
        else:
            spans = [(box[1], box[3]) for box in obstructions if box[0] <= low + 1e-6 and box[2] >= high - 1e-6]
            if not covered(spans, 0.0, block_height):
                faults.append(f"track {track} (x {centre:.3f} um) is not obstructed over the full height")
        track += 1

    reserved = sum(1 for index in range(track) if index % GROUP_TRACKS < RESERVED_TRACKS)
    print(f"{arguments.lef}: {track} {LAYER} tracks, {reserved} reserved, {len(faults)} faults")
    for fault in faults[:10]:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
