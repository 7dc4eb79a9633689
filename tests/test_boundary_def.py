# ------------------------------------------------------------------------------
# test_boundary_def.py : boundary files of a layout
# ------------------------------------------------------------------------------

import importlib.util
import pathlib

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "boundary_def.py"
spec = importlib.util.spec_from_file_location("boundary_def", SCRIPT)
boundary_def = importlib.util.module_from_spec(spec)
spec.loader.exec_module(boundary_def)

LAYOUT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
TRACKS X 240 DO 400 STEP 480 LAYER Metal1 ;
COMPONENTS 3 ;
    - u_ram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_gate sg13g2_nand2_1
      + PLACED ( 5000 0 ) N ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 6000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 1000 )
        + PLACED ( 20000 0 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 1000 )
        + PLACED ( 30000 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_gate A ) + USE SIGNAL ;
    - out ( PIN out ) ( u_gate Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def test_keeps_outline_rows_pins_and_macros():
    kept, pins, macros = boundary_def.boundary(LAYOUT.splitlines(keepends=True), ["RM_IHPSG13_*"])
    text = "".join(kept)
    assert (pins, macros) == (2, 1)
    assert "DIEAREA ( 0 0 ) ( 100000 80000 ) ;" in text
    assert "ROW ROW_0" in text and "PLACED ( 30000 0 )" in text
    assert "COMPONENTS 1 ;" in text and "u_ram" in text
    assert "u_gate" not in text and "FILLER_0" not in text and "NETS" not in text and "TRACKS" not in text
    assert text.endswith("END DESIGN\n")


def test_fails_on_a_short_pin_list():
    with pytest.raises(ValueError, match="declares 2 pins and lists 1"):
        boundary_def.boundary(LAYOUT.replace("PINS 2 ;", "PINS 2 ;\n", 1)
                              .replace("    - out + NET", "    + out + NET").splitlines(keepends=True),
                              ["RM_IHPSG13_*"])


def test_fails_without_a_macro():
    with pytest.raises(ValueError, match="no component of the macros"):
        boundary_def.boundary(LAYOUT.splitlines(keepends=True), ["botda_fiber"])


def test_fails_without_pins():
    start = LAYOUT.index("PINS 2")
    end = LAYOUT.index("NETS 2")
    with pytest.raises(ValueError, match="no PINS section"):
        boundary_def.boundary((LAYOUT[:start] + LAYOUT[end:]).splitlines(keepends=True), ["RM_IHPSG13_*"])
