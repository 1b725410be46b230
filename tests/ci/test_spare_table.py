import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import spare_table  # noqa: E402

DBU = 2000
MASTERS = {"nand2": "NAND2xp5_ASAP7_75t_R", "nor2": "NOR2xp33_ASAP7_75t_L", "aoi21": "AOI21xp5_ASAP7_75t_SL",
           "oai21": "OAI21xp5_ASAP7_75t_R", "inv_weak": "INVx1_ASAP7_75t_R", "inv_strong": "INVx3_ASAP7_75t_R",
           "buf_weak": "BUFx2_ASAP7_75t_R", "buf_strong": "BUFx4_ASAP7_75t_SL", "xor2": "XOR2xp5_ASAP7_75t_R",
           "mux": "AO22x1_ASAP7_75t_R", "scan_flop": "SDFHx1_ASAP7_75t_R", "tie_high": "TIEHIx1_ASAP7_75t_R",
           "tie_low": "TIELOx1_ASAP7_75t_R"}
UNITS = """# unit  clusters  registers
alpha   1  ^u_alpha\\.state\\[
beta    2  ^u_beta\\.  ^beta_q
"""


# SMALL LAYOUTS
# One alpha cluster at (20, 10) um, beta clusters at (100, 10) and (100, 50),
# a grid cluster at (60, 90), with positions in units of 0.5 nm.
def place(x, y):
    return f"+ PLACED ( {round(x * DBU)} {round(y * DBU)} ) N ;"


def cluster(unit, index, x, y, kinds=spare_table.KINDS, labels=None):
    lines = []
    for number, kind in enumerate(kinds):
        label = labels[number] if labels else f"{kind}_0"
        lines.append(f"    - spare_{unit}_{index}__{label} {MASTERS[kind]} + SOURCE DIST {place(x, y)}")
    return lines


def registers():
    return [f"    - u_alpha.state\\[0\\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R {place(10, 10)}",
            f"    - u_alpha.state\\[1\\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_L {place(25, 14)}",
            f"    - u_alpha.state\\[2\\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R {place(50, 10)}",
            f"    - u_beta.count\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_R + SOURCE TIMING {place(90, 10)}",
            f"    - beta_q\\[1\\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R {place(100, 44)}",
            f"    - u_other.flag$_DFF_P_ SDFHx1_ASAP7_75t_R {place(200, 200)}"]


def spares():
    misleading = [f"{kind}_0" for kind in reversed(spare_table.KINDS)]
    return (cluster("alpha", 0, 20, 10, labels=misleading) + cluster("beta", 0, 100, 10)
            + cluster("beta", 1, 100, 50) + cluster("grid", 0, 60, 90))


def others():
    return ["    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;",
            "    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 540 ) FS ;",
            f"    - U12 NAND2xp5_ASAP7_75t_R {place(5, 5)}"]


# SPARE WIRING
# As the spares stage leaves it: the NAND, AOI, inverter and buffer inputs on
# the cluster's high tie, the rest on its low tie, outputs open, and the flops
# on the clock, scan_en and one chain from scan_in to scan_out.
HIGH_KINDS = {"nand2", "aoi21", "inv_weak", "inv_strong", "buf_weak", "buf_strong"}


def wiring(components):
    nets = {"clk_leaf_0": [], "scan_en": []}
    driver, links = ("PIN", "scan_in"), 0
    for line in components:
        fields = line.split()
        if fields[:1] != ["-"]:
            continue
        name, master = fields[1], fields[2]
        match, kind = spare_table.SPARE_NAME.match(name), spare_table.kind_of(master)
        if not (match and kind):
            continue
        cluster = f"spare_{match['unit']}_{match['index']}__"
        high, low = nets.setdefault(cluster + "high", []), nets.setdefault(cluster + "low", [])
        if kind == "tie_high":
            high.append((name, "H"))
        elif kind == "tie_low":
            low.append((name, "L"))
        elif kind == "scan_flop":
            low.append((name, "D"))
            nets["clk_leaf_0"].append((name, "CLK"))
            nets["scan_en"].append((name, "SE"))
            nets[f"scan_chain0_{links}"] = [driver, (name, "SI")]
            driver, links = (name, "QN"), links + 1
        else:
            tie = high if kind in HIGH_KINDS else low
            tie += [(name, pin) for pin in spare_table.INPUTS[kind]]
    nets[f"scan_chain0_{links}"] = [driver, ("PIN", "scan_out")]
    return {name: pins for name, pins in nets.items() if pins}


