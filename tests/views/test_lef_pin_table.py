# ==========================================================================
# test_lef_pin_table.py  View table and its comparison on small views
# ==========================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import lef_pin_table as table  # noqa: E402

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpu
  FOREIGN dpu 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.000 0 2.096 8 ;
        RECT  6.000 0 6.096 8 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.472 0 5.496 0.084 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.704 0.084 4.728 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.800 0.084 4.824 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 4.704 10 4.728 ;
    END
  END q
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M7 ;
     RECT  0.032 0 0.064 8 ;
     RECT  0.224 0 0.256 8 ;
    LAYER LVTN ;
     RECT  1.026 1.080 2.106 1.215 ;
  END
END dpu
END LIBRARY
"""

LIBERTY = """library (dpu_slow) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  type ("d") {
    base_type : array;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("dpu") {
    area : 80.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("180.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000");
          values("6.44682,10.22830");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
      }
    }
    pin("d[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-2.00000");
        }
      }
    }
    }
  }
}
"""


def write_views(folder, lef=LEF, liberty=LIBERTY, changed_view=None, changed_liberty=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "dpu.lef").write_text(lef)
    for view in table.LIBERTY_VIEWS:
        text = changed_liberty if view == changed_view else liberty
        (folder / f"dpu_{view}.lib").write_text(text)
    return folder


TECH = """LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M7

LAYER LVTN
  TYPE IMPLANT ;
