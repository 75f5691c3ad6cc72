#!/usr/bin/env python3
"""Compare the engines' port paths read through the views with flat timing.

usage: view_agreement.py ENGINE_SPEF HIER_DIR FLAT_DIR SESSION...

Each directory holds one table of flow/view_agreement.tcl a session,
SESSION.tsv (func-SS and so on). A setup or hold slack through an engine
pin that differs by more than the limit between the two readings fails,
and so does a path that one reading has and the other has not, unless the
path is kept for flat timing below. ENGINE_SPEF gives the engine's output
wires.
"""

import re
import sys

from merge_timing_views import port_resistance

LIMIT_PS = 3.0

# The clock-to-output arcs are written from the late reading, which the
# top's setup uses; the top's hold reads the same arc, derated early. Flat,
# the hold analysis takes the engine's early clock and data delays with the
# cells' smaller pin capacitances, so hold launched by an engine reads
# earlier there than through the view. Flat timing is the hold check of
# every path that the hierarchical reading starts at an engine's output,
# into the top or into the next engine.
KEPT_HOLD = "hold launched by an engine's clock-to-output arc, which the view holds late only"

# The view takes an output wire as a resistance between the driver and the
# top's load, which the top's delay calculation reads as a weaker driver;
# over about 0.6 kOhm (the long TX wires to the south edge) the
# hierarchical reading comes out up to 8 ps early or late against flat.
# Flat timing is the check of those paths.
WIRE_OHMS = 600.0
KEPT_WIRE = f"setup through an output whose engine wire is over {WIRE_OHMS:.0f} ohms"


GROUPS = [
    ("tx_ready", r"tx_ready$"),
    ("tx_*", r"tx_"),
    ("rx_*", r"rx_"),
    ("cfg_*", r"cfg_"),
    ("script_*", r"script_"),
    ("stat_*", r"stat_"),
    ("evt_*", r"evt_"),
    ("scan_*", r"scan_"),
    ("core_rst_n", r"core_rst_n$"),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    return "other"


def kept(check, start, ohms):
    if check == "hold" and re.match(r"u_engine_\d+/", start):
        return KEPT_HOLD
    if check == "setup" and ohms > WIRE_OHMS:
        return KEPT_WIRE
    return None


def read_table(path, reading, session):
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise SystemExit(f"FAIL view agreement {session}: {error}")
    mode, corner = session.split("-")
    if not lines or lines[0] != f"# {reading} {mode} {corner}":
        raise SystemExit(f"FAIL view agreement {session}: {path} is not a {reading} table of {mode} {corner}")
    rows = {}
    count = None
    for number, line in enumerate(lines[2:], 3):
        if not line:
            continue
        match = re.match(r"# end (\d+) pins$", line)
        if match:
            count = int(match.group(1))
            continue
        fields = line.split("\t")
        if len(fields) != 9 or fields[2] not in ("input", "output"):
            raise SystemExit(f"FAIL view agreement {session}: {path}:{number} unparsed: '{line[:60]}'")
        slacks = {}
        for check, text in (("setup", fields[3]), ("hold", fields[4])):
            if text == "-":
                slacks[check] = None
                continue
            try:
                slacks[check] = float(text)
            except ValueError:
                raise SystemExit(f"FAIL view agreement {session}: {path}:{number} slack '{text}'")
        rows[(fields[0], fields[1])] = (fields[2], slacks, fields[5:])
    if count is None or count != len(rows) or count == 0:
        raise SystemExit(f"FAIL view agreement {session}: {path} is cut short ({len(rows)} pins, end line {count})")
    return rows


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: view_agreement.py ENGINE_SPEF HIER_DIR FLAT_DIR SESSION...")
    spef, hier_dir, flat_dir, sessions = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        wires = port_resistance(spef)
    except OSError as error:
        raise SystemExit(f"FAIL view agreement: {error}")
    if not wires:
        raise SystemExit(f"FAIL view agreement: {spef} gives no output wire")
    failed = []
    kept_paths = {}
    compared = 0
    worst = {}
    for session in sessions:
        hier = read_table(f"{hier_dir}/{session}.tsv", "hier", session)
        flat = read_table(f"{flat_dir}/{session}.tsv", "flat", session)
        for key in sorted(set(hier) | set(flat)):
            engine, pin = key
            if key not in hier or key not in flat:
                failed.append(f"{session} {engine}/{pin}: read in one reading only")
                continue
            starts = {"setup": hier[key][2][0], "hold": hier[key][2][2]}
            for check in ("setup", "hold"):
                ours, theirs = hier[key][1][check], flat[key][1][check]
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    failed.append(f"{session} {engine}/{pin} {check}: a path in the "
                                  f"{'flat' if ours is None else 'hierarchical'} reading only")
                    continue
                compared += 1
                difference = ours - theirs
                ohms = wires.get(pin, 0.0) if hier[key][0] == "output" else 0.0
                reason = kept(check, starts[check], ohms)
                entry = (group_of(pin), check, session, reason is not None)
                previous = worst.get(entry)
                if previous is None or abs(difference) > abs(previous[0]):
                    worst[entry] = (difference, f"{engine}/{pin}")
                if abs(difference) <= LIMIT_PS:
                    continue
                if reason is not None:
                    kept_paths.setdefault(reason, []).append(abs(difference))
                    continue
                failed.append(f"{session} {engine}/{pin} {check}: hierarchical {ours:.1f} ps, "
                              f"flat {theirs:.1f} ps, {difference:+.1f} ps")

    # Worst difference, hierarchical minus flat, by pin group
    print("Hierarchical minus flat slack (ps), worst by pin group; * marks the paths kept for flat timing")
    print("\t".join(["group", "check"] + sessions))
    for group, _ in GROUPS + [("other", None)]:
        for check, held in (("setup", False), ("setup", True), ("hold", False), ("hold", True)):
            cells = []
            for session in sessions:
                entry = worst.get((group, check, session, held))
                cells.append("-" if entry is None else f"{entry[0]:+.1f}")
            if any(cell != "-" for cell in cells):
                print("\t".join([group, check + ("*" if held else "")] + cells))
    for reason, differences in kept_paths.items():
        print(f"KEPT {len(differences)} paths up to {max(differences):.1f} ps: {reason}")
    for line in failed:
        print(f"FAIL {line}")
    print(f"view_agreement: {compared} port paths in {len(sessions)} sessions, "
          f"{sum(len(values) for values in kept_paths.values())} kept for flat timing, "
          f"{len(failed)} beyond {LIMIT_PS:.0f} ps or unmatched")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