def move(nets, component, pin, net):
    """Takes a pin off its net and puts it on another, made if new; net None leaves the pin open."""
    for pins in nets.values():
        if (component, pin) in pins:
            pins.remove((component, pin))
    if net is not None:
        nets.setdefault(net, []).append((component, pin))
    return nets


def net_lines(nets):
    lines = []
    for name, pins in nets.items():
        groups = [f"( {component} {pin} )" for component, pin in pins]
        lines.append(f"    - {name} " + " ".join(groups[:4]))
        lines += ["      " + " ".join(groups[start:start + 4]) for start in range(4, len(groups), 4)]
        lines.append("      + USE SIGNAL ;")
    return lines


def write_def(tmp_path, components, units_line="UNITS DISTANCE MICRONS 2000 ;", count=None, nets=None,
              net_count=None):
    statements = sum(1 for line in components if line.lstrip().startswith("-"))
    if nets is None:
        nets = wiring(components)
    if isinstance(nets, dict):
        nets = net_lines(nets)
    net_statements = sum(1 for line in nets if line.lstrip().startswith("-"))
    text = "\n".join(["VERSION 5.8 ;", "DESIGN mcr_slice ;", units_line,
                      "DIEAREA ( 0 0 ) ( 600000 600000 ) ;",
                      f"COMPONENTS {statements if count is None else count} ;"]
                     + components + ["END COMPONENTS",
                                     f"NETS {net_statements if net_count is None else net_count} ;"]
                     + nets + ["END NETS", "END DESIGN"]) + "\n"
    path = tmp_path / "final.def"
    path.write_text(text)
    return path


def write_units(tmp_path, text=UNITS):
    path = tmp_path / "spares.txt"
    path.write_text(text)
    return path


def run(tmp_path, capsys, components, *options, units=UNITS, **layout):
    arguments = [str(write_def(tmp_path, components, **layout)), "--units", str(write_units(tmp_path, units))]
    code = spare_table.main(arguments + list(options))
    captured = capsys.readouterr()
    return code, captured.out, captured.err


def row(out, name, after=""):
    lines = out.splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith(after)) if after else 0
    return next(line.split() for line in lines[start:] if line.split()[:1] == [name])


def complete():
    return others() + registers() + spares()


# COMPLETE LAYOUT
def test_complete_layout_passes_with_counts_and_distances(tmp_path, capsys):
    out_file = tmp_path / "spares.rpt"
    code, out, err = run(tmp_path, capsys, complete(), "--out", str(out_file))
    assert code == 0, err
    assert err == ""
    assert out.splitlines()[0] == f"generated by scripts/spare_table.py from {tmp_path / 'final.def'} " \
                                  f"with unit table {tmp_path / 'spares.txt'}"
    assert "design mcr_slice: 6 registers, 52 spare cells" in out
    assert row(out, "alpha") == ["alpha", "1", "1"] + ["1"] * 13 + ["13"]
    assert row(out, "beta") == ["beta", "2", "2"] + ["2"] * 13 + ["26"]
    assert row(out, "grid") == ["grid", "-", "1"] + ["1"] * 13 + ["13"]
    assert row(out, "total") == ["total", "3", "4"] + ["4"] * 13 + ["52"]
    assert "spare cells: 52, area not computed (no LEF given)" in out
    distances = "Distance in um"
    assert row(out, "alpha", distances) == ["alpha", "3"] + ["10.0/30.0"] * 13
    assert row(out, "beta", distances) == ["beta", "2"] + ["8.0/10.0"] * 13
    assert out.splitlines()[-1] == "spare table: PASS"
    assert out_file.read_text() == out


