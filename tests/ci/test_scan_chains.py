import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import fault  # noqa: E402
import scan_chains  # noqa: E402

CHAINS = 8
DEPTH = 3
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


# SMALL NETLISTS
# Eight chains of three flops, with an inverter and a buffer between them, a
# functional load on each flop and a clock gate on chain 0, written as the
# router writes a level.
def flop_name(chain, position):
    return f"g_chain[{chain}].bits[{position}]$_DFF_P_"


def slice_netlist():
    lines = ["module mcr_slice (clk, rst_n, scan_en, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;",
             " input [7:0] scan_in;", " output [7:0] scan_out;",
             " wire gated_clk;", " wire clk_leaf;"]
    lines.append(" BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));")
    lines.append(" ICGx1_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(rst_n), .SE(scan_en), .CLK(clk_leaf));")
    for chain in range(CHAINS):
        clock = "gated_clk" if chain == 0 else "clk_leaf"
        previous = f"scan_in[{chain}]"
        for position in range(DEPTH):
            output = f"q_{chain}_{position}"
            lines.append(f" wire {output};")
            lines.append(f" wire func_{chain}_{position};")
            lines.append(f" SDFHx1_ASAP7_75t_L \\{flop_name(chain, position)}  (.CLK({clock}), .QN({output}), "
                         f".D(rst_n), .SE(scan_en), .SI({previous}));")
            lines.append(f" AND2x2_ASAP7_75t_R and_{chain}_{position} (.A({output}), .B(rst_n), "
                         f".Y(func_{chain}_{position}));")
            if position == 0:
                lines.append(f" wire link_{chain};")
                lines.append(f" INVx1_ASAP7_75t_SL inv_{chain} (.A({output}), .Y(link_{chain}));")
                output = f"link_{chain}"
            elif position == 1:
                lines.append(f" wire held_{chain};")
                lines.append(f" BUFx2_ASAP7_75t_R hold_{chain} (.A({output}), .Y(held_{chain}));")
                output = f"held_{chain}"
            previous = output
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist(order=SLICES, top_first=False):
    lines = ["module mcr_top (clk, rst_n, scan_en, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;",
             " input [7:0] scan_in;", " output [7:0] scan_out;"]
    links = [[f"scan_in[{chain}]" for chain in range(CHAINS)]]
    if top_first:
        links.append([f"top_q_{chain}" for chain in range(CHAINS)])
    for index in range(len(order)):
        links.append([f"link_{index}_{chain}" for chain in range(CHAINS)])
    for link in links[1:]:
        lines += [f" wire {name};" for name in link]
    if not top_first:
        lines += [f" wire top_q_{chain};" for chain in range(CHAINS)]
    first_slice = 1 if top_first else 0
    for index, name in enumerate(order):
        scan_in = ", ".join(reversed(links[first_slice + index]))
        scan_out = ", ".join(reversed(links[first_slice + index + 1]))
        lines.append(f" mcr_slice {name} (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), "
                     f".scan_in({{{scan_in}}}), .scan_out({{{scan_out}}}));")
    for chain in range(CHAINS):
        source = links[0][chain] if top_first else links[-1][chain]
        lines.append(f" SDFHx2_ASAP7_75t_R \\top_bits[{chain}]$_DFF_P_  (.CLK(clk), .QN(top_q_{chain}), "
                     f".D(rst_n), .SE(scan_en), .SI({source}));")
        tail = links[-1][chain] if top_first else f"top_q_{chain}"
        lines.append(f" BUFx2_ASAP7_75t_R out_{chain} (.A({tail}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


@pytest.fixture
def slice_file(tmp_path):
    path = tmp_path / "slice.v"
    path.write_text(slice_netlist())
    return path


def describe(path, **options):
    return scan_chains.describe(str(path), **options)


def broken(tmp_path, text):
    path = tmp_path / "broken.v"
    path.write_text(text)
    return path


# TRACING
def test_slice_chains_traced(slice_file):
    description, errors = describe(slice_file)
    assert errors == []
    assert description["flops"] == CHAINS * DEPTH
    for chain in description["chains"]:
        assert chain["length"] == DEPTH
        assert chain["inverted"] is False
        assert [element["flop"] for element in chain["elements"]] == \
            [flop_name(chain["chain"], position) for position in range(DEPTH)]
        assert chain["path_cells"] == 2


def test_top_chains_pass_slices_in_order(tmp_path, slice_file):
    block, _ = describe(slice_file)
    top = tmp_path / "top.v"
    top.write_text(top_netlist())
    description, errors = describe(top, blocks=[block], expect_blocks=SLICES)
    assert errors == []
    for chain in description["chains"]:
        assert chain["length"] == 1 + len(SLICES) * DEPTH
        assert chain["inverted"] is True
        assert [element.get("block") for element in chain["elements"]] == SLICES + [None]


def test_top_flops_ahead_of_slices_fail(tmp_path, slice_file):
    block, _ = describe(slice_file)
    top = tmp_path / "top.v"
    top.write_text(top_netlist(top_first=True))
    _, errors = describe(top, blocks=[block], expect_blocks=SLICES)
    assert len(errors) == CHAINS
    assert "block u_slice0 follows a top flop" in errors[0]


def test_top_slices_out_of_order_fail(tmp_path, slice_file):
    block, _ = describe(slice_file)
    top = tmp_path / "top.v"
    top.write_text(top_netlist(["u_slice0", "u_slice2", "u_slice1", "u_slice3"]))
    _, errors = describe(top, blocks=[block], expect_blocks=SLICES)
    assert len(errors) == CHAINS
    assert "passes u_slice0, u_slice2, u_slice1, u_slice3" in errors[0]


# FAULTS THE TRACER FINDS
def test_disconnected_scan_input_fails(tmp_path, slice_file):
    text = fault.set_pin(slice_file.read_text(), flop_name(2, 1), "SI", "1'b0")
    _, errors = describe(broken(tmp_path, text))
    assert f"chain 2: breaks after flop {flop_name(2, 0)}, whose output reaches no scan input or scan_out[2]" in errors
    assert f"flop {flop_name(2, 1)} is on no chain" in errors


def test_scan_inputs_swapped_across_chains_fail(tmp_path, slice_file):
    text = fault.swap_scan_inputs(slice_file.read_text(), flop_name(4, 1), flop_name(5, 1))
    _, errors = describe(broken(tmp_path, text))
    assert "chain 4: ends at scan_out[5], not scan_out[4]" in errors
    assert "chain 5: ends at scan_out[4], not scan_out[5]" in errors


def test_scan_inputs_swapped_within_chain_fail(tmp_path, slice_file):
    text = fault.swap_scan_inputs(slice_file.read_text(), flop_name(6, 0), flop_name(6, 2))
    _, errors = describe(broken(tmp_path, text))
    assert f"flop {flop_name(6, 0)} is on no chain" in errors


def test_flop_on_two_chains_fails(tmp_path, slice_file):
    text = fault.set_pin(slice_file.read_text(), flop_name(1, 0), "SI", "q_0_2")
    _, errors = describe(broken(tmp_path, text))
    assert any(error.startswith("chain 0: forks after flop") for error in errors)


def test_flop_without_scan_fails(tmp_path, slice_file):
    text = slice_file.read_text().replace(
        "endmodule", " DFFHQNx1_ASAP7_75t_R plain (.CLK(clk), .D(rst_n), .QN(plain_q));\nendmodule")
    _, errors = describe(broken(tmp_path, text))
    assert errors == ["flop plain (DFFHQNx1_ASAP7_75t_R) has no scan input"]


def test_unreadable_netlist_fails(tmp_path, capsys):
    path = broken(tmp_path, "module mcr_slice (clk);\n input clk;\n BUFx2_ASAP7_75t_R b (.A(clk)")
    code = scan_chains.main(["describe", str(path), "--out", str(tmp_path / "chains.json")])
    assert code == 1
    assert "FAIL" in capsys.readouterr().out
    assert not (tmp_path / "chains.json").exists()


# REPORT
def judged(slice_file, log_text, status=0):
    description, _ = describe(slice_file)
    return scan_chains.judge(description, log_text, status)


def clean_log(cycles=4 * (DEPTH + 16)):
    lines = [f"scan chain {chain} length {DEPTH} inverted 0 checked {cycles - DEPTH + 1} mismatches 0"
             for chain in range(CHAINS)]
    return "\n".join(lines + [f"scan shift done cycles {cycles}"]) + "\n"


def test_clean_log_passes(slice_file):
    lines, passed = judged(slice_file, clean_log())
    assert passed
    assert lines[-1] == "8 of 8 chains pass"


def test_log_without_closing_line_fails(slice_file):
    lines, passed = judged(slice_file, clean_log().replace("scan shift done", "scan shift"))
    assert not passed
    assert "simulation did not finish: no closing line in the log" in lines


def test_log_missing_a_chain_fails(slice_file):
    text = "\n".join(line for line in clean_log().splitlines() if not line.startswith("scan chain 6 "))
    lines, passed = judged(slice_file, text)
    assert not passed
    assert "FAIL  chain 6 length 3 inverted 0  no result in the log" in lines


def test_log_of_short_run_fails(slice_file):
    lines, passed = judged(slice_file, clean_log(cycles=2 * DEPTH))
    assert not passed


def test_simulator_exit_fails(slice_file):
    lines, passed = judged(slice_file, clean_log(), status=1)
    assert not passed
    assert "simulator exited 1" in lines


# SHIFT SIMULATION
def make(target, tmp_path, **variables):
    settings = [f"SCAN_OUT={tmp_path / 'scan'}"] + [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), target] + settings,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_shift_passes_on_small_slice(tmp_path, slice_file):
    code, out = make("scan-shift-slice", tmp_path, SCAN_SLICE_NETLIST=slice_file)
    assert code == 0, out
    report = (tmp_path / "scan" / "slice" / "report.txt").read_text()
    assert report.count("PASS  chain") == CHAINS
    assert "8 of 8 chains pass" in report


