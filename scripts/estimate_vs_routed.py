#!/usr/bin/env python3
"""Global-route estimate against extraction on the worst setup paths, with estimate_vs_routed.tcl.

Subcommands: paths OUT COUNT, subsets ESTIMATE_SPEF ROUTED_SPEF OUT, report OUT (under python3), and
geometry GRT_ODB ROUTED_ODB OUT (under openroad -python).
"""
import collections
import json
import re
import statistics
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA_OHMS = 20.0
MIXTURES = ["mix_0_estimate", "mix_1_clock", "mix_2_readback", "mix_3_capacitance", "mix_4_resistance",
            "mix_5_network", "mix_6_routed"]


def plain(name):
    return name.replace("\\", "")


# PATHS
def write_paths(folder, count):
    text = open(f"{folder}/worst.json").read()
    checks = json.loads(text[text.index("{"):])["checks"]
    checks.sort(key=lambda check: check["slack"])
    checks = checks[:count]
    data_nets = set()
    clock_nets = set()
    with open(f"{folder}/paths.tcl", "w") as output:
        output.write("set paths {\n")
        for check in checks:
            pins = [point["pin"] for point in check["source_path"]]
            if check["endpoint"] != pins[-1]:
                pins.append(check["endpoint"])
            output.write("  {" + " ".join("{" + pin + "}" for pin in pins) + "}\n")
            data_nets.update(point["net"] for point in check["source_path"][1:] if "net" in point)
            for side in ("source_clock_path", "target_clock_path"):
                clock_nets.update(point["net"] for point in check.get(side, []) if "net" in point)
        output.write("}\n")
    clock_nets -= data_nets
    with open(f"{folder}/nets.tsv", "w") as output:
        for net in sorted(data_nets):
            output.write(f"{net}\tdata\n")
        for net in sorted(clock_nets):
            output.write(f"{net}\tclock\n")
    print(f"{len(checks)} paths, {len(data_nets)} data nets, {len(clock_nets)} clock nets")


def read_nets(folder):
    kinds = {}
    for line in open(f"{folder}/nets.tsv"):
        name, kind = line.split()
        kinds[name] = kind
    return kinds


# SPEF
# Net blocks are kept as text with the name map applied, so that a subset can be written out as it stands.
def read_spef(path, wanted):
    header = []
    names = {}
    blocks = {}
    units = {}
    section = "header"
    block = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if section == "header":
                if fields and fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    section = "body"
                else:
                    header.append(line)
                    if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                        scale = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}[fields[2].upper()]
                        units[fields[0]] = float(fields[1]) * scale
                    continue
            if fields and fields[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names":
                if fields and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                section = "body"
            if fields and fields[0] == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                block = [] if name in wanted else None
                if block is not None:
                    blocks[name] = block
            if block is not None:
                if names:
                    line = re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), line)
                block.append(line)
                if fields and fields[0] == "*END":
                    block = None
    return header, units, blocks


# The D_NET total, the sum of the listed capacitors (which is what the timer loads), resistance and 20 ohm vias.
def totals(block, units):
    capacitance = listed = resistance = 0.0
    vias = 0
    section = None
    for line in block:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            capacitance = float(fields[2]) * units["*C_UNIT"]
        elif fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
            section = fields[0]
        elif section == "*CAP":
            listed += float(fields[-1]) * units["*C_UNIT"]
        elif section == "*RES":
            ohms = float(fields[3]) * units["*R_UNIT"]
            resistance += ohms
            if abs(ohms - VIA_OHMS) < 1e-6:
                vias += 1
    return capacitance, listed, resistance, vias


def scaled(block, capacitance_factor, resistance_factor):
    lines = []
    section = None
    for line in block:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            lines.append(f"*D_NET {fields[1]} {float(fields[2]) * capacitance_factor:.6g}\n")
            continue
        if fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
            section = fields[0]
        elif section == "*CAP" and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * capacitance_factor:.6g}"
            line = " ".join(fields) + "\n"
        elif section == "*RES" and len(fields) >= 4:
            fields[3] = f"{float(fields[3]) * resistance_factor:.6g}"
            line = " ".join(fields) + "\n"
        lines.append(line)
    return lines


