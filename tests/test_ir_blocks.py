"""scripts/ir_blocks.py on small made-up solver outputs: a pass, a miss on a block, a miss on a top cell,
and inputs that it cannot read."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ir_blocks  # noqa: E402

LEF = """MACRO blk
  PIN VDD
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 10.0 100.0 10.288 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 12.7 100.0 12.988 ;
    END
  END VSS
END blk
"""

SCRIPT = 'set ::so::volts "0.7"\nset ::so::ohms [list "M6" "0.38" "M7" "0.401"]\n'


def write_net(folder, net, block_volts, cell_volts, current):
    """One block node at (50, 10) with strap segments 6 um to either side"""
    (folder / f"{net}.tcl").write_text(SCRIPT)
    (folder / f"{net}.voltage.csv").write_text(
        "Instance,Terminal,Layer,X location,Y location,Voltage\n"
        f"cell_a,{net},M1,5.0000,5.0000,{cell_volts}\n"
        f"u_engine0,{net},M1,50.0000,10.0000,{block_volts}\n")
    (folder / f"{net}.current.csv").write_text(
        "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
        f"M6,44.0000,10.0000,M6,50.0000,10.0000,{current}\n"
        f"M6,50.0000,10.0000,M6,56.0000,10.0000,{current}\n"
        f"M6,44.0000,10.0000,M7,44.0000,10.0000,{current}\n")


def run(tmp_path, vdd_block, vdd_cell, vss_block, vss_cell, current="1.0e-03", block_drop="0.3"):
    lef = tmp_path / "blk.lef"
    lef.write_text(LEF)
    write_net(tmp_path, "VDD", vdd_block, vdd_cell, current)
    write_net(tmp_path, "VSS", vss_block, vss_cell, current)
    return ir_blocks.main([str(tmp_path), "--lef", str(lef), "--block-drop", block_drop])


def test_passes_when_the_grid_at_the_vias_is_within_the_limit(tmp_path, capsys):
    # 1 mA through 6 um of 0.288 um strap at 0.38 ohm a square is 7.9 mV: the node reads 12 mV of
    # drop, the grid at its vias 4.1 mV (0.58%), 0.88% with the block's own 0.3%.
    assert run(tmp_path, "0.688", "0.699", "0.012", "0.001") == 0
    assert "PASS" in capsys.readouterr().out


def test_fails_when_the_grid_at_a_block_is_over_the_tops_share(tmp_path, capsys):
    # Node 20 mV down: the grid at its vias 12.1 mV (1.73%)
    assert run(tmp_path, "0.680", "0.699", "0.012", "0.001") == 1
    output = capsys.readouterr().out
    assert "1.73% OVER" in output and "FAIL" in output


def test_fails_when_a_blocks_total_is_over_the_shared_limit(tmp_path, capsys):
    # The grid at the vias 4.1 mV (0.58%) passes the top's share; with an own drop of 1.5% the total
    # of 2.08% does not.
    assert run(tmp_path, "0.688", "0.699", "0.012", "0.001", block_drop="1.5") == 1
    output = capsys.readouterr().out
    assert "2.08% OVER" in output and "FAIL" in output


def test_fails_when_a_top_cell_is_over_the_limit(tmp_path, capsys):
    assert run(tmp_path, "0.688", "0.688", "0.012", "0.012") == 1
    assert "FAIL" in capsys.readouterr().out


def test_cannot_run_without_a_current_file(tmp_path, capsys):
    run(tmp_path, "0.688", "0.699", "0.012", "0.001")
    (tmp_path / "VSS.current.csv").unlink()
    lef = tmp_path / "blk.lef"
    assert ir_blocks.main([str(tmp_path), "--lef", str(lef), "--block-drop", "0.3"]) == 2
    assert "cannot run" in capsys.readouterr().out


def test_cannot_run_on_an_unparsed_line(tmp_path, capsys):
    run(tmp_path, "0.688", "0.699", "0.012", "0.001")
    with (tmp_path / "VDD.voltage.csv").open("a") as stream:
        stream.write("u_engine1,VDD,M1,not-a-number,1.0,0.69\n")
    lef = tmp_path / "blk.lef"
    assert ir_blocks.main([str(tmp_path), "--lef", str(lef), "--block-drop", "0.3"]) == 2
    assert "unparsed line" in capsys.readouterr().out


def test_cannot_run_without_a_strap_segment_at_the_node(tmp_path, capsys):
    lef = tmp_path / "blk.lef"
    run(tmp_path, "0.688", "0.699", "0.012", "0.001")
    text = (tmp_path / "VDD.voltage.csv").read_text().replace("50.0000,10.0000", "70.0000,10.0000")
    (tmp_path / "VDD.voltage.csv").write_text(text)
    assert ir_blocks.main([str(tmp_path), "--lef", str(lef), "--block-drop", "0.3"]) == 2
    assert "no strap segment" in capsys.readouterr().out


def test_reads_the_blocks_drop_from_its_report(tmp_path, capsys):
    run(tmp_path, "0.688", "0.699", "0.012", "0.001")
    report = tmp_path / "report.json"
    report.write_text('{"figures": {"ir_drop_pct": 0.3}}')
    lef = tmp_path / "blk.lef"
    assert ir_blocks.main([str(tmp_path), "--lef", str(lef), "--block-report", str(report)]) == 0
    report.write_text('{"figures": {}}')
    assert ir_blocks.main([str(tmp_path), "--lef", str(lef), "--block-report", str(report)]) == 2
    assert "no ir_drop_pct" in capsys.readouterr().out
