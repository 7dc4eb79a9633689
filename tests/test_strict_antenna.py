# -----------------------------------------------------------------------------
# test_strict_antenna.py : strict antenna check on a drawn bad net
# -----------------------------------------------------------------------------
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"


def draw(path: Path, length: float) -> None:
    """An inverter whose input pin carries a Metal1 strip of the given length."""
    layout = db.Layout()
    layout.read(str(CELLS))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(-length, 1.52, 0.625, 1.85))
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(str(path), options)


def run(tmp_path: Path, length: float) -> subprocess.CompletedProcess:
    gds = tmp_path / f"case_{int(length)}.gds"
    draw(gds, length)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/strict_antenna.py"), "--gds", str(gds),
         "--top", "antenna_case", "--out", str(tmp_path / f"out_{int(length)}"), "--threads", "1"],
        capture_output=True, text=True)


@pytest.mark.parametrize("length, passes", [(20.0, True), (200.0, False)])
def test_strip_on_gate(tmp_path, length, passes):
    result = run(tmp_path, length)
    print(result.stdout, result.stderr)
    # 0.33 um x length over 0.2418 um2 of gate: about 29 and 273
    assert (result.returncode == 0) == passes
    if not passes:
        assert "Ant.b_Metal1" in result.stdout
        assert "FAIL strict antenna" in result.stdout
    else:
        assert "markers none" in result.stdout