def write_spef(path, header, blocks):
    with open(path, "w") as output:
        output.writelines(header)
        output.write("\n")
        for block in blocks:
            output.writelines(block)
            output.write("\n")


def write_subsets(estimate_path, routed_path, folder):
    kinds = read_nets(folder)
    estimate_header, estimate_units, estimate = read_spef(estimate_path, set(kinds))
    routed_header, routed_units, routed = read_spef(routed_path, set(kinds))
    data = [name for name, kind in kinds.items() if kind == "data" and name in estimate and name in routed]
    clock = [name for name, kind in kinds.items() if kind == "clock" and name in routed]
    readback = []
    capacitance_only = []
    both = []
    with open(f"{folder}/net_rc.tsv", "w") as output:
        output.write("net\tkind\test_fF\test_listed_fF\test_ohm\test_vias\trouted_fF\trouted_ohm\n")
        for name, kind in kinds.items():
            if name not in estimate or name not in routed:
                continue
            c_estimate, c_listed, r_estimate, vias = totals(estimate[name], estimate_units)
            c_routed, _, r_routed, _ = totals(routed[name], routed_units)
            output.write(f"{name}\t{kind}\t{c_estimate:.3f}\t{c_listed:.3f}\t{r_estimate:.2f}\t{vias}\t"
                         f"{c_routed:.3f}\t{r_routed:.2f}\n")
            if kind != "data" or c_listed <= 0:
                continue
            r_factor = r_routed / r_estimate if r_estimate > 0 else 1.0
            readback.append(scaled(estimate[name], c_estimate / c_listed, 1.0))
            capacitance_only.append(scaled(estimate[name], c_routed / c_listed, 1.0))
            both.append(scaled(estimate[name], c_routed / c_listed, r_factor))
    write_spef(f"{folder}/clock_routed.spef", routed_header, [routed[name] for name in clock])
    write_spef(f"{folder}/data_readback.spef", estimate_header, readback)
    write_spef(f"{folder}/data_capacitance.spef", estimate_header, capacitance_only)
    write_spef(f"{folder}/data_resistance.spef", estimate_header, both)
    write_spef(f"{folder}/data_routed.spef", routed_header, [routed[name] for name in data])
    missing = [name for name in kinds if name not in estimate or name not in routed]
    print(f"subsets: {len(data)} data nets, {len(clock)} clock nets, {len(missing)} nets missing from a SPEF "
          f"{missing[:5]}")


# GEOMETRY
# Routed length per layer and vias from the wires; estimated length per layer from the guides, each guide box
# counting its long side less one gcell (a box of one gcell is a via or a pin access).
def geometry(grt_path, routed_path, folder):
    import odb

    kinds = read_nets(folder)
    rows = {}

    database = odb.dbDatabase.create()
    odb.read_db(database, grt_path)
    block = database.getChip().getBlock()
    gcell = block.getGCellGrid().getGridX()[1] - block.getGCellGrid().getGridX()[0]
    scale = block.getDefUnits()
    nets = {plain(net.getName()): net for net in block.getNets()}
    for name in kinds:
        net = nets.get(name)
        row = rows.setdefault(name, {})
        if net is None:
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            length = (max(box.dx(), box.dy()) - gcell) / scale
            row[f"est_{layer}"] = row.get(f"est_{layer}", 0.0) + max(length, 0.0)

    database = odb.dbDatabase.create()
    odb.read_db(database, routed_path)
    block = database.getChip().getBlock()
    decoder = odb.dbWireDecoder()
    nets = {plain(net.getName()): net for net in block.getNets()}
    for name in kinds:
        net = nets.get(name)
        row = rows.setdefault(name, {})
        if net is None or net.getWire() is None:
            continue
        row["diodes"] = sum(1 for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == "sg13g2_antennanp")
        layer = None
        last = None
        decoder.begin(net.getWire())
        step = decoder.next()
        while step != decoder.END_DECODE:
            if step in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif step in (decoder.POINT, decoder.POINT_EXT):
                point = decoder.getPoint()
                if last is not None:
                    length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                    row[f"routed_{layer}"] = row.get(f"routed_{layer}", 0.0) + length
                last = (point[0], point[1])
            elif step in (decoder.VIA, decoder.TECH_VIA):
                row["routed_vias"] = row.get("routed_vias", 0) + 1
                layer = decoder.getLayer().getName()
                last = None
            step = decoder.next()

    columns = ["diodes", "routed_vias"] + \
        [f"{side}_{layer}" for side in ("est", "routed") for layer in LAYERS]
    with open(f"{folder}/geometry.tsv", "w") as output:
        output.write("net\t" + "\t".join(columns) + "\n")
        for name, row in rows.items():
            output.write(name + "\t" + "\t".join(f"{row.get(column, 0):.2f}" if isinstance(row.get(column, 0), float)
                                                  else str(row.get(column, 0)) for column in columns) + "\n")
    print(f"geometry: {len(rows)} nets")


