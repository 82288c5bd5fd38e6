#!/usr/bin/env python3
"""Wire correlation: estimated against extracted parasitics, net by net."""

import argparse
import collections
import math
import re
import statistics
import sys

ESCAPE = re.compile(r"\\(.)")


def plain(name):
    return ESCAPE.sub(r"\1", name)


# SPEF parsing
def read_spef(path):
    """Return {net: (total R ohm, total C fF, {load pin: Elmore ps}, driver)}."""
    names = {}
    r_unit = c_unit = 1.0
    nets = {}
    section = None
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    if not line.startswith("*"):
                        if line.strip():
                            break
                        continue
                    fields = line.split(None, 1)
                    if len(fields) < 2 or not fields[0][1:].isdigit():
                        break
                    names[fields[0]] = plain(fields[1].strip())
            if line.startswith("*D_NET"):
                break

        def resolve(token):
            if token.startswith("*"):
                head, sep, tail = token.partition(":")
                return names.get(head, head) + sep + tail
            return plain(token)

        def finish(net, conn, caps, edges):
            driver = [pin for pin, kind in conn if kind == "driver"]
            loads = [pin for pin, kind in conn if kind == "load"]
            total_r = sum(value for _, _, value in edges)
            total_c = sum(caps.values())
            elmore = {}
            if len(driver) == 1:
                elmore = elmore_delays(driver[0], loads, caps, edges)
            nets[net] = (total_r, total_c, elmore, driver[0] if driver else None)

        net = None
        while line:
            fields = line.split()
            if not fields:
                pass
            elif fields[0] == "*D_NET":
                net = resolve(fields[1])
                conn, caps, edges = [], collections.defaultdict(float), []
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                finish(net, conn, caps, edges)
                net = None
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                pin = resolve(fields[1])
                direction = fields[2]
                # A port's input drives the net, and a cell's output does
                if fields[0] == "*P":
                    kind = "driver" if direction == "I" else "load"
                else:
                    kind = "driver" if direction == "O" else "load"
                conn.append((pin, kind))
            elif section == "*CAP":
                # Coupling counts as grounded on both nets
                caps[resolve(fields[1])] += float(fields[-1]) * c_unit
            elif section == "*RES":
                edges.append((resolve(fields[1]), resolve(fields[2]), float(fields[3]) * r_unit))
            line = next(lines, "")
    return nets


def elmore_delays(driver, loads, caps, edges):
    """Elmore delay in ps from the driver to each load over a spanning tree of the network."""
    adjacent = collections.defaultdict(list)
    for a, b, r in edges:
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = collections.defaultdict(float)
    for node in reversed(order):
        downstream[node] += caps.get(node, 0.0)
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {}
    for node in order:
        up, r = parent[node]
        delay[node] = 0.0 if up is None else delay[up] + r * downstream[node] * 1e-3
    return {pin: delay[pin] for pin in loads if pin in delay}


# DEF parsing
def read_def(path):
    """Return {net: (use, {layer: um}, {via: count})} of the routed wires."""
    nets = {}
    unit = 1000.0
    with open(path) as def_file:
        text_lines = iter(def_file)
        for line in text_lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("NETS "):
                break
        statement = []
        for line in text_lines:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                nets_entry = parse_net(" ".join(statement), unit)
                if nets_entry:
                    nets[nets_entry[0]] = nets_entry[1:]
                statement = []
    return nets


def parse_net(text, unit):
    tokens = text.split()
    if not tokens or tokens[0] != "-":
        return None
    name = plain(tokens[1])
    use = "SIGNAL"
    if "+ USE" in text:
        use = tokens[tokens.index("USE") + 1]
    lengths = collections.defaultdict(float)
    vias = collections.defaultdict(int)
    layer = None
    points = []

    def flush():
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / unit

    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            flush()
            layer = tokens[index + 1]
            points = []
            index += 2
            continue
        if token == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            last = points[-1] if points else (0, 0)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            index = tokens.index(")", index) + 1
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if layer is not None and (token.startswith("Via") or token.startswith("TopVia")):
            vias[token.split("_")[0]] += 1
        index += 1
    flush()
    return name, use, dict(lengths), dict(vias)


def read_guides(path):
    """Return {net: {layer: um}} from guide boxes (long side less short side)."""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    with open(path) as guides:
        for line in guides:
            net, layer, dx, dy = line.rstrip("\n").split("\t")
            dx, dy = int(dx), int(dy)
            lengths[plain(net)][layer] += abs(dx - dy) / 1000.0
    return lengths


# Timing reports
def read_paths(path):
    """Return [(endpoint, slack, wire delay ns, startpoint)] from report_checks -fields input_pins."""
    paths = []
    block = []
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                block = [line]
            elif block:
                block.append(line)
                if re.search(r"slack \((VIOLATED|MET)\)", line):
                    paths.append(parse_path(block))
                    block = []
    return paths


