# ------------------------------------------------------------------------------
# test_wide_space.py : TopMetal2 space beside wide lines
# ------------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import klayout.db as db

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "wide_space.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True)


def write_lines(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lines")
    layer = layout.layer(134, 0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def test_fault_pairs_found(tmp_path):
    result = run("--fault", "--report", tmp_path / "fault.txt")
    assert result.returncode == 0, result.stdout
    assert "markers 2" in result.stdout


def test_rings_four_apart_fail(tmp_path):
    gds = tmp_path / "rings.gds"
    write_lines(gds, [(0, 0, 400, 10), (14, 14, 386, 24)])
    result = run("--gds", gds, "--report", tmp_path / "rings.txt")
    assert result.returncode == 1
    assert "TM2.bR space 4.00 um at (200.00, 12.00)" in result.stdout


def test_rings_five_apart_pass(tmp_path):
    gds = tmp_path / "rings.gds"
    write_lines(gds, [(0, 0, 400, 10), (15, 15, 385, 25)])
    result = run("--gds", gds, "--report", tmp_path / "rings.txt")
    assert result.returncode == 0, result.stdout
    assert "markers 0" in result.stdout


def test_no_topmetal2_fails(tmp_path):
    gds = tmp_path / "empty.gds"
    layout = db.Layout()
    layout.create_cell("empty")
    layout.write(str(gds))
    result = run("--gds", gds, "--report", tmp_path / "empty.txt")
    assert result.returncode != 0