# REPORT
def read_table(path):
    rows = {}
    with open(path) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for line in table:
            values = line.rstrip("\n").split("\t")
            rows[values[0]] = {column: value if column == "kind" else float(value)
                               for column, value in zip(columns[1:], values[1:])}
    return rows


# Least squares of routed capacitance on routed length per layer and vias, for the capacitance of a via.
def fit_via_capacitance(nets, geometry, rc):
    columns = [f"routed_{layer}" for layer in LAYERS[1:]] + ["routed_vias"]
    rows = [[geometry[name][column] for column in columns] for name in nets]
    values = [rc[name]["routed_fF"] for name in nets]
    size = len(columns)
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return vector[-1] / matrix[-1][-1]


def path_figures(check):
    points = check["source_path"]
    launch = [p for p in check.get("source_clock_path", []) if "arrival" in p]
    capture = [p for p in check.get("target_clock_path", []) if "arrival" in p]
    figures = {
        "slack": check["slack"] * 1e9,
        "launch": launch[-1]["arrival"] * 1e9 if launch else 0.0,
        "capture": capture[-1]["arrival"] * 1e9 if capture else 0.0,
        "arrival": points[-1]["arrival"] * 1e9,
    }
    figures["data"] = figures["arrival"] - points[0]["arrival"] * 1e9
    stages = []
    for index in range(1, len(points)):
        previous, point = points[index - 1], points[index]
        delay = (point["arrival"] - previous["arrival"]) * 1e9
        # An input pin ends a wire, an output pin ends a cell arc.
        kind = "wire" if point.get("net") and previous.get("net") == point.get("net") else "cell"
        stages.append((kind, point.get("net") if kind == "wire" else points[index].get("net"), delay,
                       point["pin"], point.get("capacitance")))
    figures["stages"] = stages
    figures["wire"] = sum(stage[2] for stage in stages if stage[0] == "wire")
    figures["cell"] = sum(stage[2] for stage in stages if stage[0] == "cell")
    return figures


def load_paths(folder, name):
    return [path_figures(check["checks"][0]) for check in json.load(open(f"{folder}/{name}.json"))]