def test_kind_comes_from_master_not_label(tmp_path, capsys):
    components = [line.replace(" INVx1_", " INVx3_") if "spare_alpha_" in line else line for line in complete()]
    code, out, err = run(tmp_path, capsys, components)
    assert code == 1
    assert "region alpha has no spare of kind inv_weak" in err
    assert row(out, "alpha")[7:9] == ["0", "2"]


def test_area_from_lef(tmp_path, capsys):
    lef = tmp_path / "cells.lef"
    lef.write_text("".join(f"MACRO {master}\n  CLASS CORE ;\n  SIZE 0.5 BY 0.27 ;\nEND {master}\n"
                           for master in MASTERS.values()))
    code, out, err = run(tmp_path, capsys, complete(), "--lef", str(lef))
    assert code == 0, err
    assert "spare cells: 52, area 7.02 um2" in out


def test_spare_master_without_size_fails(tmp_path, capsys):
    lef = tmp_path / "cells.lef"
    lef.write_text("MACRO NAND2xp5_ASAP7_75t_R\n  SIZE 0.324 BY 0.27 ;\nEND NAND2xp5_ASAP7_75t_R\n")
    code, out, err = run(tmp_path, capsys, complete(), "--lef", str(lef))
    assert code == 1
    assert "spare master TIELOx1_ASAP7_75t_R has no SIZE in the given LEFs" in err
    assert "area not computed" in out


def test_units_per_micron_are_read(tmp_path, capsys):
    code, out, err = run(tmp_path, capsys, complete(), units_line="UNITS DISTANCE MICRONS 1000 ;")
    assert code == 0, err
    assert row(out, "alpha", "Distance in um") == ["alpha", "3"] + ["20.0/60.0"] * 13


# MISSING SPARES
def test_layout_without_spares_fails(tmp_path, capsys):
    code, out, err = run(tmp_path, capsys, others() + registers())
    assert code == 1
    assert "has no spare cells" in err
    for region in ("alpha", "beta", "grid"):
        assert f"error: region {region} has no spare cluster, so every kind is missing" in err
    assert row(out, "alpha", "Distance in um") == ["alpha", "3"] + ["--"] * 13
    assert row(out, "beta", "Distance in um") == ["beta", "2"] + ["--"] * 13
    assert not any("0.0" in line for line in out.splitlines() if line.startswith(("alpha", "beta")))
    assert out.splitlines()[-1] == "spare table: FAIL, 4 faults"


def test_region_missing_one_kind_fails(tmp_path, capsys):
    components = [line for line in complete() if not line.lstrip().startswith("- spare_beta_")]
    components += cluster("beta", 0, 100, 10, [kind for kind in spare_table.KINDS if kind != "tie_low"])
    components += cluster("beta", 1, 100, 50, [kind for kind in spare_table.KINDS if kind != "tie_low"])
    code, out, err = run(tmp_path, capsys, components)
    assert code == 1
    assert sorted(err.strip().splitlines()) == [
        "error: region beta has no spare of kind tie_low",
        "error: tie net spare_beta_0__low holds inputs of its cluster but not its tie cell",
        "error: tie net spare_beta_1__low holds inputs of its cluster but not its tie cell"]
    assert row(out, "beta")[-2:] == ["0", "24"]


def test_kind_in_other_region_still_gives_distance(tmp_path, capsys):
    components = [line for line in complete() if not line.lstrip().startswith("- spare_alpha_0__")]
    components += cluster("alpha", 0, 20, 10, [kind for kind in spare_table.KINDS if kind != "xor2"])
    code, out, err = run(tmp_path, capsys, components)
    assert code == 1
    assert "region alpha has no spare of kind xor2" in err
    alpha = row(out, "alpha", "Distance in um")
    assert alpha[2 + spare_table.KINDS.index("xor2")] == "79.0/90.0"


def test_missing_grid_fails_unless_not_required(tmp_path, capsys):
    components = [line for line in complete() if not line.lstrip().startswith("- spare_grid_")]
    code, _, err = run(tmp_path, capsys, components)
    assert code == 1
    assert "region grid has no spare cluster, so every kind is missing" in err
    code, out, err = run(tmp_path, capsys, components, "--no-grid")
    assert code == 0, err
    assert not any(line.startswith("grid") for line in out.splitlines())


