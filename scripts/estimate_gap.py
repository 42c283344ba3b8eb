"""Global route estimate against extracted wires: path and per-layer comparison."""
import json
import re
import statistics
import sys
from pathlib import Path

import numpy

PICO = 1e12
COUNT = 200
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# PLATFORM RC
# Per um, in kohm and fF, as the platform's setRC.tcl sets them for the global route's estimate.
LAYER_RC = {
    "M1": (7.04175e-02, 1e-10),
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}


def load_checks(path):
    if not path.exists():
        sys.exit(f"missing report {path}")
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        sys.exit(f"no JSON in {path}")
    return json.loads(text[start:])["checks"]


def worst(checks, count=COUNT):
    ranked = sorted(checks, key=lambda check: check["slack"])
    seen = {}
    for check in ranked:
        seen.setdefault(check["endpoint"], check)
    return list(seen.values())[:count]


def steps(points):
    """Cell and wire delay along a list of pins: a step within one instance is a cell arc."""
    cell = wire = 0.0
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point["instance"] == previous["instance"] and point["instance"] != "":
            cell += step
        else:
            wire += step
    return cell, wire


def split(check):
    """Slack, launch and capture latency, data path, and its cell and wire delay, in ps."""
    clock_path = check.get("source_clock_path", [])
    data_path = check["source_path"]
    # A port's input delay refers to a register's clock pin, and the report gives only the sum, so
    # a port path's launch is the arrival at the port, the delay being the same on both sides.
    if clock_path:
        launch = clock_path[-1]["arrival"] - clock_path[0]["arrival"]
    else:
        launch = data_path[0]["arrival"]
    capture_path = check.get("target_clock_path", [])
    capture = capture_path[-1]["arrival"] - capture_path[0]["arrival"] if capture_path else 0.0
    cell, wire = steps(clock_path[-1:] + data_path)
    arrival = check["data_arrival_time"]
    launch_cell, launch_wire = steps(clock_path)
    capture_cell, capture_wire = steps(capture_path)
    return {
        "launch_cell": launch_cell * PICO,
        "launch_wire": launch_wire * PICO,
        "capture_cell": capture_cell * PICO,
        "capture_wire": capture_wire * PICO,
        "crpr": check.get("crpr", 0.0) * PICO,
        "slack": check["slack"] * PICO,
        "launch": launch * PICO,
        "capture": capture * PICO,
        "data": (arrival - (clock_path[-1]["arrival"] if clock_path else data_path[0]["arrival"])) * PICO,
        "port": not clock_path,
        "cell": cell * PICO,
        "wire": wire * PICO,
        "required": check["required_time"] * PICO,
        "group": check["path_group"],
        "start": check["startpoint"],
    }


def write_endpoints(directory, side, mode):
    for check in ("setup", "hold"):
        path = directory / f"{side}_{mode}_{check}_worst.json"
        if mode == "shift" and check == "setup":
            continue
        names = [path_check["endpoint"] for path_check in worst(load_checks(path))]
        (directory / f"endpoints_{side}_{mode}_{check}.txt").write_text("\n".join(names) + "\n")
        print(f"{path.name}: {len(names)} endpoints listed")



# PATH COMPARISON
FIELDS = ["slack", "launch", "capture", "data", "cell", "wire",
          "launch_cell", "launch_wire", "capture_cell", "capture_wire", "crpr"]


def spread(values):
    values = sorted(values)
    pick = lambda fraction: values[min(len(values) - 1, int(fraction * len(values)))]
    return (f"{statistics.mean(values):7.1f} {values[0]:7.1f} {pick(0.1):7.1f} "
            f"{statistics.median(values):7.1f} {pick(0.9):7.1f} {values[-1]:7.1f}")


