"""Static drop at the top with each hardened block fed over its supply straps, from sign-off's own IR run.

    python3 scripts/ir_blocks.py IR_DIR (--block-drop PCT | --block-report REPORT) [--lef LEF] [--blocks REGEX]
        [--limit PCT] [--total-limit PCT]

IR_DIR is the ir folder of a sign-off run of the top (NET.tcl, NET.voltage.csv and NET.current.csv for
each supply net). Sign-off's solver draws each hardened block's current from one node on each of the
block's supply straps, the node nearest the block's centre, so that all of a 152 um M6 strap's current
runs through the few um of strap between that node and the top's nearest M6-M7 vias. In the cells of
the block the current enters the straps along their length. This check reads the solver's results
and reports, for each supply net:

- the worst drop on the top's own cells (the solver's figure, unchanged);
- for each block, the solver's drop at its node, and the drop at the top's grid where the strap meets
  the vias either side of the node: the node's voltage less the drop of the strap segment between
  them, whose current the solver gives and whose resistance is the strap's sheet resistance (from
  NET.tcl) times its length over its width (from the block's LEF);
- the block's total: the grid's drop at its vias plus the block's own drop (--block-drop, or the
  figure ir_drop_pct of the block's own sign-off report, --block-report).

The levels share the drop that the requirements allow, since their drops add: the top's cells and the
grid at every block's vias must be within the top's share (--limit, 1.5%), and every block's total
within the whole (--total-limit, 2%). The grid's drop at the vias
still comes from a solution in which the current entered at the node, so it is an estimate. Exit 0 on
pass, 1 on a miss, 2 when something it needs is missing or unreadable.
"""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def tcl_value(text, name):
    match = re.search(r"^set ::so::%s (.*)$" % re.escape(name), text, re.M)
    if not match:
        raise CannotRun(f"no ::so::{name} in the solver's script")
    return match.group(1).strip()


def tcl_list(value):
    """The quoted words of a flat [list "a" "b" ...]"""
    if not value.startswith("[list"):
        raise CannotRun(f"unreadable list {value[:40]!r}")
    return re.findall(r'"([^"]*)"', value)


def read_script(path):
    text = path.read_text()
    volts = float(tcl_value(text, "volts").strip('"'))
    words = tcl_list(tcl_value(text, "ohms"))
    if len(words) % 2:
        raise CannotRun(f"{path.name}: odd list of layer resistances")
    ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    return volts, ohms


def strap_widths(lef_path, net):
    """{layer: width in um} of the net's pin shapes in the block's LEF"""
    widths = {}
    in_pin = False
    layer = None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["PIN", net]:
            in_pin = True
        elif in_pin and words[:2] == ["END", net]:
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise CannotRun(f"{lef_path.name}: unreadable pin shape {line.strip()!r}")
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            width = min(abs(x1 - x0), abs(y1 - y0))
            widths[layer] = min(widths.get(layer, width), width)
    if not widths:
        raise CannotRun(f"{lef_path.name} has no pin shapes for {net}")
    return widths