END LVTN
"""


def lines_of(folder):
    tech = folder / "tech.lef"
    tech.write_text(TECH)
    return table.view_lines(folder / "dpu.lef", {view: folder / f"dpu_{view}.lib" for view in table.LIBERTY_VIEWS},
                            tech)


@pytest.fixture
def released(tmp_path):
    folder = write_views(tmp_path / "release")
    path = tmp_path / "release_table.txt"
    path.write_text(table.table_text(lines_of(folder), path.name, "hand-made views", ["dpu.lef"]))
    return table.read_table(path)


def differing(result):
    differences, unjudged = result
    found = {kind: items for kind, items in differences.items() if items}
    if unjudged:
        found["unjudged"] = unjudged
    return found


def test_table_reads_back_and_equals_its_views(tmp_path, released):
    assert released == lines_of(write_views(tmp_path / "same"))
    assert differing(table.compare(released, lines_of(tmp_path / "same"))) == {}


def test_table_lists_every_item(released):
    kinds = [line[0] for line in released]
    assert kinds.count("pin") == 6
    assert kinds.count("obs") == 3
    assert ("port", "d[1]", "input", "slow,slow_min,fast,fast_min") in released
    assert ("bus", "d", "input", "1", "0", "slow,slow_min,fast,fast_min") in released
    assert ("arc", "q", "clk", "rising_edge", "-", "slow,slow_min,fast,fast_min") in released
    assert ("pin", "clk", "INPUT", "SIGNAL", "M5", "5.472", "0.000", "5.496", "0.084") in released


def test_moved_pin_is_listed(tmp_path, released):
    moved = LEF.replace("RECT  5.472 0 5.496 0.084", "RECT  5.568 0 5.592 0.084")
    found = differing(table.compare(released, lines_of(write_views(tmp_path / "moved", lef=moved))))
    assert list(found) == ["pin"]
    assert found["pin"] == ["pin clk: release INPUT SIGNAL M5 5.472 0.000 5.496 0.084; "
                            "now INPUT SIGNAL M5 5.568 0.000 5.592 0.084"]


def test_layer_direction_and_supply_changes_are_listed(tmp_path, released):
    changed = (LEF.replace("LAYER M4 ;\n        RECT  9.916", "LAYER M6 ;\n        RECT  9.916")
               .replace("DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT  0 4.800",
                        "DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT  0 4.800")
               .replace("RECT  6.000 0 6.096 8", "RECT  6.192 0 6.288 8"))
    found = differing(table.compare(released, lines_of(write_views(tmp_path / "changed", lef=changed))))
    assert [text.split(":")[0] for text in found["pin"]] == ["pin VDD", "pin d[1]", "pin q"]


def test_obstruction_change_is_listed(tmp_path, released):
    changed = LEF.replace("RECT  0.224 0 0.256 8", "RECT  0.224 0 0.256 7.5")
    found = differing(table.compare(released, lines_of(write_views(tmp_path / "obs", lef=changed))))
    assert list(found) == ["obs"]
    assert found["obs"][0].startswith("obs M7: release ROUTING 2 0.512000")


def test_implant_obstruction_is_listed_apart(tmp_path, released):
    changed = LEF.replace("RECT  1.026 1.080 2.106 1.215", "RECT  1.242 1.080 2.322 1.215")
    found = differing(table.compare(released, lines_of(write_views(tmp_path / "implant", lef=changed))))
    assert list(found) == ["unjudged"]
    assert found["unjudged"][0].startswith("obs LVTN: release IMPLANT 1 0.145800")
    unknown = LEF.replace("LAYER LVTN ;", "LAYER SLVTN ;")
    with pytest.raises(table.TableError, match="SLVTN is not in the technology LEF"):
        lines_of(write_views(tmp_path / "unknown", lef=unknown))


def test_outline_change_is_listed(tmp_path, released):
    changed = LEF.replace("SIZE 10 BY 8", "SIZE 10 BY 8.2")
    found = differing(table.compare(released, lines_of(write_views(tmp_path / "size", lef=changed))))
    assert found["macro"] == ["macro SIZE: release 10 BY 8; now 10 BY 8.2"]


def test_arc_missing_from_one_view_is_listed(tmp_path, released):
    start = LIBERTY.index('      timing() {\n        related_pin : "clk";\n        timing_type : hold_rising;')
    end = LIBERTY.index("\n      }\n", LIBERTY.index('values("-2.00000")')) + len("\n      }\n")
    without = LIBERTY[:start] + LIBERTY[end:]
    folder = write_views(tmp_path / "arc", changed_view="fast_min", changed_liberty=without)
    found = differing(table.compare(released, lines_of(folder)))
    assert found == {"arc": ["arc d[0] clk hold_rising: release - slow,slow_min,fast,fast_min; "
                             "now - slow,slow_min,fast"]}


def test_timing_type_and_direction_changes_are_listed(tmp_path, released):
    changed = LIBERTY.replace("timing_type : rising_edge;", "timing_type : falling_edge;").replace(
        'pin("q") {\n      direction : output;', 'pin("q") {\n      direction : inout;')
    found = differing(table.compare(released, lines_of(write_views(tmp_path / "type", liberty=changed))))
    assert sorted(found) == ["arc", "port"]
    assert len(found["arc"]) == 2


def test_missing_views_and_sections_are_errors(tmp_path, released):
    folder = write_views(tmp_path / "missing")
    (folder / "dpu_fast.lib").unlink()
    with pytest.raises(table.TableError, match="not found"):
        lines_of(folder)
    with pytest.raises(table.TableError, match="no model arcs"):
        table.compare([line for line in released if line[0] != "arc"], lines_of(write_views(tmp_path / "full")))
    with pytest.raises(table.TableError, match="release table .* not found"):
        table.read_table(tmp_path / "no_table.txt")


def test_unread_input_is_an_error(tmp_path):
    broken = LEF.replace("RECT  0.032 0 0.064 8 ;", "POLYGON 0 0 1 0 1 1 ;")
    with pytest.raises(table.TableError, match="POLYGON is not read"):
        lines_of(write_views(tmp_path / "polygon", lef=broken))
    off_grid = LEF.replace("RECT  0.032 0 0.064 8 ;", "RECT  0.0325 0 0.064 8 ;")
    with pytest.raises(table.TableError, match="off the 1000 per um grid"):
        lines_of(write_views(tmp_path / "grid", lef=off_grid))
    no_direction = LIBERTY.replace('pin("q") {\n      direction : output;', 'pin("q") {')
    with pytest.raises(table.TableError, match="pin q has no direction"):
        lines_of(write_views(tmp_path / "direction", liberty=no_direction))
    garbled = LIBERTY.replace("bit_to : 0;", "bit_to 0 }")
    with pytest.raises(table.TableError, match="cannot read"):
        lines_of(write_views(tmp_path / "garbled", liberty=garbled))
    table_path = tmp_path / "bad_table.txt"
    table_path.write_text("pin clk\n")
    with pytest.raises(table.TableError, match="cannot read"):
        table.read_table(table_path)