def compare_paths(directory, mode, check, tag="estimate"):
    sides = {}
    for side in ("estimate", "extracted"):
        name = tag if side == "estimate" else side
        own = load_checks(directory / f"{name}_{mode}_{check}_worst.json")
        listed = directory / f"{name}_{mode}_{check}_listed.json"
        extra = load_checks(listed) if listed.exists() else []
        paths = {}
        for path_check in sorted(own + extra, key=lambda item: item["slack"]):
            paths.setdefault(path_check["endpoint"], split(path_check))
        sides[side] = (paths, [item["endpoint"] for item in worst(own)])
    estimate, extracted = sides["estimate"][0], sides["extracted"][0]
    print(f"\n{mode} {check}: worst {COUNT} endpoints of each side, {tag} against extracted")
    for label, names in (("extracted worst", sides["extracted"][1]), ("estimate worst", sides["estimate"][1])):
        common = [name for name in names if name in estimate and name in extracted]
        print(f"  {label}: {len(names)} endpoints, {len(common)} timed on both sides"
              f" ({len(names) - len(common)} missing)")
        print(f"    {'extracted - estimate (ps)':28s} {'mean':>7s} {'min':>7s} {'p10':>7s} {'median':>7s} {'p90':>7s} {'max':>7s}")
        for field in FIELDS:
            values = [extracted[name][field] - estimate[name][field] for name in common]
            if values:
                print(f"    {field:28s} {spread(values)}")
        for field in ("slack", "launch", "capture", "data"):
            values = [estimate[name][field] for name in common]
            print(f"    estimate {field:19s} {spread(values)}")
        same = [name for name in common if estimate[name]["start"] == extracted[name]["start"]]
        ports = sum(extracted[name]["port"] for name in common)
        print(f"    same startpoint on both sides: {len(same)} of {len(common)}; launched at a port: {ports}")
        registers = [name for name in same if not extracted[name]["port"]]
        for label, group in (("same start", same), ("register start", registers)):
            for field in ("slack", "launch", "capture", "data", "cell", "wire"):
                values = [extracted[name][field] - estimate[name][field] for name in group]
                if values:
                    print(f"    {label}, {field:12s} {spread(values)}")
    rows = []
    for name in sides["extracted"][1][:15]:
        if name in estimate:
            rows.append((name, estimate[name], extracted[name]))
    print("  worst extracted endpoints: slack, launch, capture, data, cell, wire (estimate -> extracted)")
    for name, before, after in rows:
        start = "same start" if before["start"] == after["start"] else "start " + before["start"]
        print(f"    {name} from {after['start']} ({start}): " + ", ".join(
            f"{before[field]:.1f} -> {after[field]:.1f}" for field in ("slack", "launch", "capture", "data", "cell", "wire")))


# PER-LAYER RC
def plain(name):
    return name.replace("\\", "")


def spef_nets(path, names):
    """Total capacitance (fF, coupling included) and summed resistance (ohm) of the named nets."""
    wanted = {plain(name): name for name in names}
    index = {}
    found = {}
    section = None
    net = None
    scale = {"C": 1.0, "R": 1.0}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                base = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
                scale[line[1]] = float(value) * base
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    key, value = line.split(None, 1)
                    value = plain(value.strip())
                    if value in wanted:
                        index[key] = wanted[value]
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = index.get(key, wanted.get(plain(key)))
                net = name
                if name is not None:
                    found[name] = [float(total) * scale["C"], 0.0]
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    found[net][1] += float(fields[3]) * scale["R"]
    return found


def read_lengths(path):
    nets = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        nets[fields[0]] = (fields[1], [float(value) for value in fields[2:9]], [float(value) for value in fields[9:15]])
    return nets


def fit(rows, columns):
    matrix = numpy.array([row[0] for row in rows])
    target = numpy.array([row[1] for row in rows])
    used = [k for k in range(matrix.shape[1]) if matrix[:, k].sum() > 0]
    solution, _, _, _ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    fitted = matrix[:, used] @ solution
    residual = target - fitted
    r2 = 1.0 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()
    result = dict.fromkeys(columns)
    for k, value in zip(used, solution):
        result[columns[k]] = value
    return result, r2


