"""Hold cells by cause over every mode and corner, from one file per timing session"""

import argparse
import os
import sys

LIMIT_PCT = 8.0
CAUSES = ["cross-domain", "sram", "scan", "port", "register", "untimed", "spare"]
UNTIMED_CAUSES = ("untimed", "spare")
MEANINGS = {
    "cross-domain": "launch and capture clocks differ",
    "sram": "starts or ends at an SRAM pin",
    "scan": "ends at a scan input (SI) or a lockup latch",
    "port": "starts at an input or ends at an output of the block",
    "register": "between registers of one clock",
    "untimed": "on no timed hold path in any session",
    "spare": "idle spare hold cell of an ECO group, its input on a tie net",
}


class SessionError(Exception):
    pass


def read_session(path, mode, corner):
    if not os.path.isfile(path):
        raise SessionError(f"no result from the {mode} {corner} session, log in {path[:-4]}.log")
    with open(path) as handle:
        lines = handle.read().splitlines()
    session = {"cells": {}}
    header = ["session", "database", "parasitics", "cell_area", "spare_area", "used_spares"]
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"line {number} of {path}"
        if ended:
            raise SessionError(f"unparsed {where} after its end: {line!r}")
        if number <= len(header):
            if not words or words[0] != header[number - 1]:
                raise SessionError(f"unparsed {where}, expected {header[number - 1]}: {line!r}")
            session[words[0]] = line[len(words[0]):].strip()
            continue
        if words[:1] == ["cell"] and len(words) == 6:
            name, slack, cause, master, area = words[1:]
            if cause not in CAUSES or name in session["cells"]:
                raise SessionError(f"unparsed {where}: {line!r}")
            try:
                slack = None if slack == "-" else float(slack)
                area = float(area)
            except ValueError:
                raise SessionError(f"unparsed {where}: {line!r}")
            if (slack is None) != (cause in UNTIMED_CAUSES):
                raise SessionError(f"unparsed {where}: {line!r}")
            session["cells"][name] = (slack, cause, master, area)
        elif words[:1] == ["end"] and len(words) == 2 and words[1].isdigit():
            if int(words[1]) != len(session["cells"]):
                raise SessionError(f"{path} ends at {words[1]} cells but lists {len(session['cells'])}")
            ended = True
        else:
            raise SessionError(f"unparsed {where}: {line!r}")
    if not ended:
        raise SessionError(f"{path} has no end line, so its session stopped early")
    if session["session"] != f"{mode} {corner}":
        raise SessionError(f"{path} holds session {session['session']}, not {mode} {corner}")
    try:
        session["cell_area"] = float(session["cell_area"])
        session["spare_area"] = float(session["spare_area"])
        count, area = session["used_spares"].split()
        session["used_spares"] = (int(count), float(area))
    except ValueError:
        raise SessionError(f"unparsed header of {path}")
    return session


def merge(sessions, database):
    first = sessions[0][2]
    for mode, corner, session in sessions:
        if os.path.realpath(session["database"]) != os.path.realpath(database):
            raise SessionError(f"the {mode} {corner} session read {session['database']}, not {database}")
        for area in ("cell_area", "spare_area"):
            if abs(session[area] - first[area]) > 1e-3:
                raise SessionError(f"the {mode} {corner} session gives another standard-cell or spare area")
        if session["used_spares"][0] != first["used_spares"][0]:
            raise SessionError(f"the {mode} {corner} session counts other used spares than the first")
        cells = {name: (found[1] == "spare",) + found[2:] for name, found in session["cells"].items()}
        if cells != {name: (found[1] == "spare",) + found[2:] for name, found in first["cells"].items()}:
            raise SessionError(f"the {mode} {corner} session lists other hold cells than the first")
    if not any(found[1] != "spare" for found in first["cells"].values()):
        raise SessionError(f"no hold cells in {database}, so hold repair has not run")

    # Worst slack over the sessions, the earlier session on a tie
    worst = {}
    for mode, corner, session in sessions:
        for name, (slack, cause, master, area) in session["cells"].items():
            if slack is None:
                continue
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, cause, f"{mode} {corner}")
    merged = {}
    for name, (_, first_cause, master, area) in first["cells"].items():
        slack, cause, source = worst.get(name, (None, "spare" if first_cause == "spare" else "untimed", None))
        merged[name] = (slack, cause, source, master, area)
    return merged