def test_fewer_clusters_than_planned_fails(tmp_path, capsys):
    components = [line for line in complete() if not line.lstrip().startswith("- spare_beta_1_")]
    code, _, err = run(tmp_path, capsys, components)
    assert code == 1
    assert "region beta has 1 spare clusters, " in err


# REGISTERS
def test_unit_matching_no_register_fails(tmp_path, capsys):
    units = UNITS + "gamma   1  ^u_gamma\\.\n"
    code, out, err = run(tmp_path, capsys, complete() + cluster("gamma", 0, 150, 150), units=units)
    assert code == 1
    assert "unit gamma: its regexes (^u_gamma\\.) match no register" in err
    assert row(out, "gamma", "Distance in um") == ["gamma", "0"] + ["--"] * 13


def test_regex_matching_no_register_fails(tmp_path, capsys):
    units = UNITS.replace("^beta_q", "^beta_q  ^beta_old_q")
    code, _, err = run(tmp_path, capsys, complete(), units=units)
    assert code == 1
    assert "unit beta: regex ^beta_old_q matches no register" in err


def test_bad_unit_table_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete(), units=UNITS + "delta  one  ^u_delta\\.\nepsilon 1 (\n")
    assert code == 1
    assert "unit delta has cluster count 'one'" in err
    assert "unit epsilon: bad regex '('" in err


def test_missing_unit_table_fails(tmp_path, capsys):
    code = spare_table.main([str(write_def(tmp_path, complete())), "--units", str(tmp_path / "absent.txt")])
    assert code == 1
    assert "cannot read the unit table" in capsys.readouterr().err


# SPARE NAMES AND MASTERS
def test_unknown_spare_master_fails(tmp_path, capsys):
    components = complete() + [f"    - spare_alpha_0__nand3_0 NAND3xp33_ASAP7_75t_R {place(20, 10)}",
                               f"    - spare_alpha_0__inv_2 INVxp67_ASAP7_75t_R {place(20, 10)}"]
    code, _, err = run(tmp_path, capsys, components)
    assert code == 1
    assert "spare spare_alpha_0__nand3_0 has master NAND3xp33_ASAP7_75t_R, which is no spare kind" in err
    assert "spare spare_alpha_0__inv_2 has master INVxp67_ASAP7_75t_R, which is no spare kind" in err


def test_unparsed_spare_name_fails(tmp_path, capsys):
    components = complete() + [f"    - spare_alpha__nand2_0 NAND2xp5_ASAP7_75t_R {place(20, 10)}"]
    code, _, err = run(tmp_path, capsys, components)
    assert code == 1
    assert "spare spare_alpha__nand2_0 does not parse as spare_<unit>_<index>__<cell>" in err


def test_spare_of_unknown_unit_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete() + cluster("lane9", 0, 20, 10))
    assert code == 1
    assert "names unit lane9, which is not in" in err


def test_master_kinds():
    assert spare_table.kind_of("NAND2x1p5_ASAP7_75t_L") == "nand2"
    assert spare_table.kind_of("INVx2_ASAP7_75t_SL") == "inv_strong"
    assert spare_table.kind_of("BUFx2_ASAP7_75t_R") == "buf_weak"
    assert spare_table.kind_of("BUFx12f_ASAP7_75t_R") == "buf_strong"
    assert spare_table.kind_of("SDFHx4_ASAP7_75t_R") == "scan_flop"
    for master in ("AOI22xp5_ASAP7_75t_R", "AOI211xp5_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_SRAM",
                   "DFFHQNx1_ASAP7_75t_R", "BUFx2", "NAND2xp5"):
        assert spare_table.kind_of(master) is None


# DEF PARSING
def test_multiline_component_parses(tmp_path, capsys):
    components = [line for line in complete() if "beta_q" not in line]
    components += ["    - beta_q\\[1\\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R",
                   "      + SOURCE TIMING",
                   f"      + PLACED ( {100 * DBU} {44 * DBU} )",
                   "      N",
                   "      ;"]
    code, out, err = run(tmp_path, capsys, components)
    assert code == 0, err
    assert row(out, "beta", "Distance in um") == ["beta", "2"] + ["8.0/10.0"] * 13


