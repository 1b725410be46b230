import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import ir_top  # noqa: E402

UM = 1000
DIE = 100 * UM
# A block of the full width over the top rows, and a memory among the rails.
BLOCK_AT, BLOCK_SIZE = (1 * UM, 80 * UM), (98.0, 15.0)
MEMORY_AT, MEMORY_SIZE = (61 * UM, 40 * UM), (8.0, 10.0)
RAIL_TOP = 78 * UM
VIAS = {
    "via1_rail": ("M1 V1 M2", 1, 2723),
    "via2": ("M2 V2 M3", 1, 3),
    "via3": ("M3 V3 M4", 1, 2),
    "via4": ("M4 V4 M5", 1, 2),
    "via5": ("M5 V5 M6", 1, 2),
    "via6": ("M6 V6 M7", 4, 7),
    "via7": ("M7 V7 M8", 21, 7),
    "via8": ("M8 V8 M9", 14, 14),
}


# SYNTHETIC TOP
def net_of(index):
    return "VDD" if index % 2 == 0 else "VSS"


def memory_span(y):
    left, bottom = MEMORY_AT
    if bottom <= y <= bottom + MEMORY_SIZE[1] * UM:
        return left, left + round(MEMORY_SIZE[0] * UM)
    return None


def grid_lines(without_ground_m9=False):
    """Special wiring {net: [line]}: rails, M5 to M9 straps and their vias."""
    lines = {"VDD": [], "VSS": []}
    wire = "NEW {layer} {width} + SHAPE {shape} ( {x1} {y1} ) ( {x2} {y2} )"
    via = "NEW {layer} 0 + SHAPE STRIPE ( {x} {y} ) {name}"

    # RAILS
    rails = {"VDD": [], "VSS": []}
    for row, y in enumerate(range(2 * UM, RAIL_TOP + 1, UM)):
        net = net_of(row)
        spans = [(UM, 99 * UM)]
        blocked = memory_span(y)
        if blocked:
            spans = [(UM, blocked[0] - 500), (blocked[1] + 500, 99 * UM)]
        for low, high in spans:
            for layer in ("M1", "M2"):
                lines[net].append(wire.format(layer=layer, width=18, shape="FOLLOWPIN", x1=low, y1=y, x2=high, y2=y))
            lines[net].append(via.format(layer="M1", x=(low + high) // 2, y=y, name="via1_rail"))
            rails[net].append((y, low, high))

    # M5 AND M6
    for index, x in enumerate(range(2500, 98 * UM, 2500)):
        net = net_of(index)
        lines[net].append(wire.format(layer="M5", width=120, shape="STRIPE", x1=x, y1=2 * UM, x2=x, y2=RAIL_TOP))
        for y, low, high in rails[net]:
            if low <= x <= high:
                for name in ("via2", "via3", "via4"):
                    lines[net].append(via.format(layer=f"M{name[-1]}", x=x, y=y, name=name))
        left = MEMORY_AT[0]
        if left + 200 <= x <= left + 7800:
            for step in range(10):
                if net_of(step) == net:
                    lines[net].append(via.format(layer="M4", x=x, y=MEMORY_AT[1] + 500 + step * UM, name="via4"))
    for index, y in enumerate(range(5 * UM, RAIL_TOP, 5 * UM)):
        net = net_of(index)
        lines[net].append(wire.format(layer="M6", width=288, shape="STRIPE", x1=UM, y1=y, x2=99 * UM, y2=y))
        for column, x in enumerate(range(2500, 98 * UM, 2500)):
            if net_of(column) == net:
                lines[net].append(via.format(layer="M5", x=x, y=y, name="via5"))

    # M7 TO M9
    block_pins = [(net, BLOCK_AT[1] + round(pin_y * UM)) for net, pin_y in block_pin_rows()]
    for index, x in enumerate(range(7500, 95 * UM, 5 * UM)):
        net = net_of(index)
        lines[net].append(wire.format(layer="M7", width=544, shape="STRIPE", x1=x, y1=2 * UM, x2=x, y2=97 * UM))
        for row, y in enumerate(range(5 * UM, RAIL_TOP, 5 * UM)):
            if net_of(row) == net:
                lines[net].append(via.format(layer="M6", x=x, y=y, name="via6"))
        for pin_net, y in block_pins:
            if pin_net == net:
                lines[net].append(via.format(layer="M6", x=x, y=y, name="via6"))
        for strap_net, y in (("VDD", 25 * UM), ("VSS", 50 * UM), ("VDD", 75 * UM)):
            if strap_net == net:
                lines[net].append(via.format(layer="M7", x=x, y=y, name="via7"))
    for net, y in (("VDD", 25 * UM), ("VSS", 50 * UM), ("VDD", 75 * UM)):
        lines[net].append(wire.format(layer="M8", width=1600, shape="STRIPE", x1=0, y1=y, x2=DIE, y2=y))
    for net, x in (("VDD", 25 * UM), ("VSS", 50 * UM), ("VDD", 75 * UM)):
        if net == "VSS" and without_ground_m9:
            continue
        lines[net].append(wire.format(layer="M9", width=1600, shape="STRIPE", x1=x, y1=0, x2=x, y2=DIE))
        for strap_net, y in (("VDD", 25 * UM), ("VSS", 50 * UM), ("VDD", 75 * UM)):
            if strap_net == net:
                lines[net].append(via.format(layer="M8", x=x, y=y, name="via8"))
    return lines


def block_pin_rows():
    return [(net_of(index), 2.0 + 3.0 * index) for index in range(4)]


def cells():
    """(name, x, y) of cells on the rows below the block."""
    placed = []
    for row in range(0, 70, 7):
        for column in range(5):
            placed.append((f"cell_{row}_{column}", 5 * UM + column * 9 * UM, 2 * UM + row * UM))
    return placed


def write_def(path, without_ground_m9=False):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
             f"VIAS {len(VIAS)} ;"]
    for name, (layers, rows, columns) in VIAS.items():
        lines.append(f"    - {name} + VIARULE generated + CUTSIZE 18 18 + LAYERS {layers} + CUTSPACING 18 18 "
                     f"+ ROWCOL {rows} {columns} ;")
    lines.append("END VIAS")
    placed = cells()
    lines.append(f"COMPONENTS {len(placed) + 2} ;")
    for name, x, y in placed:
        lines.append(f"    - {name} CELL + PLACED ( {x} {y} ) N ;")
    lines.append(f"    - u_block BLOCK + FIXED ( {BLOCK_AT[0]} {BLOCK_AT[1]} ) N ;")
    lines.append(f"    - u_memory MEMORY + FIXED ( {MEMORY_AT[0]} {MEMORY_AT[1]} ) N ;")
    lines.append("END COMPONENTS")
    lines.append("SPECIALNETS 2 ;")
    for net, wiring in grid_lines(without_ground_m9).items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append("      + ROUTED" + wiring[0][3:])
        lines += [f"      {line}" for line in wiring[1:]]
        lines.append("    ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_lef(path):
    block_pins = {"VDD": [], "VSS": []}
    for net, y in block_pin_rows():
        block_pins[net].append(f"        RECT 1.0 {y - 0.144:.3f} 97.0 {y + 0.144:.3f} ;")
    memory_pins = {"VDD": [], "VSS": []}
    for step in range(10):
        memory_pins[net_of(step)].append(f"        RECT 0.2 {0.452 + step:.3f} 7.8 {0.548 + step:.3f} ;")

    def macro(name, size, kind, pins, layer):
        text = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {size[0]} BY {size[1]} ;"]
        for net in ("VDD", "VSS"):
            text += [f"  PIN {net}", "    PORT", f"      LAYER {layer} ;"] + pins.get(net, []) + ["    END", f"  END {net}"]
        return text + [f"END {name}"]

    lines = macro("CELL", (0.5, 1.0), "CORE", {}, "M1") + macro("FILL", (0.5, 1.0), "CORE SPACER", {}, "M1")
    lines += macro("BLOCK", BLOCK_SIZE, "BLOCK", block_pins, "M6") + macro("MEMORY", MEMORY_SIZE, "BLOCK", memory_pins, "M4")
    path.write_text("\n".join(lines) + "\nEND LIBRARY\n")


def write_block_run(folder, block_mw, points=None):
    folder.mkdir(parents=True, exist_ok=True)
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"0.5 % (at most 1), 3.5 mV at u_cell (1.0, {y})"}
             for net, y in (("VDD", 2.0), ("VSS", 5.0))]
    report = {"figures": {"power_mw": block_mw}, "checks": {"ir": {"status": "pass", "items": items}}}
    (folder / "report.json").write_text(json.dumps(report))
    for net in ("VDD", "VSS"):
        rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
        for pin_net, y in block_pin_rows():
            if pin_net != net:
                continue
            for x in (points or [5.0 + 10.0 * k for k in range(9)]):
                rows.append(f"M5,{x:.4f},{y + 0.1:.4f},M6,{x:.4f},{y:.4f},1.000e-04")
        (folder / f"{net}.current.csv").write_text("\n".join(rows) + "\n")


