# Least-squares fit of wire resistance and capacitance per routing layer, from a routed database and its SPEF.
# Run with: openroad -python -no_init scripts/fit_layer_rc.py ROUTED.odb EXTRACTED.spef
import sys

import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH_UM = 200


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    c_unit = None
    r_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                c_unit = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                r_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = float(fields[2]) * c_unit
                resistance[net] = 0.0
                section = None
            elif fields[0] == "*RES":
                section = "resistors"
            elif fields[0] == "*END":
                section = None
            elif section == "resistors":
                resistance[net] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not capacitance:
        sys.exit(f"{path}: no units or no nets")
    return capacitance, resistance


# Wire length per layer (um) and via count of every routed signal net.
def wire_lengths(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDefUnits()
    decoder = odb.dbWireDecoder()
    lengths = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() != "SIGNAL" or wire is None:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        layer = None
        last = None
        decoder.begin(wire)
        step = decoder.next()
        while step != decoder.END_DECODE:
            if step in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif step in (decoder.POINT, decoder.POINT_EXT):
                point = decoder.getPoint()
                if last is not None and layer in length:
                    length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                last = (point[0], point[1])
            elif step in (decoder.VIA, decoder.TECH_VIA):
                vias += 1
                layer = decoder.getLayer().getName()
            step = decoder.next()
        lengths[net.getName().replace("\\", "")] = [length[name] for name in LAYERS] + [vias]
    return lengths


def solve(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column and matrix[column][column] != 0:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


capacitance, resistance = read_spef(sys.argv[2])
lengths = wire_lengths(sys.argv[1])
nets = [name for name, row in lengths.items() if name in capacitance and sum(row[:-1]) >= MINIMUM_LENGTH_UM]
if len(nets) < 100:
    sys.exit(f"only {len(nets)} nets of {MINIMUM_LENGTH_UM} um or more match the SPEF")
rows = [lengths[name] for name in nets]
c_fit = solve(rows, [capacitance[name] for name in nets])
r_fit = solve(rows, [resistance[name] for name in nets])
print(f"{len(nets)} nets of {MINIMUM_LENGTH_UM} um or more")
print(f"{'layer':8} {'ohm/um':>8} {'fF/um':>8}")
for index, name in enumerate(LAYERS):
    print(f"{name:8} {r_fit[index]:8.4f} {c_fit[index]:8.4f}")
print(f"{'via':8} {r_fit[-1]:8.2f} {c_fit[-1]:8.4f}")