def test_unparsed_component_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete() + ["    - U9 NAND2xp5_ASAP7_75t_R + PLACED ( 10 ) N ;"])
    assert code == 1
    assert "cannot parse component '- U9 NAND2xp5_ASAP7_75t_R + PLACED ( 10 ) N ;'" in err


def test_component_without_end_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete() + [f"    - U10 NAND2xp5_ASAP7_75t_R {place(5, 5)[:-2]}"])
    assert code == 1
    assert "cannot parse component '- U10 NAND2xp5_ASAP7_75t_R" in err


def test_unplaced_register_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete() + ["    - u_beta.late$_DFF_P_ SDFHx1_ASAP7_75t_R + UNPLACED ;"])
    assert code == 1
    assert "u_beta.late$_DFF_P_ is not placed" in err


def test_wrong_component_count_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete(), count=90)
    assert code == 1
    assert "COMPONENTS declares 90 components, the section holds 61" in err


def test_def_without_components_fails(tmp_path, capsys):
    path = tmp_path / "final.def"
    path.write_text("VERSION 5.8 ;\nDESIGN mcr_slice ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    code = spare_table.main([str(path), "--units", str(write_units(tmp_path))])
    assert code == 1
    assert "has no COMPONENTS section" in capsys.readouterr().err


def test_def_without_units_fails(tmp_path, capsys):
    code, out, err = run(tmp_path, capsys, complete(), units_line="")
    assert code == 1
    assert out == ""
    assert "has no UNITS DISTANCE MICRONS line" in err


def test_missing_def_fails(tmp_path, capsys):
    code = spare_table.main([str(tmp_path / "absent.def"), "--units", str(write_units(tmp_path))])
    assert code == 1
    assert "cannot read the DEF" in capsys.readouterr().err


# SPARE USE
def listed(out):
    return [line for line in out.splitlines() if line.startswith("spare_")]


def test_unchanged_wiring_has_no_used_spare(tmp_path, capsys):
    code, out, err = run(tmp_path, capsys, complete())
    assert code == 0, err
    assert "Used spare cells: 0 of 52" in out
    assert listed(out) == []
    assert row(out, "total", "Used spare cells by region") == ["total"] + ["0"] * 14
    assert sum(line.startswith("rule: ") for line in out.splitlines()) == len(spare_table.RULES)


def test_used_gate_is_listed_and_counted(tmp_path, capsys):
    nets = wiring(complete())
    nets["u_beta.count_next"] = [("U12", "Y")]
    move(nets, "spare_beta_0__nand2_0", "A", "u_beta.count_next")
    move(nets, "spare_beta_0__nand2_0", "Y", "eco_count_enable")
    move(nets, "u_beta.count\\[0\\]$_DFF_P_", "D", "eco_count_enable")
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert "Used spare cells: 1 of 52" in out
    assert len(listed(out)) == 1
    assert listed(out)[0].split()[:2] == ["spare_beta_0__nand2_0", "nand2"]
    assert "output loaded, input off the ties" in listed(out)[0]
    assert listed(out)[0].endswith("A=u_beta.count_next B=spare_beta_0__high Y=eco_count_enable")
    used = "Used spare cells by region"
    assert row(out, "beta", used) == ["beta", "1"] + ["0"] * 12 + ["1"]
    assert row(out, "total", used) == ["total", "1"] + ["0"] * 12 + ["1"]
    used_table = out.split(used)[1].split("Distance")[0]
    assert [line.split()[0] for line in used_table.splitlines()[3:] if line] == ["beta", "total"]
    assert row(out, "beta") == ["beta", "2", "2"] + ["2"] * 13 + ["26"]


def test_gate_with_loaded_output_alone_is_used(tmp_path, capsys):
    nets = move(wiring(complete()), "spare_grid_0__xor2_0", "Y", "U12_b")
    nets["U12_b"].append(("U12", "B"))
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert [line.split()[:4] for line in listed(out)] == [["spare_grid_0__xor2_0", "xor2", "output", "loaded"]]
    assert row(out, "grid", "Used spare cells by region")[-1] == "1"


def test_distance_skips_used_spare(tmp_path, capsys):
    # The alpha cluster's NAND2 carries the label tie_low_0, so the kind is the master's.
    nets = move(wiring(complete()), "spare_alpha_0__tie_low_0", "B", "u_alpha.enable")
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert listed(out)[0].split()[:2] == ["spare_alpha_0__tie_low_0", "nand2"]
    assert "nearest unused spare" in out
    alpha = row(out, "alpha", "Distance in um")
    assert alpha[2 + spare_table.KINDS.index("nand2")] == "79.0/90.0"
    assert alpha[2 + spare_table.KINDS.index("nor2")] == "10.0/30.0"
    assert row(out, "alpha")[3 + spare_table.KINDS.index("nand2")] == "1"


def test_every_spare_of_a_kind_used_leaves_no_distance(tmp_path, capsys):
    nets = wiring(complete())
    for name in ("spare_alpha_0__tie_low_0", "spare_beta_0__nand2_0", "spare_beta_1__nand2_0",
                 "spare_grid_0__nand2_0"):
        move(nets, name, "A", "u_alpha.enable")
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert "Used spare cells: 4 of 52" in out
    assert row(out, "alpha", "Distance in um")[2 + spare_table.KINDS.index("nand2")] == "--"
    assert "every spare of kind nand2 is used" in out


def test_flop_used_by_its_d(tmp_path, capsys):
    nets = move(wiring(complete()), "spare_beta_1__scan_flop_0", "D", "u_beta.sticky_next")
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert [line.split()[:2] for line in listed(out)] == [["spare_beta_1__scan_flop_0", "scan_flop"]]
    assert "D off the low tie" in listed(out)[0]
    assert row(out, "beta", "Used spare cells by region")[1 + spare_table.KINDS.index("scan_flop")] == "1"


def scan_path_through_repeaters(nets, flop):
    """Puts a hold buffer and an inverter pair between a flop's QN and the next scan input."""
    link = next(name for name, pins in nets.items() if (flop, "QN") in pins)
    follower = next(pin for pin in nets[link] if pin != (flop, "QN"))
    nets[link] = [(flop, "QN"), ("hold7", "A")]
    nets["net_hold7"] = [("hold7", "Y"), ("rebuffer8", "A")]
    nets["net_rebuffer8"] = [("rebuffer8", "Y"), ("rebuffer9", "A")]
    nets["net_rebuffer9"] = [("rebuffer9", "Y"), follower]
    return nets


REPEATERS = [f"    - hold7 BUFx2_ASAP7_75t_R {place(30, 30)}", f"    - rebuffer8 INVx1_ASAP7_75t_R {place(32, 30)}",
             f"    - rebuffer9 INVx1_ASAP7_75t_R {place(34, 30)}"]


def test_flop_on_scan_path_through_repeaters_is_unused(tmp_path, capsys):
    components = complete() + REPEATERS
    nets = scan_path_through_repeaters(wiring(components), "spare_beta_0__scan_flop_0")
    code, out, err = run(tmp_path, capsys, components, nets=nets)
    assert code == 0, err
    assert "Used spare cells: 0 of 52" in out


def test_flop_used_by_a_load_past_its_repeaters(tmp_path, capsys):
    components = complete() + REPEATERS
    nets = scan_path_through_repeaters(wiring(components), "spare_beta_0__scan_flop_0")
    nets["net_rebuffer8"].append(("U12", "A"))
    code, out, err = run(tmp_path, capsys, components, nets=nets)
    assert code == 0, err
    assert [line.split()[:2] for line in listed(out)] == [["spare_beta_0__scan_flop_0", "scan_flop"]]
    assert "QN drives U12 A" in listed(out)[0]


def test_tie_used_by_a_load_outside_its_cluster(tmp_path, capsys):
    nets = wiring(complete())
    nets["spare_beta_0__high"].append(("U12", "A"))
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert [line.split()[:2] for line in listed(out)] == [["spare_beta_0__tie_high_0", "tie_high"]]
    assert "tie net reaches U12" in listed(out)[0]


# UNREAD WIRING
def test_gate_input_on_no_net_fails_once(tmp_path, capsys):
    nets = move(wiring(complete()), "spare_beta_0__nor2_0", "B", None)
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 1
    assert err.strip().splitlines() == ["error: spare gate spare_beta_0__nor2_0 has input B on no net"]
    assert out.splitlines()[-1] == "spare table: FAIL, 1 faults"


def test_flop_clock_on_no_net_fails(tmp_path, capsys):
    nets = move(wiring(complete()), "spare_grid_0__scan_flop_0", "CLK", None)
    code, _, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 1
    assert "spare flop spare_grid_0__scan_flop_0 has CLK on no net" in err


def test_pin_without_rule_fails(tmp_path, capsys):
    nets = wiring(complete())
    nets["spare_beta_0__high"].append(("spare_beta_0__nand2_0", "C"))
    code, _, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 1
    assert "spare spare_beta_0__nand2_0 has pin C on net spare_beta_0__high, which the rules of kind nand2" in err


def test_pin_on_two_nets_fails(tmp_path, capsys):
    nets = wiring(complete())
    nets["u_alpha.enable"] = [("spare_beta_0__inv_weak_0", "A")]
    code, _, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 1
    assert "pin A of spare_beta_0__inv_weak_0 is on nets" in err


def test_tie_net_without_its_tie_fails(tmp_path, capsys):
    nets = move(wiring(complete()), "spare_beta_1__tie_high_0", "H", "u_beta.force")
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 1
    assert "tie net spare_beta_1__high holds inputs of its cluster but not its tie cell" in err
    assert "output off its tie net" in listed(out)[0]


# NET PARSING
def test_routed_net_over_several_lines_parses(tmp_path, capsys):
    nets = net_lines(move(wiring(complete()), "spare_beta_0__nand2_0", "Y", None))
    nets += ["    - eco_count_enable ( spare_beta_0__nand2_0 Y )",
             "      ( u_beta.count\\[0\\]$_DFF_P_ D + SYNTHESIZED ) + USE SIGNAL",
             f"      + ROUTED M2 ( {100 * DBU} {10 * DBU} ) ( * {44 * DBU} )",
             f"      NEW M3 ( {100 * DBU} {44 * DBU} ) ( {90 * DBU} * ) ;"]
    code, out, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 0, err
    assert listed(out)[0].split()[:4] == ["spare_beta_0__nand2_0", "nand2", "output", "loaded"]


def test_unparsed_net_fails(tmp_path, capsys):
    nets = net_lines(wiring(complete())) + ["    - u_alpha.enable ( U12 Y ( spare_beta_0__nand2_0 A ) ;"]
    code, _, err = run(tmp_path, capsys, complete(), nets=nets)
    assert code == 1
    assert err.strip().splitlines()[0].endswith("cannot parse net 'u_alpha.enable'")


def test_wrong_net_count_fails(tmp_path, capsys):
    code, _, err = run(tmp_path, capsys, complete(), net_count=3)
    assert code == 1
    assert f"NETS declares 3 nets, the section holds {len(wiring(complete()))}" in err


def test_def_without_nets_fails(tmp_path, capsys):
    path = write_def(tmp_path, complete())
    path.write_text(path.read_text().replace("NETS", "SPECIALNETS"))
    code = spare_table.main([str(path), "--units", str(write_units(tmp_path))])
    assert code == 1
    assert "has no NETS section, so the use of the spares cannot be read" in capsys.readouterr().err


# NEAREST SEARCH
def test_nearest_matches_brute_force():
    generator = random.Random(7)
    points = [(generator.randrange(0, 400000, 54), generator.randrange(0, 300000, 270)) for _ in range(60)]
    search = spare_table.Nearest(points)
    for _ in range(500):
        x, y = generator.randrange(-1000, 401000), generator.randrange(-1000, 301000)
        assert search.distance(x, y) == min(abs(x - px) + abs(y - py) for px, py in points)
