# -----------------------------------------------------------------------------
# test_density.py : density report reader and metal measurement
# -----------------------------------------------------------------------------
import importlib.util
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("density", ROOT / "scripts/density.py")
density = importlib.util.module_from_spec(spec)
spec.loader.exec_module(density)

SLITS = [f"Slt.i_{metal}" for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]


def report(path: Path, categories, items) -> Path:
    """A report database shaped like the deck's, with (rule, ratio) items."""
    lines = ['<?xml version="1.0" encoding="utf-8"?>', "<report-database>",
             " <description>Density DRC Run Report at</description>", " <top-cell>case</top-cell>", " <categories>"]
    lines += [f"  <category><name>{name}</name><description>{name} rule</description><categories/></category>"
              for name in categories]
    lines += [" </categories>", " <items>"]
    for name, ratio in items:
        lines += ["  <item>", f"   <category>'{name}'</category>", "   <cell>case</cell>", "   <values>",
                  "    <value>polygon: (0,0;0,100;100,100;100,0)</value>",
                  f"    <value>text: 'ratio_percent     : {ratio:.3f}'</value>", "   </values>", "  </item>"]
    lines += [" </items>", "</report-database>"]
    path.write_text("\n".join(lines) + "\n")
    return path


def draw(path: Path, boxes) -> Path:
    """One cell with boxes in um, given as ((layer, datatype), box) pairs."""
    layout = db.Layout()
    cell = layout.create_cell("case")
    for layer, box in boxes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    layout.write(str(path))
    return path


# =============================================================================
# Report reader
# =============================================================================

def test_missing_report_fails(tmp_path):
    with pytest.raises(density.DensityError, match="cannot read"):
        density.read_report(tmp_path / "absent.lyrdb")


def test_truncated_report_fails(tmp_path):
    whole = report(tmp_path / "whole.lyrdb", SLITS + ["M2.j"], [("M2.j", 28.0)]).read_text()
    truncated = tmp_path / "truncated.lyrdb"
    truncated.write_text(whole[: len(whole) // 2])
    with pytest.raises(density.DensityError, match="cannot read"):
        density.read_report(truncated)


def test_report_without_categories_fails(tmp_path):
    path = report(tmp_path / "other.lyrdb", ["M1.b"], [("M1.b", 1.0)])
    with pytest.raises(density.DensityError, match="Slt.i_M1"):
        density.read_report(path)


def test_well_formed_report_lists_rules(tmp_path):
    path = report(tmp_path / "good.lyrdb", SLITS + ["M2.j", "M2Fil.h"],
                  [("M2.j", 27.995), ("M2Fil.h", 22.08), ("M2Fil.h", 22.43)])
    fired = density.read_report(path)
    assert sorted(fired) == ["M2.j", "M2Fil.h"]
    assert fired["M2Fil.h"]["count"] == 2
    assert fired["M2Fil.h"]["ratios"] == [22.08, 22.43]
    assert fired["M2.j"]["description"] == "M2.j rule"


# =============================================================================
# Measurement and verdict
# =============================================================================

def test_half_covered_layer(tmp_path):
    # Metal2 sets the extent, Metal1 covers half of it in two overlapping boxes, and fill is not counted
    gds = draw(tmp_path / "half.gds", [((10, 0), (0, 0, 100, 100)), ((8, 0), (0, 0, 30, 100)),
                                       ((8, 0), (20, 0, 50, 100)), ((8, 22), (50, 0, 100, 100))])
    area, count, figures = density.measure(str(gds), "case")
    assert (area.width(), area.height(), count) == (100, 100, 1)
    assert figures["Metal1"] == pytest.approx((50.0, 50.0, 50.0))
    assert figures["Metal2"] == pytest.approx((100.0, 100.0, 100.0))
    assert figures["TopMetal2"] == (0.0, 0.0, 0.0)


def test_windows_follow_the_deck(tmp_path):
    # 1200 x 800 um gives windows at x = 0 and 400 um, and Metal1 fills the first 400 um
    gds = draw(tmp_path / "wide.gds", [((10, 0), (0, 0, 1200, 800)), ((8, 0), (0, 0, 400, 800))])
    _, count, figures = density.measure(str(gds), "case")
    assert count == 2
    assert figures["Metal1"] == pytest.approx((100.0 / 3, 0.0, 50.0))


@pytest.mark.parametrize("rule, status", [("M3Fil.h", 0), ("M3Fil.k", 1), ("Slt.i_M1", 1)])
def test_verdict(tmp_path, monkeypatch, rule, status):
    gds = draw(tmp_path / "case.gds", [((8, 0), (0, 0, 100, 100))])
    path = report(tmp_path / "case.lyrdb", SLITS + [rule], [("M1.j", 20.0), (rule, 30.0)])
    out = tmp_path / "case.txt"
    monkeypatch.setattr(sys, "argv", ["density.py", str(gds), "--top", "case", "--report", str(path), "--out", str(out)])
    assert density.main() == status
    assert out.read_text().splitlines()[-1] == ("DENSITY PASS" if status == 0 else f"DENSITY FAIL on {rule}")