def write_case(tmp_path, cell_w=2e-5, block_mw=0.5, block_points=None, without_ground_m9=False, drop_power=None):
    write_def(tmp_path / "top.def", without_ground_m9)
    write_lef(tmp_path / "cells.lef")
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\tCELL\t0\t0\t0\t{cell_w}" for name, _, _ in cells() if name != drop_power]
    rows += ["u_block\tBLOCK\t0\t0\t0\t0", "u_memory\tMEMORY\t0\t0\t0\t0.00005"]
    (tmp_path / "instances.tsv").write_text("\n".join(rows) + "\n")
    (tmp_path / "limits.toml").write_text("[limits]\nir_drop_pct = 2.0\n\n[power]\nmacro_mw.MEMORY = 0.1\n")
    write_block_run(tmp_path / "block", block_mw, block_points)


def check(tmp_path, capsys, *extra):
    code = ir_top.main(["--def", str(tmp_path / "top.def"), "--lef", str(tmp_path / "cells.lef"),
                        "--power", str(tmp_path / "instances.tsv"), "--limits", str(tmp_path / "limits.toml"),
                        "--block", "BLOCK", str(tmp_path / "block" / "report.json"), str(tmp_path / "block"),
                        "--out", str(tmp_path / "out"), *extra])
    return code, capsys.readouterr().out