def read_voltages(path):
    rows = []
    with path.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path.name}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise CannotRun(f"{path.name}:{number}: unparsed line {row}")
            try:
                rows.append((row[0], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CannotRun(f"{path.name}:{number}: unparsed line {row}") from None
    if not rows:
        raise CannotRun(f"{path.name} has no rows")
    return rows


def segments_at(path, nodes):
    """{node: [(other end, layer, length um, current A)]} for the same-layer segments that end at a node"""
    found = {node: [] for node in nodes}
    with path.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7:
            raise CannotRun(f"{path.name}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CannotRun(f"{path.name}:{number}: unparsed line {row}")
            try:
                a = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
                b = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
                current = float(row[6])
            except ValueError:
                raise CannotRun(f"{path.name}:{number}: unparsed line {row}") from None
            if a[0] != b[0]:
                continue
            length = abs(a[1] - b[1]) + abs(a[2] - b[2])
            for here, there in ((a, b), (b, a)):
                if here in found:
                    found[here].append((there, here[0], length, current))
    return found


def check_net(ir_dir, net, lef, block_pattern, block_drop, limit, total_limit):
    script = ir_dir / f"{net}.tcl"
    voltages = ir_dir / f"{net}.voltage.csv"
    currents = ir_dir / f"{net}.current.csv"
    for path in (script, voltages, currents):
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    supply, ohms = read_script(script)
    if supply <= 0:
        raise CannotRun(f"{net}: supply of {supply} V")
    scale = supply
    widths = strap_widths(lef, net)

    # A ground net's nodes lie near 0 V, a supply's near the supply.
    rows = read_voltages(voltages)
    ground = sorted(row[4] for row in rows)[len(rows) // 2] < supply / 2
    reference = 0.0 if ground else supply
    blocks = [row for row in rows if block_pattern.match(row[0])]
    cells = [row for row in rows if not block_pattern.match(row[0])]
    if not blocks:
        raise CannotRun(f"{voltages.name}: no block instance matches {block_pattern.pattern}")
    if not cells:
        raise CannotRun(f"{voltages.name}: no cell of the top")
    worst_cell = max(cells, key=lambda row: abs(row[4] - reference))
    cell_pct = 100 * abs(worst_cell[4] - reference) / scale

    # The solver gives the node's layer as the lowest; its segments lie on the strap layer.
    strap_layers = set(widths)
    nodes = {}
    for name, layer, x, y, volts in blocks:
        for strap in strap_layers:
            nodes[(strap, round(x, 3), round(y, 3))] = name
    adjacent = segments_at(currents, nodes)

    lines = [f"{net}: top cells worst {1000 * abs(worst_cell[4] - reference):.2f} mV ({cell_pct:.2f}%) at "
             f"{worst_cell[0]} ({worst_cell[2]:.3f}, {worst_cell[3]:.3f})"]
    passed = cell_pct <= limit
    for name, layer, x, y, volts in sorted(blocks):
        ends = []
        for strap in strap_layers:
            ends += adjacent[(strap, round(x, 3), round(y, 3))]
        if not ends:
            raise CannotRun(f"{net}: no strap segment at {name}'s node ({x:.3f}, {y:.3f})")
        grid = []
        for there, strap, length, current in ends:
            if strap not in ohms:
                raise CannotRun(f"{net}: no sheet resistance for {strap}")
            resistance = ohms[strap] * length / widths[strap]
            # Current flows from the grid into the node on a supply, and out of it on a ground.
            grid.append(volts + current * resistance if not ground else volts - current * resistance)
        grid_drop = max(abs(v - reference) for v in grid)
        node_pct = 100 * abs(volts - reference) / scale
        grid_pct = 100 * grid_drop / scale
        total = grid_pct + block_drop
        grid_ok = grid_pct <= limit
        total_ok = total <= total_limit
        passed = passed and grid_ok and total_ok
        lines.append(f"{net}: {name} node {1000 * abs(volts - reference):.2f} mV ({node_pct:.2f}%), grid at its vias "
                     f"{1000 * grid_drop:.2f} mV ({grid_pct:.2f}%{'' if grid_ok else ' OVER'}), with its own "
                     f"{block_drop:.2f}% {total:.2f}%{'' if total_ok else ' OVER'}")
    return passed, lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("--lef", type=Path, default=Path("build/flow/ldpc_engine/ldpc_engine.lef"))
    parser.add_argument("--blocks", default=r"^u_engine\d+$")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--block-drop", type=float, help="the block's own drop in percent, from its own sign-off run")
    source.add_argument("--block-report", type=Path, help="the block's sign-off report.json, for its ir_drop_pct")
    parser.add_argument("--limit", type=float, default=1.5, help="the top's share of the drop, percent")
    parser.add_argument("--total-limit", type=float, default=2.0, help="the drop that the levels share, percent")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args(argv)
    try:
        if not args.lef.is_file():
            raise CannotRun(f"missing {args.lef}")
        if args.block_report is not None:
            if not args.block_report.is_file():
                raise CannotRun(f"missing {args.block_report}")
            try:
                args.block_drop = float(json.loads(args.block_report.read_text())["figures"]["ir_drop_pct"])
            except (ValueError, KeyError, TypeError) as error:
                raise CannotRun(f"{args.block_report} gives no ir_drop_pct ({error})") from None
        if not math.isfinite(args.block_drop) or args.block_drop < 0:
            raise CannotRun(f"block drop {args.block_drop}")
        pattern = re.compile(args.blocks)
        passed = True
        for net in args.nets.split(","):
            ok, lines = check_net(args.ir_dir, net, args.lef, pattern, args.block_drop, args.limit, args.total_limit)
            passed = passed and ok
            print("\n".join(lines))
    except CannotRun as error:
        print(f"ir_blocks: FAIL (cannot run): {error}")
        return 2
    print(f"ir_blocks: {'PASS' if passed else 'FAIL'} (estimate; top's share {args.limit}%, levels together "
          f"{args.total_limit}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
