#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py    Timing models against the full port timing
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORT_TIMING = os.path.join(ROOT, "scripts", "port_timing.tcl")

GROUPS = [
    ("pix", re.compile(r"pix_")),
    ("thru_in", re.compile(r"thru_in_")),
    ("thru_out", re.compile(r"thru_out_")),
    ("res", re.compile(r"res_")),
    ("apb", re.compile(r"(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)(\[|$)")),
    ("scan", re.compile(r"scan_(in|out)\[")),
]
KINDS = ("setup", "hold", "late", "early")
FIGURE = re.compile(r"^(derated|bare) (\S+) (setup|hold|late|early) (rise|fall) (-?\d+\.\d+)$")


class CheckError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


# A positive difference means the model promises more than the block
# delivers: a later setup limit, an earlier hold limit, an earlier late
# arrival or a later early arrival.
def optimism(kind, full, model):
    if kind in ("setup", "early"):
        return model - full
    return full - model


def run_part(part, corner, settings, work, timeout, sta):
    figures = os.path.join(work, f"{part}_{corner}.txt")
    log = os.path.join(work, f"{part}_{corner}.log")
    if os.path.exists(figures):
        os.remove(figures)
    env = dict(os.environ, PART=part, CORNER=corner, FIGURES=figures, **settings)
    command = [sta, "-no_init", "-no_splash", "-exit", "-threads", "1", PORT_TIMING]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{part} timing at {corner} took more than {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-8:]
        raise CheckError(f"{part} timing at {corner} exited with {result.returncode}, see {log}:\n    "
                         + "\n    ".join(tail))
    return read_figures(figures, part, corner)


def read_figures(path, part, corner):
    if not os.path.exists(path):
        raise CheckError(f"{path} was not written")
    figures = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or f"{part} timing at {corner}" not in lines[0]:
        raise CheckError(f"{path} does not name {part} timing at {corner} in its first line")
    for number, line in enumerate(lines[1:], 2):
        match = FIGURE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        label, port, kind, edge, value = match.groups()
        key = (label, port, kind, edge)
        if key in figures:
            raise CheckError(f"{path}:{number}: {port} {kind} {edge} given twice")
        figures[key] = float(value)
    if not figures:
        raise CheckError(f"{path} holds no figures")
    return figures


def compare(full, model, tolerance):
    rows = []
    failures = []
    left_out = sorted({key[1] for key in full if group_of(key[1]) is None}
                      | {key[1] for key in model if group_of(key[1]) is None})

    for label in ("bare", "derated"):
        only_full = sorted(key for key in full if key[0] == label and key not in model
                           and group_of(key[1]))
        only_model = sorted(key for key in model if key[0] == label and key not in full
                            and group_of(key[1]))
        for keys, side in ((only_full, "the full timing"), (only_model, "the model")):
            if keys:
                shown = ", ".join(f"{port} {kind} {edge}" for _, port, kind, edge in keys[:6])
                failures.append(f"{len(keys)} {label} figures only in {side}: {shown}")

    worst = {}
    for key, value in full.items():
        label, port, kind, edge = key
        group = group_of(port)
        if group is None or key not in model:
            continue
        difference = 1000.0 * optimism(kind, value, model[key])
        slot = worst.setdefault((group, kind, label), {"ports": set(), "value": difference,
                                                       "least": difference, "where": f"{port} {edge}"})
        slot["ports"].add(port)
        if abs(difference) > abs(slot["value"]):
            slot["value"] = difference
            slot["where"] = f"{port} {edge}"
        if abs(difference) < abs(slot["least"]):
            slot["least"] = difference

    for group, _ in GROUPS:
        kinds = [kind for kind in KINDS if (group, kind, "bare") in worst]
        if not kinds:
            failures.append(f"group {group} has no figure to compare")
        for kind in kinds:
            bare = worst[(group, kind, "bare")]
            derated = worst.get((group, kind, "derated"))
            rows.append((group, kind, len(bare["ports"]), bare["least"], bare["value"], bare["where"],
                         derated["value"] if derated else None))
            if abs(bare["value"]) > tolerance:
                failures.append(f"{group} {kind}: {bare['value']:+.1f} ps at {bare['where']}")
    return rows, failures, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--design", default="lbp_tracker")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    # The model's clock pins are lumped capacitances, so the top times the
    # SDC's clk driver into 0.21 pF without the shielding of the block's
    # clock net, and the clock reaches the model 26 to 33 ps late at every
    # port alike. The tolerance passes that offset and stays below the
    # 50 ps hold uncertainty of the SDC.
    parser.add_argument("--tolerance", type=float, default=40.0, help="ps")
    parser.add_argument("--work", help="folder for the sessions' figures and logs")
    parser.add_argument("--timeout", type=int, default=900, help="s for each session")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work or os.path.join(views, "..", "views_work", "check"))
    os.makedirs(work, exist_ok=True)
    sta = shutil.which(args.sta)
    failures = []
    tables = []

    try:
        if sta is None:
            raise CheckError(f"{args.sta} is not on the PATH")
        netlist = os.path.join(views, f"{args.design}.v")
        sdc = os.path.join(views, f"{args.design}_{args.mode}.sdc")
        for path in (netlist, sdc):
            if not os.path.exists(path):
                raise CheckError(f"{path} not found")

        for corner in args.corners:
            spef = os.path.join(views, f"{args.design}_{corner}.spef")
            models = glob.glob(os.path.join(views, f"{args.design}_{args.mode}_{corner}_*.lib"))
            if not os.path.exists(spef):
                raise CheckError(f"{spef} not found")
            if len(models) != 1:
                raise CheckError(f"{len(models)} {args.mode} models at {corner} in {views}")
            settings = {"NETLIST": netlist, "SDC": sdc}
            full = run_part("full", corner, dict(settings, SPEF=spef), work, args.timeout, sta)
            model = run_part("model", corner, dict(settings, MODEL=models[0]), work, args.timeout, sta)
            rows, corner_failures, left_out = compare(full, model, args.tolerance)
            tables.append((corner, os.path.basename(models[0]), rows, left_out))
            failures += [f"{corner}: {line}" for line in corner_failures]
    except CheckError as error:
        failures.append(str(error))

    for corner, model, rows, left_out in tables:
        print(f"Port timing at {corner}, {model} against the flat netlist, ps (+ is optimistic)")
        print(f"  {'Group':<10}{'Check':<7}{'Ports':>6}{'Least':>8}{'Worst':>8}  {'Worst at':<26}{'Derated':>9}")
        for group, kind, ports, least, bare, where, derated in rows:
            derated_text = f"{derated:+9.1f}" if derated is not None else f"{'-':>9}"
            print(f"  {group:<10}{kind:<7}{ports:>6}{least:+8.1f}{bare:+8.1f}  {where:<26}{derated_text}")
        print(f"  In no group: {' '.join(left_out) if left_out else 'none'}")

    if failures:
        print(f"Port timing check FAIL, mode {args.mode}, tolerance {args.tolerance:g} ps on the bare figures:")
        for line in failures:
            print(f"  {line}")
        return 1
    worst = max(abs(row[4]) for _, _, rows, _ in tables for row in rows)
    print(f"Port timing check PASS, mode {args.mode}, worst bare difference {worst:.1f} ps,"
          f" tolerance {args.tolerance:g} ps, corners {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
