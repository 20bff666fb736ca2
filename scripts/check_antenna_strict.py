#!/usr/bin/env python3
"""A block's GDS keeps the kit's antenna ratios when a driver protects a gate only from the metal that joins it."""

import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

# klayout.db also binds the shapes and transformations that klayout.rdb returns
import klayout.db as db
import klayout.rdb as rdb

# check_common lies beside this script, and no bytecode is left there
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_common import BUILD, RESULTS, CannotRun, Check, need  # noqa: E402

KIT_DECKS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck flags a gate as protected when any diffusion of its whole net
# is over 0.16 um2, even one that only a higher metal joins, and then allows it
# the ratios of a protected gate (Ant.e, Ant.f). The strict copy takes that flag
# away and counts each layer's ratio unless a diffusion over 0.16 um2 is on the
# net as it stands up to that layer. Every gate is then judged by Ant.b and
# Ant.d. Each substitution must match exactly once.
SUBSTITUTIONS = [
    ("whole-net diode flag off", re.escape("area(d) > 0.16 ? 1 : 0"), lambda match: "0"),
    ("diffusion in each layer's nets", re.escape("{ var =>"), lambda match: '{ "d" => diode, var =>'),
    ("layer ratio zero once a diffusion joins", re.escape("area(#{var})"),
     lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    ("kit folder for the rule values", r"(?m)^ *script_dir = .*$", lambda match: f"  script_dir = '{KIT_DECKS}'"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# The property that holds each category's cumulative ratio, as the deck names it
RATIO_PROPERTY = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio"}
for short, metal in zip(["m2", "m3", "m4", "m5", "tm1", "tm2"], METALS[1:]):
    RATIO_PROPERTY[f"Ant.b_{metal}"] = RATIO_PROPERTY[f"Ant.e_{metal}"] = f"sum_m1_{short}"
for short, via in zip(["v1", "v1_v2", "v1_v3", "v1_v4", "v1_tv1", "v1_tv2"], VIAS):
    RATIO_PROPERTY[f"Ant.d_{via}"] = RATIO_PROPERTY[f"Ant.f_{via}"] = f"sum_{short}"
DIODE_RULES = ["Ant.g", "Ant.h", "Ant.i"]
CATEGORIES = ["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"] \
    + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + DIODE_RULES


def strict_deck(kit_deck, path):
    text = need(kit_deck, "no kit antenna deck").read_text()
    for name, pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CannotRun(f"the strict deck cannot be built from {kit_deck}: "
                            f"substitution '{name}' matched {count} times, not once")
    path.write_text(text)


def run_deck(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log.with_suffix('.deck.log')}",
               "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    print(" ".join(command), flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise CannotRun(f"klayout does not start: {error}")
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        raise CannotRun(f"klayout timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if status != 0:
        lines = log.read_text(errors="replace").strip().splitlines()
        errors = [line for line in lines if line.startswith("ERROR")] or lines[-3:]
        raise CannotRun(f"klayout exited with {status} after {seconds:.0f} s: {errors[0] if errors else 'no output'}")
    if not report.exists():
        raise CannotRun(f"klayout wrote no report {report}")
    return seconds


def cell_transform(database, cell):
    """The transformation of a report cell into the top cell by the placements that the report gives, and
    how many placements there are."""
    transform = db.DCplxTrans()
    placements = 1
    for _ in range(64):
        if cell.name() == database.top_cell_name:
            return transform, placements
        references = list(cell.each_reference())
        if not references:
            return None, placements
        placements *= len(references)
        transform = references[0].trans * transform
        cell = database.cell_by_id(references[0].parent_cell_id)
    return None, placements


def markers(database, category):
    """(ratio or None, where) of each item of a category."""
    found = []
    for item in database.each_item_per_category(category.rdb_id()):
        shape, ratios = None, {}
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_box():
                shape = value.box()
            elif value.is_float() and value.tag_id:
                ratios[database.tag_name(value.tag_id)] = value.float()
        cell = database.cell_by_id(item.cell_id())
        if shape is None or cell is None:
            raise CannotRun(f"an item of {category.name()} has no gate shape or cell")
        property_name = RATIO_PROPERTY.get(category.name())
        if property_name and property_name not in ratios:
            raise CannotRun(f"an item of {category.name()} has no value {property_name}")
        centre = shape.center()
        where = f"{'diode' if category.name() in DIODE_RULES else 'gate'} at ({centre.x:g}, {centre.y:g}) um"
        if cell.name() != database.top_cell_name:
            # A marker in a placed cell stands for every placement of it
            where += f" in cell {cell.name()}"
            transform, placements = cell_transform(database, cell)
            if transform is not None:
                centre = transform * centre
                where += f", ({centre.x:g}, {centre.y:g}) um in {database.top_cell_name}"
                where += f" at one of {placements} placements" if placements > 1 else ""
        found.append((ratios.get(property_name), where))
    return sorted(found, key=lambda marker: -(marker[0] or 0))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", choices=sorted(RESULTS))
parser.add_argument("--gds", help="default: the level's 6_final.gds")
parser.add_argument("--top", help="default: the level's name")
parser.add_argument("--work", help="default: build/checks/antenna_strict/LEVEL")
parser.add_argument("--kit-deck", default=str(KIT_DECKS / "antenna.drc"))
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--timeout", type=int, default=7200, help="seconds")
arguments = parser.parse_args()

check = Check("check_antenna_strict")
try:
    if not arguments.gds and not arguments.level:
        raise CannotRun("give --level or --gds")
    if not arguments.top and not arguments.level:
        raise CannotRun("give --top with --gds")
    gds = need(arguments.gds or RESULTS[arguments.level] / "6_final.gds", "no final GDS").resolve()
    top = arguments.top or arguments.level
    work = pathlib.Path(arguments.work or BUILD / "checks/antenna_strict" / (arguments.level or top)).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_strict.drc"
    report = work / "antenna_strict.lyrdb"
    log = work / "klayout.log"
    strict_deck(pathlib.Path(arguments.kit_deck), deck)
    print(f"{gds}: top cell {top}, strict deck {deck}", flush=True)
    report.unlink(missing_ok=True)
    seconds = run_deck(deck, gds, top, report, log, arguments.threads, arguments.timeout)
    print(f"klayout ran for {seconds:.0f} s, report {report}")

    database = rdb.ReportDatabase("")
    database.load(str(report))
    if database.top_cell_name != top:
        raise CannotRun(f"the report's top cell is {database.top_cell_name!r}, not {top!r}")
    categories = {category.name(): category for category in database.each_category()}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise CannotRun(f"the report has no category {', '.join(missing)}")
    listed = {name: markers(database, categories[name]) for name in categories}
except (CannotRun, RuntimeError) as error:
    check.cannot_run(error)

# Every marker fails. We take no tolerance over the kit's ratios, because the
# layout is signed off without DRC waivers.
places = set()
for name in CATEGORIES + sorted(set(categories) - set(CATEGORIES)):
    found = listed[name]
    number = re.search(r"[=:] *([0-9.]+?)\.?$", categories[name].description)
    if name == "Ant.g" and number:
        limit = f"diodes of at least {float(number.group(1)):g} um2"
    elif number:
        limit = f"ratio limit {float(number.group(1)):g}"
    else:
        limit = "limit 0"
    worst = ""
    if found:
        ratio, where = found[0]
        worst = f", worst {where}" + (f", ratio {ratio:.1f}" if ratio is not None else "")
    check.item(name, not found, f"{len(found)} markers ({limit}){worst}")
    for ratio, where in found:
        places.add(where)
        print(f"  {name}: {where}" + (f", ratio {ratio:.1f}" if ratio is not None else ""))
print(f"{len(places)} distinct places carry a marker")
check.finish()