def report(folder):
    routed = load_paths(folder, "routed")
    estimate = load_paths(folder, "estimate")
    mixtures = {name: load_paths(folder, name) for name in MIXTURES}
    count = len(routed)
    lines = []

    def mean(paths, key):
        return sum(path[key] for path in paths) / len(paths)

    lines.append(f"Paths: {count}, worst routed slack {min(p['slack'] for p in routed):.3f} ns")
    lines.append("")
    lines.append(f"{'figure (mean of the paths, ns)':34} {'estimate':>9} {'routed':>9} {'change':>8}")
    for key in ("slack", "launch", "capture", "data", "cell", "wire"):
        lines.append(f"{key:34} {mean(estimate, key):9.3f} {mean(routed, key):9.3f} "
                     f"{mean(routed, key) - mean(estimate, key):8.3f}")
    lines.append(f"{'sum of slack over the paths':34} {sum(p['slack'] for p in estimate):9.2f} "
                 f"{sum(p['slack'] for p in routed):9.2f} {sum(p['slack'] for p in routed) - sum(p['slack'] for p in estimate):8.2f}")
    lines.append("")
    lines.append("Mixtures on the routed netlist (mean slack of the paths, ns, and the step from the one before):")
    previous = mean(estimate, "slack")
    lines.append(f"  {'estimate, grt netlist':28} {previous:8.3f}")
    for name in MIXTURES:
        value = mean(mixtures[name], "slack")
        lines.append(f"  {name:28} {value:8.3f} {value - previous:+8.3f}   worst {min(p['slack'] for p in mixtures[name]):.3f}")
        previous = value

    # Per-net loss: the delay of the cell that drives the net and of the wire into the next pin, summed over paths.
    loss = collections.defaultdict(float)
    paths_through = collections.defaultdict(set)
    for index, (before, after) in enumerate(zip(estimate, routed)):
        for stage_before, stage_after in zip(before["stages"], after["stages"]):
            if stage_before[3] != stage_after[3]:
                break
            if stage_after[1]:
                loss[stage_after[1]] += stage_after[2] - stage_before[2]
                paths_through[stage_after[1]].add(index)
    geometry = read_table(f"{folder}/geometry.tsv")
    rc = read_table(f"{folder}/net_rc.tsv")
    nets = [name for name in rc if rc[name]["kind"] == "data" and name in geometry]

    def length(name, side):
        return sum(geometry[name][f"{side}_{layer}"] for layer in LAYERS)

    lines.append("")
    lines.append("Data nets of the paths by summed loss over the paths (ns), worst 20:")
    lines.append(f"  {'net':44} {'loss':>6} {'paths':>5} {'grt um':>7} {'rt um':>7} {'grt fF':>7} {'rt fF':>7} "
                 f"{'grt ohm':>8} {'rt ohm':>8} {'grt via':>7} {'rt via':>6} {'grt M2-3/M4-5':>14} {'rt M2-3/M4-5':>13}")
    for name in sorted(nets, key=lambda name: -loss.get(name, 0.0))[:20]:
        shape = geometry[name]
        row = rc[name]
        grt = f"{shape['est_Metal2'] + shape['est_Metal3']:.0f}/{shape['est_Metal4'] + shape['est_Metal5']:.0f}"
        rt = f"{shape['routed_Metal2'] + shape['routed_Metal3']:.0f}/{shape['routed_Metal4'] + shape['routed_Metal5']:.0f}"
        lines.append(f"  {name[:44]:44} {loss.get(name, 0.0):6.3f} {len(paths_through[name]):5d} {length(name, 'est'):7.0f} "
                     f"{length(name, 'routed'):7.0f} {row['est_fF']:7.1f} {row['routed_fF']:7.1f} {row['est_ohm']:8.0f} "
                     f"{row['routed_ohm']:8.0f} {row['est_vias']:7.0f} {shape['routed_vias']:6.0f} {grt:>14} {rt:>13}")

    # Capacitance causes: the longer route at the net's estimated capacitance per um, the extra vias at the fitted
    # capacitance of a via, and the rest, which is capacitance per um (neighbours and layer). Each path weighs its
    # nets once.
    via_capacitance = fit_via_capacitance(nets, geometry, rc)
    causes = collections.Counter()
    for index in range(count):
        for name in nets:
            if index not in paths_through[name]:
                continue
            row = rc[name]
            change = row["routed_fF"] - row["est_fF"]
            estimated = length(name, "est")
            detour = (length(name, "routed") - estimated) * row["est_fF"] / estimated if estimated > 0 else 0.0
            vias = (geometry[name]["routed_vias"] - row["est_vias"]) * via_capacitance
            causes["length"] += detour
            causes["vias"] += vias
            causes["per um"] += change - detour - vias
    total = sum(causes.values())
    step = mean(mixtures["mix_3_capacitance"], "slack") - mean(mixtures["mix_2_readback"], "slack")
    lines.append("")
    lines.append(f"Capacitance step {step:+.3f} ns (mean), split by the path-weighted change of capacitance "
                 f"({via_capacitance:.3f} fF a via):")
    for cause, value in causes.items():
        lines.append(f"  {cause:10} {value:9.0f} fF  {step * value / total:+.3f} ns")

    lines.append("")
    lines.append(f"Data nets of the paths: {len(nets)}")
    lines.append(f"  {'':30} {'grt':>9} {'routed':>9}")
    for label, grt, routed_value in (
            ("length, um", sum(length(n, "est") for n in nets), sum(length(n, "routed") for n in nets)),
            ("capacitance, fF", sum(rc[n]["est_fF"] for n in nets), sum(rc[n]["routed_fF"] for n in nets)),
            ("capacitance in the SPEF, fF", sum(rc[n]["est_listed_fF"] for n in nets), sum(rc[n]["routed_fF"] for n in nets)),
            ("resistance, ohm", sum(rc[n]["est_ohm"] for n in nets), sum(rc[n]["routed_ohm"] for n in nets)),
            ("vias", sum(rc[n]["est_vias"] for n in nets), sum(geometry[n]["routed_vias"] for n in nets))):
        lines.append(f"  {label:30} {grt:9.0f} {routed_value:9.0f}")
    for layer in LAYERS[1:]:
        lines.append(f"  {layer + ', um':30} {sum(geometry[n]['est_' + layer] for n in nets):9.0f} "
                     f"{sum(geometry[n]['routed_' + layer] for n in nets):9.0f}")
    lines.append(f"  {'antenna diodes':30} {'':9} {sum(geometry[n]['diodes'] for n in nets):9.0f}")

    long_nets = [n for n in nets if length(n, "routed") >= 200]
    low = [n for n in long_nets if geometry[n]["routed_Metal2"] + geometry[n]["routed_Metal3"] > 0.5 * length(n, "routed")]
    lines.append("")
    lines.append(f"Data nets routed over 200 um: {len(long_nets)}, {len(low)} of them mostly on Metal2 and Metal3")
    for label, group in (("mostly Metal2-3", low), ("mostly Metal4-5", [n for n in long_nets if n not in low])):
        if group:
            lines.append(f"  {label}: {len(group)} nets, routed/grt median R "
                         f"{statistics.median(rc[n]['routed_ohm'] / rc[n]['est_ohm'] for n in group):.2f}, "
                         f"C {statistics.median(rc[n]['routed_fF'] / rc[n]['est_fF'] for n in group):.2f}, "
                         f"length {statistics.median(length(n, 'routed') / max(length(n, 'est'), 1) for n in group):.2f}, "
                         f"routed ohm/um {statistics.median(rc[n]['routed_ohm'] / length(n, 'routed') for n in group):.2f}")
    print("\n".join(lines))
    lines.append("")
    lines.append("Paths (ns): endpoint, slack and data delay on the estimate and routed, slack at each mixture")
    for index, check in enumerate(json.load(open(f"{folder}/routed.json"))):
        steps = " ".join(f"{mixtures[name][index]['slack']:7.3f}" for name in MIXTURES)
        lines.append(f"  {check['checks'][0]['endpoint'][:60]:60} {estimate[index]['slack']:7.3f} {routed[index]['slack']:7.3f} "
                     f"{estimate[index]['data']:7.3f} {routed[index]['data']:7.3f}  {steps}")
    open(f"{folder}/report.txt", "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "paths":
        write_paths(sys.argv[2], int(sys.argv[3]))
    elif command == "subsets":
        write_subsets(sys.argv[2], sys.argv[3], sys.argv[4])
    elif command == "geometry":
        geometry(sys.argv[2], sys.argv[3], sys.argv[4])
    elif command == "report":
        report(sys.argv[2])
    else:
        sys.exit(f"unknown command {command}")