def parse_path(block):
    start = block[0].split()[1]
    slack = float(block[-1].split()[0])
    wire = 0.0
    endpoint = None
    rows = []
    in_data = False
    for line in block:
        if "data arrival time" in line:
            endpoint = rows[-1][1]
            break
        match = re.match(r"^\s+((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)", line)
        if match:
            numbers = match.group(1).split()
            rows.append((numbers, match.group(3)))
    # Rows with three numbers are input pins, whose delay is the wire's. The first is the
    # startpoint's clock pin.
    for numbers, pin in rows[1:]:
        if len(numbers) == 3:
            wire += float(numbers[1])
    return endpoint, slack, wire, start


# Statistics
def spread(values):
    values = sorted(v for v in values if v is not None and math.isfinite(v))
    if not values:
        return (0, float("nan"), float("nan"), float("nan"))
    def quantile(q):
        return values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return (len(values), quantile(0.5), quantile(0.1), quantile(0.9))


def ratio(a, b):
    if b is None or a is None or b <= 0 or a <= 0:
        return None
    return a / b


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--extracted")
    parser.add_argument("--write-endpoints", help="write the worst 100 endpoints of --extracted-paths and stop")
    parser.add_argument("runs", nargs="*", help="NAME:PARASITICS, read from FOLDER/NAME")
    parser.add_argument("--folder", default=".")
    parser.add_argument("--estimate", action="append", default=[], help="NAME=SPEF")
    parser.add_argument("--guides")
    parser.add_argument("--paths", action="append", default=[], help="NAME=REPORT of endpoint paths")
    parser.add_argument("--extracted-paths")
    parser.add_argument("--min-length", type=float, default=5.0)
    parser.add_argument("--table", default="-")
    args = parser.parse_args()

    if args.write_endpoints:
        reference = {}
        for endpoint, slack, wire, start in read_paths(args.extracted_paths):
            if endpoint not in reference or slack < reference[endpoint][0]:
                reference[endpoint] = (slack, start)
        worst = sorted(reference, key=lambda e: reference[e][0])[:100]
        with open(args.write_endpoints, "w") as endpoints:
            endpoints.write("".join(f"{e}\t{reference[e][1]}\n" for e in worst))
        print(f"wrote {len(worst)} endpoints to {args.write_endpoints}", file=sys.stderr)
        return

    for run in args.runs:
        name, parasitics = run.split(":")
        args.estimate.append(f"{name}={args.folder}/{name}/{parasitics}.spef")
        args.paths.append(f"{name}={args.folder}/{name}/endpoints.rpt")

    print(f"reading {args.def_file}", file=sys.stderr)
    routed = read_def(args.def_file)
    print(f"reading {args.extracted}", file=sys.stderr)
    extracted = read_spef(args.extracted)
    estimates = {}
    for item in args.estimate:
        name, path = item.split("=", 1)
        print(f"reading {path}", file=sys.stderr)
        estimates[name] = read_spef(path)
    guides = read_guides(args.guides) if args.guides else {}

    out = sys.stdout if args.table == "-" else open(args.table, "w")

    def emit(text=""):
        print(text, file=out)

    # Classify nets by kind, dominant layer and routed length
    classes = {}
    for net, (use, lengths, vias) in routed.items():
        total = sum(lengths.values())
        if net not in extracted or total < args.min_length:
            continue
        kind = "clock" if use == "CLOCK" else "signal"
        layer = max(lengths, key=lengths.get)
        if lengths[layer] < 0.6 * total:
            layer = "mixed"
        band = ("<20" if total < 20 else "20-100" if total < 100 else
                "100-300" if total < 300 else ">=300")
        classes[net] = (kind, layer, band, total)

    emit(f"nets compared: {len(classes)} (routed length at least {args.min_length} um)")
    emit()

    # Ratios by group
    def table(title, key):
        emit(title)
        emit(f"{'estimate':<16} {'kind':<7} {'group':<8} {'nets':>6}  "
             f"{'R med':>6} {'R p10':>6} {'R p90':>6}  {'C med':>6} {'C p10':>6} {'C p90':>6}  "
             f"{'D med':>6} {'D p10':>6} {'D p90':>6}")
        for name, spef in estimates.items():
            groups = collections.defaultdict(lambda: ([], [], []))
            for net, info in classes.items():
                if net not in spef:
                    continue
                est_r, est_c, est_delay, _ = spef[net]
                ext_r, ext_c, ext_delay, _ = extracted[net]
                group = groups[(info[0], key(info))]
                group[0].append(ratio(est_r, ext_r))
                group[1].append(ratio(est_c, ext_c))
                for pin, delay in ext_delay.items():
                    group[2].append(ratio(est_delay.get(pin), delay))
            for (kind, label), (rs, cs, ds) in sorted(groups.items()):
                n, rm, rl, rh = spread(rs)
                _, cm, cl, ch = spread(cs)
                _, dm, dl, dh = spread(ds)
                emit(f"{name:<16} {kind:<7} {label:<8} {n:>6}  {rm:6.2f} {rl:6.2f} {rh:6.2f}  "
                     f"{cm:6.2f} {cl:6.2f} {ch:6.2f}  {dm:6.2f} {dl:6.2f} {dh:6.2f}")
        emit()

    table("Estimate over extraction by routed layer (R, C and Elmore to each sink)", lambda info: info[1])
    table("Estimate over extraction by routed length (um)", lambda info: info[2])
    table("Estimate over extraction, all nets", lambda info: "all")

    # Extraction's own RC per um, by layer, from nets routed mostly on one layer
    emit("Extraction per um of routed wire, nets with at least 80% of their length on one layer")
    emit(f"{'kind':<7} {'layer':<8} {'nets':>6} {'ohm/um':>8} {'fF/um':>8}")
    per_layer = collections.defaultdict(lambda: ([], []))
    for net, (kind, layer, band, total) in classes.items():
        lengths = routed[net][1]
        top = max(lengths, key=lengths.get)
        if lengths[top] < 0.8 * total or total < 20:
            continue
        ext_r, ext_c, _, _ = extracted[net]
        per_layer[(kind, top)][0].append(ext_r / total)
        per_layer[(kind, top)][1].append(ext_c / total)
    for (kind, layer), (rs, cs) in sorted(per_layer.items()):
        emit(f"{kind:<7} {layer:<8} {len(rs):>6} {statistics.median(rs):8.4f} {statistics.median(cs):8.4f}")
    emit()

    # Guide length against routed length
    if guides:
        emit("Global-route guide length over routed length, by layer (nets over 20 um)")
        emit(f"{'kind':<7} {'layer':<8} {'nets':>6} {'med':>6} {'p10':>6} {'p90':>6} {'sum':>6}")
        layers = sorted({layer for info in routed.values() for layer in info[1]})
        for kind in ("signal", "clock"):
            for layer in layers + ["all"]:
                values, guide_sum, routed_sum = [], 0.0, 0.0
                for net, info in classes.items():
                    if info[0] != kind or info[3] < 20 or net not in guides:
                        continue
                    lengths = routed[net][1]
                    if layer == "all":
                        route_length, guide_length = info[3], sum(guides[net].values())
                    else:
                        route_length, guide_length = lengths.get(layer, 0.0), guides[net].get(layer, 0.0)
                    guide_sum += guide_length
                    routed_sum += route_length
                    if route_length > 10:
                        values.append(guide_length / route_length)
                n, m, lo, hi = spread(values)
                if n:
                    emit(f"{kind:<7} {layer:<8} {n:>6} {m:6.2f} {lo:6.2f} {hi:6.2f} "
                         f"{guide_sum / max(routed_sum, 1e-9):6.2f}")
        emit()

    # Worst paths
    if args.extracted_paths:
        reference = {}
        for endpoint, slack, wire, start in read_paths(args.extracted_paths):
            if endpoint not in reference or slack < reference[endpoint][0]:
                reference[endpoint] = (slack, wire, start)
        worst = sorted(reference, key=lambda e: reference[e][0])[:100]
        emit(f"Worst {len(worst)} setup and recovery endpoints with extraction: "
             f"slack {reference[worst[0]][0]:.3f} to {reference[worst[-1]][0]:.3f} ns")
        emit(f"{'estimate':<16} {'paths':>5} {'same start':>10}  {'wire med':>8} {'wire p10':>8} {'wire p90':>8}"
             f"  {'dslack med':>10} {'p10':>7} {'p90':>7}  {'WNS est':>8}")
        for item in args.paths:
            name, path = item.split("=", 1)
            found = {}
            for endpoint, slack, wire, start in read_paths(path):
                found[endpoint] = (slack, wire, start)
            wires, slacks, same = [], [], 0
            for endpoint in worst:
                if endpoint not in found:
                    continue
                slack, wire, start = found[endpoint]
                ref_slack, ref_wire, ref_start = reference[endpoint]
                same += start == ref_start
                wires.append(ratio(wire, ref_wire))
                slacks.append(slack - ref_slack)
            n, wm, wl, wh = spread(wires)
            _, sm, sl, sh = spread(slacks)
            worst_estimate = min((found[e][0] for e in worst if e in found), default=float("nan"))
            emit(f"{name:<16} {len(slacks):>5} {same:>10}  {wm:8.2f} {wl:8.2f} {wh:8.2f}"
                 f"  {sm:10.3f} {sl:7.3f} {sh:7.3f}  {worst_estimate:8.3f}")
        emit()
    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
