#!/usr/bin/env python3
"""Checksums of a build's stage results, and the comparison of two builds' lists.

'list' writes one line per stage result: its checksum and its path under the
build folder. Text results are read with the build folder's and the checkout's
absolute paths replaced by placeholders, SPEF without its date line and GDS
with the time stamps of its library and structures set to zero, since these
say where and when a file was written and not what it holds. Every other byte
counts.

'compare' reads two such lists. A result that is missing from either, or whose
checksums differ, is a difference. For a database (.odb) whose bytes differ,
both builds' databases are written out as DEF and routing guides by OpenROAD,
and these are compared too, so that the report tells a database that holds
another design from one that holds the same design in other bytes. Both kinds
count as differences: the exit status is 1 if any result differs, and 2 if a
list or build cannot be read.
"""

import argparse
import hashlib
import pathlib
import re
import struct
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Stage results under the build folder: the end-of-life library, both levels'
# flow results, the lane's views for the top, and the hand-off views
PATTERNS = [
    "eol/*.lib",
    "tep_lane/results/ihp-sg13g2/tep_lane/base/*",
    "tep_top/lane/*.lib",
    "tep_top/lane/*.lef",
    "tep_top/results/ihp-sg13g2/tep_top/base/*",
    "tep_top/results/ihp-sg13g2/tep_top/eco/*",
    "handoff/tep_lane/*",
    "handoff/tep_top/*",
]
# Logs and reports of a run are not its results
SKIPPED = re.compile(r"(\.log|\.json|\.rpt|^maze\.log|^clock_period\.txt)$")
TEXT = {".lib", ".lef", ".v", ".sdc", ".def", ".spef", ".tcl", ".rtlil", ".guide", ".txt"}
SPEF_DATE = re.compile(rb"^\*DATE .*$", re.MULTILINE)
# GDS records that carry time stamps: BGNLIB and BGNSTR, 12 two-byte integers each
GDS_STAMPED = {0x0102, 0x0502}


class CannotRun(Exception):
    pass


def gds_bytes(data):
    """The GDS stream with the time stamps of BGNLIB and BGNSTR set to zero."""
    out = bytearray(data)
    at = 0
    while at + 4 <= len(out):
        length, kind = struct.unpack_from(">HH", out, at)
        if length < 4:
            break
        if kind in GDS_STAMPED:
            out[at + 4:at + length] = bytes(length - 4)
        at += length
    if at != len(out) and any(out[at:]):
        raise CannotRun("a GDS record runs past the end of the file")
    return bytes(out)


def normalized(path, build, checkout):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_bytes(data)
    if path.suffix in TEXT:
        for folder, label in ((build, b"<build>"), (checkout, b"<checkout>")):
            data = data.replace(str(folder).encode(), label)
        if path.suffix == ".spef":
            data = SPEF_DATE.sub(b"*DATE", data)
    return data


def results(build):
    found = []
    for pattern in PATTERNS:
        for path in sorted(build.glob(pattern)):
            if path.is_file() and not SKIPPED.search(path.name):
                found.append(path)
    return found


def write_list(arguments):
    build = pathlib.Path(arguments.build).resolve()
    checkout = pathlib.Path(arguments.checkout).resolve()
    files = results(build)
    if not files:
        raise CannotRun(f"no stage results under {build}")
    lines = []
    for path in files:
        digest = hashlib.sha256(normalized(path, build, checkout)).hexdigest()
        lines.append(f"{digest}  {path.relative_to(build)}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"build_checksums: {len(lines)} stage results of {build} in {arguments.out}")


def read_list(path):
    entries = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise CannotRun(f"{path}, line {number}: not a checksum line: {line!r}")
        entries[match.group(2)] = match.group(1)
    if not entries:
        raise CannotRun(f"{path} lists no stage results")
    return entries


def design_text(odb, folder):
    """DEF and routing guides of a database, as OpenROAD writes them."""
    script = folder / "write.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_def {{{folder}/design.def}}\n"
                      f"if {{[catch {{write_guides {{{folder}/design.guide}}}}]}} {{ puts \"no guides\" }}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                         capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or not (folder / "design.def").exists():
        raise CannotRun(f"openroad could not write {odb} as DEF: {run.stdout[-400:]} {run.stderr[-400:]}")
    text = (folder / "design.def").read_bytes()
    guides = folder / "design.guide"
    return text + (guides.read_bytes() if guides.exists() else b"")


def compare(arguments):
    first, second = read_list(arguments.first), read_list(arguments.second)
    differences = 0
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            differences += 1
            print(f"MISSING  {name}  only in {arguments.first if name in first else arguments.second}")
            continue
        if first[name] == second[name]:
            print(f"SAME     {name}")
            continue
        differences += 1
        detail = ""
        if name.endswith(".odb") and arguments.build_a and arguments.build_b:
            with tempfile.TemporaryDirectory() as scratch:
                folders = [pathlib.Path(scratch) / side for side in "ab"]
                texts = []
                for folder, build in zip(folders, (arguments.build_a, arguments.build_b)):
                    folder.mkdir()
                    texts.append(design_text(pathlib.Path(build) / name, folder))
            detail = ": same DEF and guides" if texts[0] == texts[1] else ": DEF or guides differ too"
        print(f"DIFFERS  {name}{detail}")
    print(f"build_checksums: {differences} of {len(set(first) | set(second))} stage results differ")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the checksums of a build's stage results")
    listing.add_argument("--build", default=str(ROOT / "build"))
    listing.add_argument("--checkout", default=str(ROOT))
    listing.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="compare two lists")
    comparing.add_argument("first")
    comparing.add_argument("second")
    comparing.add_argument("--build-a", help="the first list's build folder, to compare databases as DEF")
    comparing.add_argument("--build-b", help="the second list's build folder")
    arguments = parser.parse_args()
    try:
        if arguments.command == "list":
            write_list(arguments)
            return 0
        return compare(arguments)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"build_checksums: CANNOT RUN: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
