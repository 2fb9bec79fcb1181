#!/usr/bin/env python3
"""usage: disk_peaks.py peaks SAMPLES [--wall SECONDS]
       disk_peaks.py need NEED_FILE PARTS FREE_KIB [--kept-all] [--jobs N]
"""
import argparse
import sys

CONFIGS = ("vta", "eco", "fast", "spare", "metal", "lite", "ecc", "ecc16")
# the base's folders sit at the top of the build folder
BASE_FOLDERS = {"flow", "synth", "own", "eq", "grade", "bench", "handoff", "handoff_logs", "clock_figures", "paths"}
KINDS = ("build", "signoff", "tmp")
MIB_PER_GB = 1024


def fail(message):
    print(f"FAIL disk: {message}")
    sys.exit(1)


def owner(folder):
    """The configuration and kind of a sampled folder, or None for the rest."""
    if folder.startswith("signoff/"):
        name = folder[len("signoff/"):]
        if name == "vta":
            return "vta", "signoff"
        name = name.removeprefix("vta-")
        for config in sorted(CONFIGS, key=len, reverse=True):
            if name == config or name.startswith(config + "_") or name.startswith(config + "-"):
                return config, "signoff"
        return None
    if folder in CONFIGS:
        return folder, "build"
    if folder in BASE_FOLDERS:
        return "vta", "build"
    return None


def read_samples(path):
    samples = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no samples: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        samples.setdefault(int(fields[0]), {})[fields[1]] = int(fields[2])
    if not samples:
        fail(f"{path} holds no sample")
    for time, sample in samples.items():
        if "df" not in sample:
            fail(f"{path}: the sample at {time} s has no df line")
    return samples


def mib(kib):
    return f"{kib / 1024:,.0f}"


def peaks(arguments):
    samples = read_samples(arguments.samples)
    times = sorted(samples)
    rows = {config: {"build": 0, "signoff": 0, "total": 0, "at": 0} for config in CONFIGS + ("other",)}
    for time in times:
        sums = {}
        for folder, kib in samples[time].items():
            if folder in ("df", "tmp", "signoff"):
                continue
            config, kind = owner(folder) or ("other", "build")
            sums.setdefault(config, {"build": 0, "signoff": 0})[kind] += kib
        for config, use in sums.items():
            row = rows[config]
            row["build"] = max(row["build"], use["build"])
            row["signoff"] = max(row["signoff"], use["signoff"])
            if use["build"] + use["signoff"] > row["total"]:
                row["total"] = use["build"] + use["signoff"]
                row["at"] = time
        for config in rows:
            use = sums.get(config, {"build": 0, "signoff": 0})
            rows[config]["end"] = use["build"] + use["signoff"]

    interval = (times[-1] - times[0]) / max(len(times) - 1, 1)
    wall = arguments.wall if arguments.wall is not None else times[-1]
    print(f"disk use of make signoff: {len(times)} samples, {interval:.0f} s apart, wall time "
          f"{wall // 3600} h {wall % 3600 // 60:02d} min ({wall:,} s)")
    print()
    print(f"{'configuration':<14}{'build MiB':>11}{'sign-off MiB':>14}{'total MiB':>11}{'at s':>8}{'end MiB':>10}")
    for config, row in rows.items():
        if config == "other" and row["total"] == 0:
            continue
        print(f"{config:<14}{mib(row['build']):>11}{mib(row['signoff']):>14}{mib(row['total']):>11}"
              f"{row['at']:>8,}{mib(row['end']):>10}")
    print()

    used = [(samples[time]["df"], time) for time in times]
    start = used[0][0]
    peak, peak_time = max(used)
    print(f"file system: {mib(start)} MiB used at the start, peak {mib(peak)} MiB "
          f"(+{mib(peak - start)} MiB) at {peak_time:,} s, {mib(used[-1][0])} MiB at the end")
    tmp = [samples[time]["tmp"] for time in times if "tmp" in samples[time]]
    if tmp:
        print(f"temporary folder: peak {mib(max(tmp))} MiB, {mib(max(tmp) - tmp[0])} MiB above the start")


