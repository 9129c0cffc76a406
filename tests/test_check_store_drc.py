# The check of the kit's rules over the stores, on two small layouts that hold one
# store each, placed as coefficient store 1 is (MX): a wire that ends at the
# store's north edge, and in the bad layout a via3 over the store's vccd1 ring,
# 0.05 um from a via3 of the store's own (the kit's via3.2 asks for 0.2 um).
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_store_drc.py"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / f"sky130A/libs.ref/sky130_sram_macros/gds/{SRAM}.gds"


def write_layout(path, bad):
    layout = db.Layout()
    layout.read(str(SRAM_GDS))
    store = layout.cell(SRAM)
    top = layout.create_cell("vpe")
    top.insert(db.CellInstArray(store.cell_index(), db.Trans(db.Trans.M0, 20240, 911400)))

    def box(layer, datatype, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))

    box(71, 20, 697.5, 911.0, 697.8, 930.0)
    if bad:
        box(70, 44, 697.61, 904.74, 697.81, 904.94)
        box(70, 20, 697.5, 904.6, 697.9, 905.1)
    layout.write(str(path))


def run_check(tmp_path, bad):
    gds = tmp_path / ("bad.gds" if bad else "good.gds")
    write_layout(gds, bad)
    return subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--work", str(tmp_path / "work"),
                           "--threads", "2"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def test_via_beside_a_store_via_fails(tmp_path):
    result = run_check(tmp_path, bad=True)
    assert result.returncode == 1, result.stdout
    assert "FAIL: 1 markers of the kit's deck over the stores (via3.2 1)" in result.stdout, result.stdout


def test_wire_to_the_store_edge_passes(tmp_path):
    result = run_check(tmp_path, bad=False)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout, result.stdout
