# ===========================================================================
# test_check_floorplan.py  The floorplan check fails on a bad layout
# ===========================================================================

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
CELL_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
    "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"
SRAM_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef" / "sky130_sram_2kbyte_1rw1r_32x512_8.lef"


@pytest.fixture(scope="module")
def result():
    # the kit and platform views must be there, or the check proves nothing
    assert CELL_LEF.is_file(), CELL_LEF
    assert SRAM_LEF.is_file(), SRAM_LEF
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(CASE / "placed.def"), "--config", str(CASE / "config.mk"),
         "--netlist", str(CASE / "netlist.v"), "--lef", str(CELL_LEF), "--lef", str(SRAM_LEF)],
        capture_output=True, text=True)


def test_bad_layout_fails(result):
    assert result.returncode == 1, result.stdout + result.stderr


@pytest.mark.parametrize("item", [
    "utilization", "macro count", "macro orientation", "keep-out", "channel blockages",
    "pin sides", "routing layers", "capture reach", "table columns", "table order", "scan flops",
])
def test_each_fault_is_named(result, item):
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert any(line[6:].startswith(item) for line in failed), result.stdout


def test_unrotated_macro_is_named(result):
    assert "FAIL  macro orientation  u_buffer_manager.u_sram_s0.u_macro N" in result.stdout
