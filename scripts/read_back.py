"""Read every hand-off view once, each in a fresh session, as the level above reads it.

usage: $PYTHON_EXE scripts/read_back.py [--jobs N] [--sessions NAME,...] HANDOFF_FOLDER LOG_FOLDER
"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
STA = os.environ.get("READ_BACK_STA", "sta")
OPENROAD = os.environ.get("READ_BACK_OPENROAD", "openroad")
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
TIMEOUT_S = 1200
SUMMARY = re.compile(r"^(FAIL |lef|liberty|netlist|spef|sdc|timing|capture|gds)\S*[ :]")
MODES = ("func", "shift", "capture")


def sessions(views, logs):
    tcl = str(HERE / "read_back.tcl")
    found = {"lef": ([OPENROAD, "-no_splash", "-threads", "1", "-exit", tcl], {"READ_BACK_VIEW": "lef"})}
    for corner in ("slow", "fast"):
        found[f"liberty_{corner}"] = ([STA, "-no_splash", "-exit", tcl],
                                      {"READ_BACK_VIEW": "liberty", "READ_BACK_CORNER": corner})
        for mode in MODES:
            found[f"netlist_{mode}_{corner}"] = (
                [STA, "-no_splash", "-exit", tcl],
                {"READ_BACK_VIEW": "netlist", "READ_BACK_MODE": mode, "READ_BACK_CORNER": corner})
    found["gds"] = ([PYTHON, str(HERE / "read_back_gds.py"), str(views / "vta.gds"),
                     str(KIT / "KLayout" / "asap7.lyp"), str(logs / "gds.ports")], {})
    for name, (command, settings) in found.items():
        settings.update(READ_BACK_DIR=str(views), READ_BACK_PORTS=str(logs / f"{name}.ports"))
    return found


def run(name, command, settings, logs):
    log = logs / f"{name}.log"
    environment = dict(os.environ, **settings)
    # a sourced constraints file may name VTA_GRADE, and the copy beside the views must win
    environment.pop("VTA_GRADE", None)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=environment, cwd=logs, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {TIMEOUT_S} s"
        except OSError as error:
            status = f"not started ({error})"
    lines = log.read_text(errors="replace").splitlines()
    view = settings.get("READ_BACK_VIEW", name)
    problems = []
    if status != 0:
        problems.append(f"FAIL {name}: exit {status}, log {log}")
    if f"{view}: read" not in lines:
        problems.append(f"FAIL {name}: the session did not finish, log {log}")
    return name, [line for line in lines if SUMMARY.match(line)], problems, lines


def read_ports(path, names_only=False):
    if not path.exists():
        return None
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words:
            ports[words[0]] = None if names_only else " ".join(words[1:])
    return ports


def compare_ports(reference, other, label):
    problems = []
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        problems.append(f"FAIL ports: {len(missing)} netlist ports are not in the {label}, first {' '.join(missing[:5])}")
    if extra:
        problems.append(f"FAIL ports: the {label} has {len(extra)} ports that the netlist lacks, first {' '.join(extra[:5])}")
    turned = sorted(name for name in set(reference) & set(other)
                    if other[name] is not None and other[name] != reference[name])
    if turned:
        problems.append(f"FAIL ports: {len(turned)} ports have another direction in the {label}, first {' '.join(turned[:5])}")
    return problems


def check_manifest(views):
    path = views / "vta_manifest.txt"
    if not path.exists():
        return [f"FAIL manifest: no {path}"], []
    lines = path.read_text().splitlines()
    summary = [line for line in lines if re.match(r"^(release|commit|verdict):", line)]
    problems = []
    listed = 0
    for line in lines[lines.index("") + 2:] if "" in lines else []:
        name, view, mode, corner, digest = line.split()
        listed += 1
        file = views / name
        if not file.exists():
            problems.append(f"FAIL manifest: {name} is missing")
            continue
        sha = hashlib.sha256()
        with open(file, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            problems.append(f"FAIL manifest: {name} differs from its SHA-256 in the manifest")
    if listed == 0:
        problems.append("FAIL manifest: no file listed")
    summary.append(f"manifest: {listed} files listed, {listed - len(problems)} equal to their SHA-256")
    return problems, summary


def clock_to_output(path):
    """Largest clock-to-output table value of a timing model, its time unit and its number of timing groups."""
    text = path.read_text(errors="replace")
    unit = re.search(r"time_unit\s*:\s*\"?1?([a-z]+)", text)
    largest = None
    groups = re.split(r"\btiming\s*\(\s*\)", text)[1:]
    for group in groups:
        if not re.search(r"timing_type\s*:\s*\"?rising_edge", group):
            continue
        for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", group, re.S):
            values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
            if values:
                numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", values.group(1))]
                largest = max([largest or 0.0] + numbers)
    return largest, unit.group(1) if unit else "?", len(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sessions", help="only these sessions, with commas between them")
    parser.add_argument("views", type=Path)
    parser.add_argument("logs", type=Path)
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    logs = arguments.logs.resolve()
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.ports*"):
        old.unlink()

    problems, summary = check_manifest(views)
    for line in summary + problems:
        print(line)

    found = sessions(views, logs)
    if arguments.sessions:
        names = arguments.sessions.split(",")
        unknown = [name for name in names if name not in found]
        if unknown:
            sys.exit(f"read_back: unknown sessions {' '.join(unknown)}")
        found = {name: found[name] for name in names}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, name, command, settings, logs) for name, (command, settings) in found.items()]
        for future in futures:
            name, lines, failures, _ = future.result()
            results[name] = not failures
            for line in lines:
                print(line)
            for line in failures:
                print(line)
            problems += failures + [line for line in lines if line.startswith("FAIL ")]

    # the same ports in every view that has them
    netlist = read_ports(logs / "netlist_func_slow.ports")
    if netlist:
        lef = read_ports(logs / "lef.ports")
        supplies = set()
        size_file = logs / "lef.ports.size"
        if size_file.exists():
            supplies = set(size_file.read_text().splitlines()[1].split())
        gds = read_ports(logs / "gds.ports", names_only=True)
        others = [("LEF", lef), ("slow Liberty", read_ports(logs / "liberty_slow.ports")),
                  ("fast Liberty", read_ports(logs / "liberty_fast.ports"))]
        if gds is not None:
            others.append(("GDS labels", {name: None for name in gds if name not in supplies}))
        for mode in MODES:
            for corner in ("slow", "fast"):
                others.append((f"{mode} {corner} netlist", read_ports(logs / f"netlist_{mode}_{corner}.ports")))
        checked = []
        for label, ports in others:
            if ports is None:
                continue
            found_problems = compare_ports(netlist, ports, label)
            problems += found_problems
            for line in found_problems:
                print(line)
            if not found_problems:
                checked.append(label)
        print(f"ports: the netlist's {len(netlist)} ports equal those of the {', '.join(checked) or 'no other view'}")

    # the outline of the abstract and of the layout
    sizes = [logs / "lef.ports.size", logs / "gds.ports.size"]
    if all(path.exists() for path in sizes):
        lef_size, gds_size = (path.read_text().split()[:2] for path in sizes)
        if lef_size == gds_size:
            print(f"outline: {lef_size[0]} x {lef_size[1]} um in the LEF and the GDS")
        else:
            problems.append(f"FAIL outline: {' x '.join(lef_size)} um in the LEF, {' x '.join(gds_size)} um in the GDS")
            print(problems[-1])

    # the fast model must be the faster one
    slow_lib, fast_lib = views / "vta_slow.lib", views / "vta_fast.lib"
    if slow_lib.exists() and fast_lib.exists():
        (slow, unit, slow_groups), (fast, _, fast_groups) = clock_to_output(slow_lib), clock_to_output(fast_lib)
        print(f"liberty: {slow_groups} timing groups slow, {fast_groups} fast")
        if slow is None or fast is None:
            problems.append("FAIL liberty: no clock-to-output arc in a timing model")
            print(problems[-1])
        else:
            print(f"liberty: largest clock-to-output table value {slow:g} {unit} slow, {fast:g} {unit} fast")
            if fast >= slow:
                problems.append("FAIL liberty: the fast model is no faster than the slow one")
                print(problems[-1])

    # the spare cell table against the netlist, where the release has one
    table = views / "vta_spare_cells.txt"
    if table.exists():
        cells = {}
        for line in (views / "vta.v").read_text().splitlines():
            match = re.match(r"\s*(\w+)\s+(spare_\w+)\s*\(", line)
            if match:
                cells[match.group(2)] = match.group(1)
        rows = [line.split() for line in table.read_text().splitlines() if line.strip() and not line.startswith("#")]
        wrong = [row[0] for row in rows if cells.get(row[0]) != row[1]]
        unlisted = sorted(set(cells) - {row[0] for row in rows})
        if wrong or unlisted or not rows:
            problems.append(f"FAIL spare cells: {len(rows)} in the table, {len(wrong)} not in the netlist as listed "
                            f"({' '.join(wrong[:3])}), {len(unlisted)} in the netlist only ({' '.join(unlisted[:3])})")
            print(problems[-1])
        else:
            print(f"spare cells: the table's {len(rows)} cells stand in the netlist with their types")

    read = sum(results.values())
    print(f"handoff-check: {read} of {len(results)} sessions read their views, {len(problems)} faults (logs in {logs})")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
