# Hand-off port slacks against the sign-off run's

import argparse
import sys

TOLERANCE_NS = 0.005


# Stop at a file that cannot be read
class Unreadable(Exception):
    pass


# Read the sign-off run's slacks and ports
def read_signoff(path):
    rows = []
    ports = set()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 2 or not fields[1]:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                ports.add(fields[1])
            elif fields[0] == "slack":
                try:
                    side, role, at_port, slack, end, start = fields[1:]
                    row = (side, role, at_port == "1", float(slack), end, start)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                if side not in ("max", "min") or at_port not in ("0", "1") or not end or not start:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                rows.append(row)
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unreadable(f"{path} has no end row, so the sign-off run did not finish it")
    if not ports or not rows:
        raise Unreadable(f"{path} lists no ports or no slacks")
    return rows, ports


# Keep the rows that start or end at a port
def port_rows(rows, ports):
    return [row for row in rows if row[2] or row[5] in ports]


# Read the hand-off session's messages, ports and slacks
def read_session(path):
    messages, states, paths, timed = [], {}, [], {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "message":
                    messages.append((fields[1], fields[2]))
                elif fields[0] == "port":
                    name, direction, state = fields[1:]
                    if state not in ("clock", "constant", "free"):
                        raise ValueError
                    states[name] = state
                elif fields[0] == "path":
                    side, role, slack, end, start = fields[1:]
                    if side not in ("max", "min"):
                        raise ValueError
                    paths.append((side, role, float(slack), end, start))
                elif fields[0] == "timed":
                    timed[fields[1]] = int(fields[2])
                elif fields[0] == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path} has no end row, so the timing session stopped early")
    return messages, states, paths, timed


# List the sign-off port paths for the session
def write_pairs(arguments):
    rows, ports = read_signoff(arguments.signoff)
    with open(arguments.pairs, "w") as handle:
        for side, _role, _at_port, _slack, end, start in port_rows(rows, ports):
            handle.write(f"{side}\t{start}\t{end}\n")


# Compare the session with the sign-off run
def compare(arguments):
    faults = []
    summary = []
    try:
        rows, ports = read_signoff(arguments.signoff)
        messages, states, paths, timed = read_session(arguments.session)
    except (Unreadable, OSError) as fault:
        faults.append(f"cannot read: {fault}")
        return summary, faults

    # Fail on any message
    by_stage = {}
    for stage, text in messages:
        by_stage.setdefault(stage, []).append(text)
    for stage in ("liberty", "netlist", "parasitics", "constraints"):
        lines = by_stage.get(stage, [])
        summary.append(f"messages {stage} {len(lines)}")
        if stage == "constraints":
            faults.extend(f"constraints: {text}" for text in lines)
        elif lines:
            faults.append(f"{stage}: {len(lines)} messages, the first: {lines[0]}")

    # Compare each sign-off port row
    session = {}
    for side, role, slack, end, start in paths:
        key = (side, role, start, end)
        session[key] = min(slack, session.get(key, slack))
    compared = 0
    largest = (0.0, None)
    for side, role, _at_port, slack, end, start in port_rows(rows, ports):
        key = (side, role, start, end)
        if key not in session:
            faults.append(f"no {side} {role} path from {start} to {end}, sign-off {slack:+.6f} ns")
            continue
        compared += 1
        difference = session[key] - slack
        if abs(difference) > abs(largest[0]):
            largest = (difference, key)
        if abs(difference) > TOLERANCE_NS:
            faults.append(f"{side} {role} from {start} to {end}: {session[key]:+.6f} ns against sign-off "
                          f"{slack:+.6f} ns, {difference * 1000:+.1f} ps")
    if compared == 0:
        faults.append("no sign-off port row was compared")
    summary.append(f"sign-off port rows {len(port_rows(rows, ports))}, compared {compared}, largest difference "
                   f"{abs(largest[0]) * 1000:.3f} ps" +
                   (f" ({largest[1][0]} {largest[1][1]} from {largest[1][2]} to {largest[1][3]})" if largest[1] else ""))

    # Hold the session's port paths to sign-off's worst at each end
    worst = {}
    for side, role, _at_port, slack, end, _start in rows:
        key = (side, role, end)
        worst[key] = min(slack, worst.get(key, slack))
    checked = set()
    for side, role, slack, end, start in paths:
        if start not in states and end not in states:
            continue
        checked.add((side, role, start, end))
        if (side, role, end) not in worst:
            faults.append(f"{side} {role} from {start} to {end} is timed here, {slack:+.6f} ns, and not in sign-off")
        elif slack < worst[(side, role, end)] - TOLERANCE_NS:
            faults.append(f"{side} {role} from {start} to {end}: {slack:+.6f} ns, worse than sign-off's worst "
                          f"{worst[(side, role, end)]:+.6f} ns at that end")
    summary.append(f"session port paths {len(checked)}, each held to sign-off's worst slack at its end")

    # Check each free port for a path
    counts = {state: sum(1 for value in states.values() if value == state) for state in ("clock", "constant", "free")}
    untimed = sorted(name for name, state in states.items() if state == "free" and timed.get(name, 0) == 0)
    summary.append(f"ports {len(states)}, clocks {counts['clock']}, held by case analysis {counts['constant']}, "
                   f"free {counts['free']}, without a timed path {len(untimed)}")
    for name in untimed:
        faults.append(f"port {name} has no timed path")
    missing = sorted(ports - set(states))
    for name in missing:
        faults.append(f"sign-off port {name} is not in the netlist")
    return summary, faults


# Compare, or list the sign-off port paths
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--pairs")
    parser.add_argument("--session")
    parser.add_argument("--report")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    # List the sign-off port paths
    if arguments.pairs:
        try:
            write_pairs(arguments)
        except (Unreadable, OSError) as fault:
            sys.exit(f"port slacks: FAIL cannot read: {fault}")
        return

    # Compare and write the report
    summary, faults = compare(arguments)
    with open(arguments.report, "w") as handle:
        handle.write(f"{arguments.title}\n")
        for line in summary:
            handle.write(line + "\n")
        handle.write(f"faults {len(faults)}\n")
        for fault in faults:
            handle.write(fault + "\n")
    for line in summary:
        print(f"port slacks: {arguments.title}: {line}")
    for fault in faults:
        print(f"port slacks: FAIL {fault}")
    if faults:
        sys.exit(f"port slacks: {arguments.title}: {len(faults)} faults")
    print(f"port slacks: {arguments.title} passed")


main()
