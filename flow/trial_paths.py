#!/usr/bin/env python3
"""Report of a trial timing run: slack by clock, the worst setup paths and their causes."""

import argparse
import csv
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

WORST_PATH_COUNT = 20
SRAM_MASTER = "fakeregfile_128x64"
FANOUT_LIMIT = 16
FANOUT_SHARE = 0.20
WIRE_SHARE = 0.30
CAUSES = ("SRAM access", "port budget", "fan-out", "wire", "logic depth")
CLOCKS = ("core_clk", "cap_clk", "cfg_clk")
SESSIONS = (("setup", "SS"), ("hold", "TT"), ("hold", "FF"))

CAUSE_RULE = (f"SRAM access if the path starts at an output pin of {SRAM_MASTER}; port budget if it starts or "
              f"ends at a port; fan-out if one net with fan-out above {FANOUT_LIMIT} carries {FANOUT_SHARE:.0%} "
              f"or more of the data-path delay (its driver's delay and its wire); wire if wires carry more than "
              f"{WIRE_SHARE:.0%} of it; logic depth otherwise. The first rule that holds gives the cause.")

PIN_ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_ROW = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


class ParseError(Exception):
    pass


def unit_of(endpoint, is_port):
    if is_port:
        return "port"
    instance = endpoint.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def parse_path(lines, where):
    """One path of a full report, from its Startpoint line to its slack."""
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)(.*?)^Endpoint:", text, re.S | re.M)
    end = re.search(r"^Endpoint: (\S+)(.*?)^Path Group:", text, re.S | re.M)
    slack = next((SLACK_ROW.match(line) for line in lines if SLACK_ROW.match(line)), None)
    if not (start and end and slack):
        raise ParseError(f"{where}: no startpoint, endpoint or slack")
    start_port = "input port" in start.group(2)
    end_port = "output port" in end.group(2)
    clock = re.search(r"clocked by (\S+?)\)", end.group(2))

    # Arrival rows: drivers carry fan-out, cap, slew, delay and time; loads carry slew, delay and time
    rows = []
    for line in lines:
        if "data arrival time" in line:
            break
        match = PIN_ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            if len(numbers) not in (3, 5):
                raise ParseError(f"{where}: row with {len(numbers)} figures: {line.strip()}")
            rows.append({"pin": match.group(3), "cell": match.group(4), "driver": len(numbers) == 5,
                         "fanout": int(numbers[0]) if len(numbers) == 5 else 0, "delay": numbers[-2]})

    # The data path starts at the startpoint's driver row: the port itself, or the launching
    # register's or SRAM's output, past any clock pins
    launch = next((index for index, row in enumerate(rows) if row["driver"] and
                   (row["pin"] == start.group(1) if start_port else row["pin"].rsplit("/", 1)[0] == start.group(1))),
                  None)
    if launch is None or rows[-1]["driver"]:
        raise ParseError(f"{where}: no launch row for {start.group(1)} or no endpoint row")
    data = rows[launch:]
    cell_delay = sum(row["delay"] for row in data if row["driver"])
    wire_delay = sum(row["delay"] for row in data if not row["driver"])
    path_delay = cell_delay + wire_delay
    if path_delay <= 0:
        raise ParseError(f"{where}: data path from {start.group(1)} has no delay")

    # Each net carries its driver's delay and the wire to the next pin on the path
    net_delays = []
    for index, row in enumerate(data):
        if row["driver"]:
            wire = data[index + 1]["delay"] if index + 1 < len(data) and not data[index + 1]["driver"] else 0.0
            net_delays.append((row["fanout"], row["delay"] + wire))
    levels = len({row["pin"].rsplit("/", 1)[0] for row in data[1:] if row["driver"]})
    wire_share = wire_delay / path_delay
    heavy_net = any(fanout > FANOUT_LIMIT and delay >= FANOUT_SHARE * path_delay for fanout, delay in net_delays)

    if data[0]["cell"] == SRAM_MASTER:
        cause = "SRAM access"
    elif start_port or end_port:
        cause = "port budget"
    elif heavy_net:
        cause = "fan-out"
    elif wire_share > WIRE_SHARE:
        cause = "wire"
    else:
        cause = "logic depth"

    endpoint = rows[-1]["pin"]
    return {
        "startpoint": start.group(1), "endpoint": endpoint, "clock": clock.group(1) if clock else "none",
        "unit": unit_of(endpoint, end_port), "slack": float(slack.group(1)), "levels": levels,
        "wire_share": wire_share, "fanout": max(fanout for fanout, _ in net_delays), "cause": cause,
    }


def read_paths(path):
    """Worst path of each endpoint in a report, sorted by slack."""
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    blocks, block = [], None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
            blocks.append(block)
        elif block is not None:
            block.append(line)
    worst = {}
    for number, lines in enumerate(blocks, 1):
        found = parse_path(lines, f"{path.name} path {number}")
        if found["endpoint"] not in worst or found["slack"] < worst[found["endpoint"]]["slack"]:
            worst[found["endpoint"]] = found
    return sorted(worst.values(), key=lambda found: found["slack"])


def read_session(folder, check, corner):
    table = folder / f"{corner}.csv"
    if not table.is_file():
        raise ParseError(f"{table}: missing, so the {corner} session did not finish")
    rows = [row for row in csv.DictReader(table.open()) if row["check"] == check]
    clocks = [row["clock"] for row in rows]
    if clocks != [*CLOCKS, "all"]:
        raise ParseError(f"{table}: {check} rows for {clocks}, expected {[*CLOCKS, 'all']}")
    total = rows[-1]
    if sum(int(row["failing_endpoints"]) for row in rows[:-1]) != int(total["failing_endpoints"]):
        raise ParseError(f"{table}: {check} failing endpoints by clock do not add up to the "
                         f"{total['failing_endpoints']} of the whole design")
    return rows