def test_shift_passes_on_small_top(tmp_path, slice_file):
    top = tmp_path / "top.v"
    top.write_text(top_netlist())
    code, out = make("scan-shift-top", tmp_path, SCAN_SLICE_NETLIST=slice_file, SCAN_TOP_NETLIST=top)
    assert code == 0, out
    chains = json.loads((tmp_path / "scan" / "top" / "chains.json").read_text())["chains"]
    assert [chain["length"] for chain in chains] == [1 + len(SLICES) * DEPTH] * CHAINS
    assert "8 of 8 chains pass" in (tmp_path / "scan" / "top" / "report.txt").read_text()


def test_shift_fails_without_scan_enable(tmp_path, slice_file):
    # The tracer follows scan inputs only, so this fault is left to the simulation.
    text = fault.tie_scan_enable(slice_file.read_text(), flop_name(3, 1))
    path = broken(tmp_path, text)
    assert describe(path)[1] == []
    code, out = make("scan-shift-slice", tmp_path, SCAN_SLICE_NETLIST=path)
    assert code != 0
    report = (tmp_path / "scan" / "slice" / "report.txt").read_text()
    assert "FAIL  chain 3 length 3" in report
    assert report.count("PASS  chain") == CHAINS - 1


def test_shift_fails_without_simulator(tmp_path, slice_file):
    code, out = make("scan-shift-slice", tmp_path, SCAN_SLICE_NETLIST=slice_file, SCAN_SIMULATOR="no-such-simulator")
    assert code != 0
    assert "FAIL  no simulator no-such-simulator" in out


def test_shift_fails_without_netlist(tmp_path):
    code, out = make("scan-shift-slice", tmp_path, SCAN_SLICE_NETLIST=tmp_path / "missing.v")
    assert code != 0
    assert "FAIL  no netlist or model" in out