def read_need(path, parts):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no need table: {error}")
    source = margin = sequence = None
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path}:{number}"
        if fields[0] == "source" and len(fields) > 1:
            source = " ".join(fields[1:])
        elif fields[0] == "margin" and len(fields) == 3 and fields[2] == "%" and fields[1].isdigit():
            margin = int(fields[1])
        elif fields[0] == "sequence" and len(fields) > 1:
            sequence = fields[1:]
        elif len(fields) == 5 and fields[1] in KINDS and fields[3].isdigit() and fields[4].isdigit():
            rows.append((where, fields[0], fields[2], fields[1], int(fields[3]), int(fields[4])))
        else:
            fail(f"{where}: unparsed line '{line}'")
    for name, value in (("source", source), ("margin", margin), ("sequence", sequence)):
        if value is None:
            fail(f"{path} has no {name} line")
    if sequence != parts:
        fail(f"{path} is for the sequence {' '.join(sequence)}, make signoff runs {' '.join(parts)}")
    for where, first, last, kind, peak, kept in rows:
        if first not in sequence or last not in sequence or sequence.index(last) < sequence.index(first):
            fail(f"{where}: {first} to {last} is not a span of the sequence")
        if kept > peak:
            fail(f"{where}: {kept} MiB kept of a {peak} MiB peak")
    for part in sequence:
        for kind in ("build", "signoff"):
            if not any(row[1] == part and row[3] == kind for row in rows):
                fail(f"{path} has no {kind} row for {part}")
    return source, margin, sequence, rows


def need(arguments):
    parts = arguments.parts.split()
    source, margin, sequence, rows = read_need(arguments.need_file, parts)
    if not arguments.free_kib.isdigit():
        fail(f"free space '{arguments.free_kib}' is not a number of KiB")
    free = int(arguments.free_kib) / 1024
    if arguments.jobs < 1:
        fail(f"{arguments.jobs} parts at a time")

    # each part at its peak, the parts that run side by side at once, and
    # what every part keeps after its cleanup
    print(f"{'part':<8}{'peak MiB':>10}{'kept MiB':>10}")
    peaks = {}
    kept = 0
    for part in sequence:
        peak = sum(row[4] for row in rows if row[1] == part)
        part_kept = sum(row[5] for row in rows if row[1] == part)
        peaks[part] = peak
        kept += peak if arguments.kept_all else part_kept
        print(f"{part:<8}{peak:>10,}{part_kept:>10,}")
    largest = sorted(peaks.values(), reverse=True)[:arguments.jobs]
    held = sum(largest) + kept
    needed = held * (100 + margin) / 100
    figures = f"need {needed / MIB_PER_GB:.1f} GB, free {free / MIB_PER_GB:.1f} GB"
    cleaned = "with nothing removed" if arguments.kept_all else "after each part's cleanup"
    basis = (f"the {len(largest)} largest part peaks side by side, {sum(largest):,} MiB, and {kept:,} MiB kept "
             f"{cleaned}, with {margin}% margin, from {source}")
    if free < needed:
        fail(f"{figures} ({basis})")
    print(f"disk: {figures} ({basis})")


def main():
    parser = argparse.ArgumentParser(description="disk use of make signoff")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("peaks", help="peaks by configuration from the samples of scripts/disk_watch.sh")
    command.add_argument("samples")
    command.add_argument("--wall", type=int)
    command.set_defaults(run=peaks)
    command = commands.add_parser("need", help="the need of the sequence against the free space")
    command.add_argument("need_file")
    command.add_argument("parts")
    command.add_argument("free_kib")
    command.add_argument("--kept-all", action="store_true", help="nothing is removed after the parts")
    command.add_argument("--jobs", type=int, default=1, help="parts that run side by side")
    command.set_defaults(run=need)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
