#!/usr/bin/env python3
import argparse
import csv
import hashlib
import itertools
import re
import sys
from pathlib import Path

from spare_reach import Unreadable, lef_paths, read_layout, read_lefs, read_record

REVISION = re.compile(r"^u_core_regs\.u_revision\..*g_bit\\\[(\d+)\\\]")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SPARE_COLUMNS = ["instance", "cell", "module", "role", "level", "x_um", "y_um", "orientation", "clock", "tied_inputs", "output_net"]
REVISION_COLUMNS = ["bit", "value", "instance", "cell", "x_um", "y_um", "orientation", "output_net", "loads",
                    "twin", "twin_cell", "twin_x_um", "twin_y_um", "twin_distance_um"]


def connections(components, nets, macros):
    pins = {}
    tie_nets = set()
    for net, pairs in nets.items():
        for inst, pin in pairs:
            if inst == "PIN":
                continue
            pins.setdefault(inst, []).append((pin, net))
            if components[inst]["master"] in TIES and pin in macros[components[inst]["master"]]["outputs"]:
                tie_nets.add(net)
    return pins, tie_nets


def spare_rows(args, record, components, nets, macros):
    pins, tie_nets = connections(components, nets, macros)
    missing = [row["instance"] for row in record if row["instance"] not in components or not components[row["instance"]]["placed"]]
    if missing:
        raise Unreadable(f"DEF {args.design}: {len(missing)} spares of the record are missing, "
                         f"{', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}")
    rows = []
    for row in record:
        component = components[row["instance"]]
        if component["master"] != row["cell"]:
            raise Unreadable(f"DEF {args.design}: {row['instance']} is {component['master']}, the record has {row['cell']}")
        outputs = macros[component["master"]]["outputs"]
        connected = sorted(pins.get(row["instance"], []))
        tied = " ".join(f"{pin}={net}" for pin, net in connected if net in tie_nets and pin not in outputs)
        output = " ".join(net for pin, net in connected if pin in outputs) or "open"
        rows.append([row["instance"], row["cell"], row["module"], row["role"], args.level,
                     f"{component['x']:.2f}", f"{component['y']:.2f}", component["orient"], row["clock"] or "-",
                     tied or "-", output])
    return rows


# each constant cell of the revision field, and a twin of the other
# polarity beside it
def revision_rows(args, record, components, nets, macros):
    pins, _ = connections(components, nets, macros)
    loads = {net: len([pair for pair in pairs if pair[0] != "PIN"]) - 1 for net, pairs in nets.items()}
    cells = []
    for name, component in components.items():
        match = REVISION.match(name)
        if match and component["master"] in TIES:
            cells.append((int(match.group(1)), name, component))
    cells.sort(key=lambda cell: cell[0])
    bits = [bit for bit, _, _ in cells]
    if bits != list(range(8)):
        raise Unreadable(f"DEF {args.design}: revision cells for bits {bits}, not 0 to 7")
    twins = [row for row in record if row["module"] == "revision"]
    if len(twins) != 8:
        raise Unreadable(f"record {args.record}: {len(twins)} revision twins, not 8")

    # the record does not name the cell that a twin was made for, so each bit
    # takes a twin of the other polarity, the farthest pair as near as it
    # can be and then the sum of the distances
    def distance(component, twin):
        other = components[twin["instance"]]
        return abs(other["x"] - component["x"]) + abs(other["y"] - component["y"])

    best = None
    for order in itertools.permutations(twins):
        if any(twin["cell"] == component["master"] for (_, _, component), twin in zip(cells, order)):
            continue
        lengths = [distance(component, twin) for (_, _, component), twin in zip(cells, order)]
        score = (max(lengths), sum(lengths))
        if best is None or score < best[0]:
            best = (score, order)
    if best is None:
        raise Unreadable(f"record {args.record}: the twins' polarities do not match the revision cells")
    chosen = {bit: twin["instance"] for (bit, _, _), twin in zip(cells, best[1])}

    rows = []
    for bit, name, component in cells:
        outputs = macros[component["master"]]["outputs"]
        output = [net for pin, net in pins.get(name, []) if pin in outputs]
        if len(output) != 1:
            raise Unreadable(f"DEF {args.design}: revision cell {name} drives {len(output)} nets")
        twin = components[chosen[bit]]
        rows.append([str(bit), TIES[component["master"]], name, component["master"], f"{component['x']:.2f}", f"{component['y']:.2f}",
                     component["orient"], output[0], str(loads[output[0]]), chosen[bit], twin["master"],
                     f"{twin['x']:.2f}", f"{twin['y']:.2f}", f"{abs(twin['x'] - component['x']) + abs(twin['y'] - component['y']):.2f}"])
    return rows


def write_csv(path, head, columns, rows):
    with open(path, "w", newline="") as out:
        out.write(f"# {head}\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)


def write_rst(path, head, header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. {head}", "", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="table of a level's spare cells for the hand-off")
    parser.add_argument("--level", required=True, choices=["subarray", "rx_core"])
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--record", required=True, help="spares.csv of the level")
    parser.add_argument("--lef-list", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--run", required=True, help="run that built the layout, as commit 1234abc")
    parser.add_argument("--out", default="doc/integration")
    args = parser.parse_args()
    try:
        macros = read_lefs(lef_paths(args))
        record = read_record(args.record)
        _, components, nets = read_layout(args.design, macros)
        spares = spare_rows(args, record, components, nets, macros)
        revision = revision_rows(args, record, components, nets, macros) if args.level == "rx_core" else []
        with open(args.design, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    except (Unreadable, OSError) as error:
        print(f"spare table: cannot write: {error}", file=sys.stderr)
        return 2

    head = (f"generated by flow/checks/spare_table.py from {args.design} (sha256 {digest}...) and {args.record} "
            f"of {args.run}; do not edit")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / f"spares_{args.level}.csv", head, SPARE_COLUMNS, spares)
    write_rst(out / f"spares_{args.level}.rst", head,
              ["instance", "cell", "module", "role", "x (um)", "y (um)", "orient", "clock", "tied inputs", "output net"],
              [row[:4] + row[5:] for row in spares])
    modules = len({row[2] for row in spares if row[2] != "revision"})
    print(f"spare table: {args.level}: {len(spares)} spares in {modules} modules"
          + (f" and {len(spares) - sum(1 for row in spares if row[2] != 'revision')} revision twins" if revision else "")
          + f", {out / f'spares_{args.level}.csv'}")
    if revision:
        write_csv(out / f"revision_{args.level}.csv", head, REVISION_COLUMNS, revision)
        # escaped names stay literal
        literal = [[f"``{text}``" if column in (2, 7) else text for column, text in enumerate(row)] for row in revision]
        write_rst(out / f"revision_{args.level}.rst", head,
                  ["bit", "value", "instance", "cell", "x (um)", "y (um)", "orient", "output net", "loads",
                   "twin", "twin cell", "twin x (um)", "twin y (um)", "apart (um)"], literal)
        print(f"spare table: {args.level}: revision field 0x{int(''.join(row[1] for row in reversed(revision)), 2):02x} "
              f"in 8 constant cells, {out / f'revision_{args.level}.csv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