def read_record(folder):
    """What the sessions timed, which must be the same database and constraints at every corner."""
    records = {}
    for _, corner in SESSIONS:
        record = {}
        for line in (folder / f"{corner}.source").read_text().splitlines():
            key, _, value = line.partition(" ")
            record.setdefault(key, []).append(value)
        records[corner] = record
    for corner, record in records.items():
        for key in ("database", "constraints", "period"):
            if record.get(key) != records["SS"].get(key):
                raise ParseError(f"the {corner} session timed another {key} than the SS session: {record.get(key)}")
    return records["SS"]


def write_csv(path, header, rows):
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def text_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths], *rows]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        sessions = {(check, corner): read_session(args.sessions, check, corner) for check, corner in SESSIONS}
        record = read_record(args.sessions)
        worst = read_paths(args.sessions / "worst_paths.rpt")[:WORST_PATH_COUNT]
        failing = [found for found in read_paths(args.sessions / "failing_paths.rpt") if found["slack"] < 0]
    except (ParseError, OSError) as error:
        sys.exit(f"trial report: FAIL {error}")

    setup = sessions[("setup", "SS")]
    expected = int(setup[-1]["failing_endpoints"])
    problems = []
    if len(failing) != expected:
        problems.append(f"{len(failing)} failing endpoints parsed from failing_paths.rpt, the timer counts {expected}")
    if not worst:
        problems.append("no worst paths")
    if problems:
        sys.exit("\n".join(f"trial report: FAIL {problem}" for problem in problems))

    # Tables
    clock_header = ["clock", "WNS (ps)", "TNS (ps)", "failing endpoints"]
    setup_rows = [[row["clock"], row["wns_ps"], row["tns_ps"], row["failing_endpoints"]] for row in setup]
    hold_header = ["corner", *clock_header]
    hold_rows = [[corner, row["clock"], row["wns_ps"], row["tns_ps"], row["failing_endpoints"]]
                 for check, corner in SESSIONS if check == "hold" for row in sessions[(check, corner)]]
    path_header = ["rank", "slack (ps)", "clock", "unit", "levels", "wire share", "largest fan-out", "cause",
                   "startpoint", "endpoint"]
    path_rows = [[rank, f"{found['slack']:.1f}", found["clock"], found["unit"], found["levels"],
                  f"{found['wire_share']:.0%}", found["fanout"], found["cause"], found["startpoint"], found["endpoint"]]
                 for rank, found in enumerate(worst, 1)]

    units = {}
    for found in failing:
        units.setdefault(found["unit"], []).append(found)
    unit_header = ["unit", "failing endpoints", "WNS (ps)", "TNS (ps)", "most common cause"]
    unit_rows = []
    for unit, members in sorted(units.items(), key=lambda item: min(found["slack"] for found in item[1])):
        causes = Counter(found["cause"] for found in members)
        common = max(CAUSES, key=lambda cause: (causes[cause], -CAUSES.index(cause)))
        unit_rows.append([unit, len(members), f"{min(found['slack'] for found in members):.1f}",
                          f"{sum(found['slack'] for found in members):.1f}", f"{common} ({causes[common]})"])

    args.out.mkdir(parents=True, exist_ok=True)
    write_csv(args.out / "setup_by_clock.csv", clock_header, setup_rows)
    write_csv(args.out / "worst_paths.csv", path_header, path_rows)
    write_csv(args.out / "failing_by_unit.csv", unit_header, unit_rows)
    write_csv(args.out / "hold_by_clock.csv", hold_header, hold_rows)

    periods = ", ".join(f"{clock} {float(value):g} ps" for clock, value in
                        (line.split() for line in record.get("period", [])))
    unit_section = (text_table(unit_header, unit_rows) if unit_rows
                    else "No endpoint fails setup at SS, so no unit is listed.")
    report = f"""Trial timing at {periods}

Database     {record['database'][0]}
Constraints  {record['constraints'][0]}
Parasitics   {record['parasitics'][0]}
Setup at SS, hold at TT and FF, each corner in a session of its own, with 5% early and late
derates and 10% on the SRAMs. Clocks are ideal, so no skew or insertion delay is in the figures.

Setup at SS by capture clock
{text_table(clock_header, setup_rows)}

Worst {len(worst)} setup paths at SS, one per endpoint
{text_table(path_header, path_rows)}

Failing setup endpoints at SS by unit
{unit_section}

Hold by capture clock
{text_table(hold_header, hold_rows)}

{textwrap.fill("Causes: " + CAUSE_RULE, 100, break_on_hyphens=False)}

Units are the first name component of the endpoint, "port" for an output port and "top" for a cell
of the top level. Levels count the cells between the launch point and the endpoint, and the wire
share is the wires' part of the data-path delay. Hold is timed before the hold repair, which the
flow makes after the clock trees.
"""
    (args.out / "trial_report.txt").write_text(report)

    total = setup[-1]
    print(f"Trial report: setup WNS {total['wns_ps']} ps, TNS {total['tns_ps']} ps, {total['failing_endpoints']} "
          f"failing endpoints at SS; {len(unit_rows)} units; report in {args.out / 'trial_report.txt'}")


if __name__ == "__main__":
    main()