def report(tmp_path):
    return json.loads((tmp_path / "out" / "report.json").read_text())


# SOLVER
def test_chain_drops_add_along_the_chain():
    edge_a, edge_b = np.array([0, 1, 2]), np.array([1, 2, 3])
    current = np.array([0.0, 0.0, 0.0, 0.001])
    fixed = np.array([True, False, False, False])
    drop, _, fed = ir_top.solve(4, edge_a, edge_b, np.array([1.0, 0.5, 0.25]), current, fixed)
    assert np.allclose(drop, [0.0, 0.001, 0.003, 0.007])
    assert abs(fed - 0.001) < 1e-12


def test_load_without_path_to_a_feed_point_fails():
    current = np.array([0.0, 0.0, 0.001])
    fixed = np.array([True, False, False])
    try:
        ir_top.solve(3, np.array([0]), np.array([1]), np.array([1.0]), current, fixed)
    except ir_top.GridError as error:
        assert "no path to a feed point" in str(error)
    else:
        raise AssertionError("a stranded load was solved")


def test_wire_takes_sheet_resistance_between_stations():
    grid = ir_top.Grid(UM)
    grid.add_wire("M9", 1600, (0, 0), (10 * UM, 0))
    grid.build_lookup()
    grid.sources.append(grid.land("M9", 0, 0, pad=False))
    grid.loads.append((grid.land("M9", 5 * UM, 0), 0.001, "load"))
    keys, edge_a, edge_b, edge_g, _, _ = grid.network()
    assert len(keys) == 3
    assert np.allclose(edge_g, 1.6 / (ir_top.SHEET["M9"] * 5.0))


def test_rail_without_m1_under_it_fails():
    wires = [("M2", 18, "FOLLOWPIN", (0, 2 * UM), (10 * UM, 2 * UM))]
    try:
        ir_top.merge_rails(wires, [], {}, UM)
    except ir_top.GridError as error:
        assert "has no M1 rail tied under it" in str(error)
    else:
        raise AssertionError("a lone M2 rail was merged")


# GOOD GRID
def test_small_top_passes(tmp_path, capsys):
    write_case(tmp_path)
    code, out = check(tmp_path, capsys)
    assert code == 0, out
    assert out.splitlines()[-1] == "ir top: PASS"
    result = report(tmp_path)
    for net in ("VDD", "VSS"):
        rail = result["rails"][net]
        assert rail["cells"] == len(cells())
        assert rail["cells_over"] == 0
        assert set(rail["blocks"]) == {"BLOCK", "MEMORY"}
        assert 0 < rail["worst"]["pct"] < 2.0
        assert abs(rail["amperes"] - (len(cells()) * 2e-5 + 0.0005 + 0.00015) / 0.7) < 1e-9
        assert rail["sums"]["BLOCK"]["block_pct"] == 0.5


def test_block_current_follows_its_own_run(tmp_path, capsys):
    write_case(tmp_path)
    check(tmp_path, capsys)
    spread = report(tmp_path)["rails"]["VDD"]["blocks"]["BLOCK"][0]
    write_case(tmp_path, block_points=[96.5])
    check(tmp_path, capsys)
    lumped = report(tmp_path)["rails"]["VDD"]["blocks"]["BLOCK"][0]
    assert lumped["x"] > 95 > spread["x"]
    assert lumped["mv"] > spread["mv"]


# BAD INPUTS
def test_ten_times_the_current_fails(tmp_path, capsys):
    write_case(tmp_path)
    code, out = check(tmp_path, capsys, "--scale", "10")
    assert code == 1
    assert "error: VDD: the top drops" in out and "over 2%" in out
    assert "error: VSS: top and BLOCK add to" in out
    assert out.splitlines()[-1] == "ir top: FAIL"


def test_grid_without_ground_bumps_fails(tmp_path, capsys):
    write_case(tmp_path, without_ground_m9=True)
    code, out = check(tmp_path, capsys)
    assert code == 1
    assert "error: bumps: 1 bumps have no M9 strap of their net under the pad: VSS bump at (50.000, 50.000)" in out


def test_cell_without_power_fails(tmp_path, capsys):
    write_case(tmp_path, drop_power="cell_0_0")
    code, out = check(tmp_path, capsys)
    assert code == 1
    assert "1 instances of the layout have no power, first cell_0_0" in out


def test_block_run_without_pin_currents_fails(tmp_path, capsys):
    write_case(tmp_path)
    (tmp_path / "block" / "VSS.current.csv").write_text("Node0 Layer,Node0 X location\n")
    code, out = check(tmp_path, capsys)
    assert code == 1
    assert "VSS.current.csv" in out


def test_block_current_off_its_pins_fails(tmp_path, capsys):
    write_case(tmp_path, block_points=[99.5])
    code, out = check(tmp_path, capsys)
    assert code == 1
    assert "is on none of its pins" in out