def table_lines(merged, cell_area, spare_area, used_spares):
    """Rows by cause, with each share over the functional cells (idle spares left out of both the
    hold cells and the area) and over all cells (idle spare hold cells counted as hold cells).
    Spares that an ECO connected are functional cells, and its spare hold cells sit in the rows of
    their causes."""
    count = {cause: 0 for cause in CAUSES}
    area = {cause: 0.0 for cause in CAUSES}
    for _, cause, _, _, cell in merged.values():
        count[cause] += 1
        area[cause] += cell
    functional_area = cell_area - spare_area
    lines = [f"{'cause':<13} {'count':>7} {'area_um2':>10} {'functional_pct':>14} {'all_cells_pct':>13}"]
    for cause in CAUSES:
        functional = "-" if cause == "spare" else f"{100 * area[cause] / functional_area:.2f}"
        lines.append(f"{cause:<13} {count[cause]:>7} {area[cause]:>10.2f} {functional:>14} "
                     f"{100 * area[cause] / cell_area:>13.2f}")
    functional_count = len(merged) - count["spare"]
    functional_hold = sum(area.values()) - area["spare"]
    all_hold = sum(area.values())
    shares = {"functional": 100 * functional_hold / functional_area, "all cells": 100 * all_hold / cell_area}
    lines.append(f"{'functional':<13} {functional_count:>7} {functional_hold:>10.2f} {shares['functional']:>14.2f} "
                 f"{'-':>13}  (limit under {LIMIT_PCT:.0f}%)")
    lines.append(f"{'all cells':<13} {len(merged):>7} {all_hold:>10.2f} {'-':>14} {shares['all cells']:>13.2f}  "
                 f"(limit under {LIMIT_PCT:.0f}%)")
    lines.append(f"Standard-cell area {cell_area:.2f} um2 (logic cells and ties, without taps, fill and decaps), "
                 f"functional {functional_area:.2f} um2 without {spare_area:.2f} um2 of idle spare cells")
    used_hold = sorted(name for name, found in merged.items() if name.startswith("spare_") and found[1] != "spare")
    lines.append(f"Used spare cells {used_spares[0]}, {used_spares[1]:.2f} um2, counted as functional cells; "
                 f"{len(used_hold)} of them hold cells, counted under their causes{': ' if used_hold else ''}"
                 f"{' '.join(used_hold)}")
    totals = {"functional": (functional_count, functional_hold), "all cells": (len(merged), all_hold)}
    return lines, totals, shares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True)
    parser.add_argument("--folder", required=True, help="session files MODE-CORNER.txt")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    database = os.path.abspath(args.database)
    for path in (args.report, args.table):
        if os.path.exists(path):
            os.remove(path)

    try:
        sessions = []
        for mode in args.modes.split():
            for corner in args.corners.split():
                path = os.path.join(args.folder, f"{mode}-{corner}.txt")
                sessions.append((mode, corner, read_session(path, mode, corner)))
        if not sessions:
            raise SessionError("no mode or corner given")
        merged = merge(sessions, database)
    except SessionError as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    cell_area = sessions[0][2]["cell_area"]
    lines, totals, shares = table_lines(merged, cell_area, sessions[0][2]["spare_area"], sessions[0][2]["used_spares"])
    modes = " and ".join(args.modes.split())
    corners = ", ".join(args.corners.split())
    title = f"Hold cells by cause of their worst hold path over modes {modes} at corners {corners}"

    # Sessions and where each cell finds its worst path
    chosen = {}
    for _, _, source, _, _ in merged.values():
        if source is not None:
            chosen[source] = chosen.get(source, 0) + 1
    session_lines = [f"{'mode':<6} {'corner':<6} {'timed':>6} {'worst_ps':>9} {'chosen':>7}  parasitics"]
    for mode, corner, session in sessions:
        slacks = [found[0] for found in session["cells"].values() if found[0] is not None]
        worst = f"{min(slacks):9.1f}" if slacks else f"{'-':>9}"
        session_lines.append(f"{mode:<6} {corner:<6} {len(slacks):>6} {worst} "
                             f"{chosen.get(f'{mode} {corner}', 0):>7}  {session['parasitics']}")

    masters = {}
    for _, _, _, master, _ in merged.values():
        masters[master] = masters.get(master, 0) + 1
    master_line = ", ".join(f"{name} {masters[name]}" for name in sorted(masters))

    script = "scripts/" + os.path.basename(__file__)
    with open(args.table, "w") as handle:
        handle.write(f"Generated by {script} from {database}\n")
        handle.write(title + "\n")
        handle.write("\n".join(lines) + "\n")

    report = [title, f"Database {database}", ""] + lines + [""]
    report += [f"  {cause:<13} {MEANINGS[cause]}" for cause in CAUSES] + [""]
    report += ["Sessions (timed: hold cells on a timed hold path, chosen: cells whose worst path is there)"]
    report += session_lines + [""]
    report += [f"Hold cells by master: {master_line}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    verdict = "PASS" if max(shares.values()) < LIMIT_PCT else "FAIL"
    (functional_count, functional_area), (all_count, all_area) = totals["functional"], totals["all cells"]
    print(f"{verdict} hold buffers: {functional_count} cells, {functional_area:.2f} um2, {shares['functional']:.2f}% "
          f"of standard-cell area without idle spares, and {all_count} cells, {all_area:.2f} um2, "
          f"{shares['all cells']:.2f}% with them (limit under {LIMIT_PCT:.0f}% each)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
