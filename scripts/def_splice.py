#!/usr/bin/env python3
"""Splice the nets of a metal-only change into the base DEF.

usage: def_splice.py BASE_DEF SCRATCH_DEF CHANGE OUT_DEF

CHANGE has a line 'reroute NET' for a net whose wire is replaced by the
scratch session's, and 'stub NET' for a net that keeps its wire and gains
new pins and the branch that the scratch session drew to them, its old wire
having been held there. Every other line of the base DEF
is copied as it is.
"""
import re
import sys


def read_nets(path):
    """Return the lines before NETS, the net entries by name in order, and the lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                sys.exit(f"def splice: unexpected line in NETS of {path}: {stripped[:60]}")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            name = current[0].split()[1]
            entries[name] = "".join(current)
            order.append(name)
            current = None
    if current is not None:
        sys.exit(f"def splice: unterminated net in {path}")
    return lines[:start], entries, order, lines[end:]


def blank_separated(path):
    """Whether the net entries of a DEF stand apart by blank lines."""
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif inside and line.rstrip().endswith(";"):
                return next(handle, "").strip() == ""
    return False


def split_entry(text):
    """Connections and the rest of a net entry."""
    match = re.search(r"\s\+ ", text)
    if match is None:
        sys.exit(f"def splice: no attributes in {text[:60]}")
    return text[:match.start()], text[match.start():]


def pins_of(connections):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)


def routing_of(rest):
    """The wire statements of an entry, each starting with NEW."""
    match = re.search(r"\+ ROUTED\s", rest)
    if match is None:
        return ""
    wire = rest[match.start():].rstrip()
    if not wire.endswith(";"):
        sys.exit("def splice: a wire does not end the entry")
    wire = wire[:-1].rstrip()
    return "NEW " + wire[len("+ ROUTED "):]


def statements(wire):
    """The statements of a wire, each as 'NEW ...' with single spaces."""
    parts = re.split(r"\s*\bNEW\s+", " " + wire)
    return ["NEW " + " ".join(part.split()) for part in parts if part.strip()]


def main():
    base_path, scratch_path, change_path, out_path = sys.argv[1:5]
    head, base, order, tail = read_nets(base_path)
    separator = "\n" if blank_separated(base_path) else ""
    _, scratch, scratch_order, _ = read_nets(scratch_path)

    changes = []
    with open(change_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("reroute", "stub") or len(fields) != 2:
                sys.exit(f"def splice: unparsed change line: {line.strip()}")
            changes.append(fields)
    if not changes:
        sys.exit("def splice: the change names no net")

    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    added = []
    for fields in changes:
        kind, name = fields[0], def_name(fields[1])
        if name not in scratch:
            sys.exit(f"def splice: {name} is not among the scratch session's nets")
        if kind == "reroute":
            if not routing_of(split_entry(scratch[name])[1]):
                sys.exit(f"def splice: {name} has no wire in the scratch session")
            if name not in base:
                added.append(name)
            base[name] = scratch[name]
            print(f"def splice: {name} routed anew")
            continue

        # a stub: the base entry with the new pins and the new wire appended
        if name not in base:
            sys.exit(f"def splice: stub net {name} is not in the base")
        connections, rest = split_entry(base[name])
        scratch_connections, scratch_rest = split_entry(scratch[name])
        old_pins = pins_of(connections)
        new_pins = [pin for pin in pins_of(scratch_connections) if pin not in old_pins and pin[0] != "PIN"]
        if not new_pins:
            sys.exit(f"def splice: stub net {name} gains no pin")
        added_wire = statements(routing_of(scratch_rest))
        if not added_wire:
            sys.exit(f"def splice: stub net {name} has no new wire")
        connections += "".join(f" ( {inst} {pin} )" for inst, pin in new_pins)
        body = rest.rstrip()
        if not body.endswith(";"):
            sys.exit(f"def splice: entry of {name} does not end with ;")
        body = body[:-1].rstrip()
        indent = re.match(r"\s*", rest.split("\n")[1] if "\n" in rest else "      ").group(0) or "      "
        wire = f"\n{indent}".join(added_wire)
        base[name] = f"{connections}{body}\n{indent}{wire} ;\n"
        print(f"def splice: {name} gains {' '.join(f'{inst}/{pin}' for inst, pin in new_pins)} and a stub")

    order.extend(added)
    with open(out_path, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(base[name] + separator)
        handle.writelines(tail)
    print(f"def splice: {len(changes)} nets changed, {len(added)} added, {len(order)} nets written")


if __name__ == "__main__":
    main()
