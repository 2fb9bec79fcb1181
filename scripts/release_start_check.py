#!/usr/bin/env python3
"""Compare a rebuilt layout with the release that it must equal.

usage: release_start_check.py record MANIFEST DEF GDS > LAYOUT_SHA256
       release_start_check.py check MANIFEST LAYOUT_SHA256 DEF GDS NETLIST
       release_start_check.py view MANIFEST NAME FILE
       release_start_check.py sdc MANIFEST NAME FILE

record reads the release's own DEF and GDS, after holding the GDS to the
hand-off manifest's SHA-256, and writes the DEF's SHA-256 and that of the
GDS records with the dates of BGNLIB and BGNSTR left out. check holds a
rebuilt netlist to the manifest, the DEF to the recorded hash, and the GDS to
the manifest or else, record by record, to the recorded hash without dates.
view holds one file to the manifest's hash of the view NAME. sdc does the
same for a hand-off SDC of the 800 MHz grade written since the grades
share the constraints, with its period lines put back as release 1.2 wrote
them: the line that sets VTA_CORE_PERIOD to 1250 and the block that reads it.
"""
import hashlib
import re
import struct
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def undated_sha256(path):
    """SHA-256 of the GDS records, with the dates left out, and the number of dated records."""
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"FAIL {path}: record header cut at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"FAIL {path}: bad record length {length} at byte {offset}")
        if record in DATED:
            digest.update(data[offset:offset + 4])
            dated += 1
        else:
            digest.update(data[offset:offset + length])
        offset += length
    return digest.hexdigest(), dated


def manifest_hashes(path):
    hashes = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2 and len(fields[-1]) == 64:
                hashes[fields[0]] = fields[-1]
    for name in ("vta.gds", "vta.v"):
        if name not in hashes:
            raise SystemExit(f"FAIL {path} has no {name}")
    return hashes


def record(manifest, def_path, gds_path):
    hashes = manifest_hashes(manifest)
    if sha256(gds_path) != hashes["vta.gds"]:
        raise SystemExit(f"FAIL {gds_path} is not the GDS of {manifest}")
    print(f"{sha256(def_path)}  vta_final.def")
    print(f"{undated_sha256(gds_path)[0]}  vta.gds without dates")


def check(manifest, layout_sha, def_path, gds_path, netlist_path):
    hashes = manifest_hashes(manifest)
    with open(layout_sha) as stream:
        recorded = {line.split(None, 1)[1].strip(): line.split()[0] for line in stream if line.strip()}
    failures = 0

    def judge(name, built, reference, note=""):
        nonlocal failures
        same = built == reference
        failures += not same
        print(f"{name:8s} {'equal' if same else 'FAIL differs'}{note}: {built} against {reference}")

    judge("netlist", sha256(netlist_path), hashes["vta.v"])
    judge("def", sha256(def_path), recorded["vta_final.def"])
    built = sha256(gds_path)
    if built == hashes["vta.gds"]:
        judge("gds", built, hashes["vta.gds"])
    else:
        undated, dated = undated_sha256(gds_path)
        judge("gds", undated, recorded["vta.gds without dates"], f" with the dates of {dated} records left out")
    print("release start: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


PERIOD_LINE = "set VTA_CORE_PERIOD 1250\n"
PERIOD_BLOCK = re.compile(r"# the func period of clk_core is the grade's.*?\nset core_period \[expr \{\$vta_mode eq \"func\" \? \$func_period : 10000\}\]\n", re.S)
RELEASE_1_2_PERIOD = 'set core_period [expr {$vta_mode eq "func" ? 1250 : 10000}]\n'


def sdc_as_release_1_2(path):
    text = open(path).read()
    if text.count(PERIOD_LINE) != 1 or len(PERIOD_BLOCK.findall(text)) != 1:
        sys.exit(f"FAIL {path} does not hold the 800 MHz period lines exactly once")
    text = text.replace(PERIOD_LINE, "")
    return PERIOD_BLOCK.sub(lambda match: RELEASE_1_2_PERIOD, text)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "record":
        record(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    elif len(sys.argv) == 5 and sys.argv[1] == "view":
        manifest, name, path = sys.argv[2:]
        hashes = manifest_hashes(manifest)
        if name not in hashes:
            sys.exit(f"FAIL {manifest} has no {name}")
        same = sha256(path) == hashes[name]
        print(f"{name} {'equal' if same else 'FAIL differs'}: {sha256(path)} against {hashes[name]}")
        sys.exit(0 if same else 1)
    elif len(sys.argv) == 5 and sys.argv[1] == "sdc":
        manifest, name, path = sys.argv[2:]
        hashes = manifest_hashes(manifest)
        if name not in hashes:
            sys.exit(f"FAIL {manifest} has no {name}")
        digest = hashlib.sha256(sdc_as_release_1_2(path).encode()).hexdigest()
        same = digest == hashes[name]
        print(f"{name} {'equal but for the period lines' if same else 'FAIL differs'}: {digest} against {hashes[name]}")
        sys.exit(0 if same else 1)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