def compare_layers(directory, extracted_spef):
    routed = read_lengths(directory / "extracted_nets.txt")
    guided = read_lengths(directory / "estimate_nets.txt")
    extracted = spef_nets(extracted_spef, routed)
    estimate_spef = sorted(directory.glob("estimate_func*.spef"))
    if not estimate_spef:
        sys.exit("no SPEF of the global route's estimate")
    estimate = spef_nets(estimate_spef[0], routed)
    print(f"\nsample: {len(routed)} nets, {len(extracted)} in the extracted SPEF, "
          f"{len(estimate)} in the estimate's SPEF ({estimate_spef[0].name}), {len(guided)} with guides")
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name, (net_type, _, _) in routed.items()
                 if net_type == kind and name in extracted and sum(routed[name][1]) > 0]
        print(f"\n{kind}: {len(names)} routed nets")
        capacitance, c_fit = fit([(routed[name][1] + [sum(routed[name][2])], extracted[name][0]) for name in names],
                                 LAYERS + ["via"])
        resistance, r_fit = fit([(routed[name][1] + routed[name][2], extracted[name][1] / 1000.0) for name in names],
                                LAYERS + CUTS)
        print(f"  regression of net C on routed length by layer (R2 {c_fit:.3f}) and of net R (R2 {r_fit:.3f})")
        print(f"  {'layer':6s} {'length um':>10s} {'C fF/um':>8s} {'setRC':>8s} {'ratio':>6s} {'R kohm/um':>10s} {'setRC':>8s} {'ratio':>6s}")
        for layer in LAYERS[1:]:
            length = sum(routed[name][1][LAYERS.index(layer)] for name in names)
            r_set, c_set = LAYER_RC[layer]
            c_value, r_value = capacitance[layer], resistance[layer]
            c_text = f"{c_value:8.4f} {c_set:8.4f} {c_value / c_set:6.2f}" if c_value is not None else f"{'-':>8s} {c_set:8.4f} {'-':>6s}"
            r_text = f"{r_value:10.5f} {r_set:8.5f} {r_value / r_set:6.2f}" if r_value is not None else f"{'-':>10s} {r_set:8.5f} {'-':>6s}"
            print(f"  {layer:6s} {length:10.0f} {c_text} {r_text}")
        if capacitance["via"] is not None:
            print(f"  C per via {capacitance['via']:.4f} fF")
        print("  R per cut (kohm): " + ", ".join(
            f"{cut} {resistance[cut]:.4f}" for cut in CUTS if resistance[cut] is not None))
        both = [name for name in names if name in estimate and name in guided]
        sums = {
            "routed length": sum(sum(routed[name][1]) for name in both),
            "guide length": sum(sum(guided[name][1]) for name in both),
            "extracted C": sum(extracted[name][0] for name in both),
            "estimate C": sum(estimate[name][0] for name in both),
            "extracted R": sum(extracted[name][1] for name in both),
            "estimate R": sum(estimate[name][1] for name in both),
        }
        print(f"  {len(both)} nets on both sides: " + ", ".join(f"{key} {value:.0f}" for key, value in sums.items()))
        print(f"  extracted over estimate: C {sums['extracted C'] / sums['estimate C']:.3f}, "
              f"R {sums['extracted R'] / sums['estimate R']:.3f}, length (routed over guides) "
              f"{sums['routed length'] / sums['guide length']:.3f}")
        for layer in LAYERS[1:]:
            k = LAYERS.index(layer)
            routed_length = sum(routed[name][1][k] for name in both)
            guide_length = sum(guided[name][1][k] for name in both)
            print(f"    {layer}: routed {routed_length:9.0f} um, guides {guide_length:9.0f} um")
        # Nets with most of their routed length on M6 and M7 against the rest: on clock nets these
        # are the trunks under their double-spacing rule.
        upper = [name for name in both if sum(routed[name][1][5:7]) > 0.5 * sum(routed[name][1])]
        for label, group in (("mostly M6 and M7", upper), ("the rest", [name for name in both if name not in upper])):
            if group:
                c_ratio = sum(extracted[name][0] for name in group) / sum(estimate[name][0] for name in group)
                r_ratio = sum(extracted[name][1] for name in group) / sum(estimate[name][1] for name in group)
                print(f"  {label}: {len(group)} nets, extracted over estimate C {c_ratio:.3f}, R {r_ratio:.3f}")
        ratios = sorted(extracted[name][0] / estimate[name][0] for name in both if estimate[name][0] > 0)
        print(f"  per-net C ratio extracted over estimate: median {statistics.median(ratios):.3f}, "
              f"p10 {ratios[len(ratios) // 10]:.3f}, p90 {ratios[9 * len(ratios) // 10]:.3f}")



if __name__ == "__main__":
    command, directory = sys.argv[1], Path(sys.argv[2])
    if command == "endpoints":
        write_endpoints(directory, sys.argv[3], sys.argv[4])
    elif command == "paths":
        tag = sys.argv[3] if len(sys.argv) > 3 else "estimate"
        for mode, check in (("func", "setup"), ("func", "hold"), ("shift", "hold")):
            if (directory / f"{tag}_{mode}_{check}_worst.json").exists() or mode == "func":
                compare_paths(directory, mode, check, tag)
    elif command == "layers":
        compare_layers(directory, Path(sys.argv[3]))
    else:
        sys.exit(f"unknown command {command}")
