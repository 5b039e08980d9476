# -----------------------------------------------------------------------------
# test_spare_coverage.py  Self-checks of scripts/spare_coverage.py
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

TESTS_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(TESTS_DIR)
SCRIPT = os.path.join(REPO_DIR, "scripts", "spare_coverage.py")
CASES = os.path.join(TESTS_DIR, "cases", "spares")
LAYOUT = os.path.join(CASES, "clusters.def")
TYPES = os.path.join(REPO_DIR, "flow", "spares.tcl")


def run(layout):
    result = subprocess.run([sys.executable, SCRIPT, "--def", layout, "--lef", os.path.join(CASES, "cells.lef"),
                             "--types-from", TYPES, "--reach-um", "15"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new):
    with open(LAYOUT) as layout:
        text = layout.read()
    assert old in text
    path = tmp_path / "edited.def"
    path.write_text(text.replace(old, new))
    return str(path)


# Cluster 0 lies beside both logic cells, cluster 1 about 30 um away
def test_free_clusters_pass():
    status, output = run(LAYOUT)
    assert status == 0, output
    assert "spares free 12, in use 0" in output
    assert "logic cells 2," in output
    assert output.rstrip().endswith("within 15 um")


# A respin's spare that drives logic no longer counts, and it counts as logic
def test_spare_taken_into_logic_is_not_free(tmp_path):
    layout = edited(tmp_path, "( spare_0_nand2 A ) ", "")
    layout_text = open(layout).read().replace("( logic_b A )", "( logic_b A ) ( spare_0_nand2 A )")
    open(layout, "w").write(layout_text)
    status, output = run(layout)
    assert status == 1, output
    assert "spares free 11, in use 1" in output
    assert "logic cells 3," in output
    assert "FAIL: 3 logic cells have no nand2 spare within 15 um" in output


# An input left on no net at all is not a free spare either
def test_spare_with_open_input_is_not_free(tmp_path):
    status, output = run(edited(tmp_path, "( spare_0_flop D ) ", ""))
    assert status == 1, output
    assert "spares free 11, in use 1" in output
    assert "no flop spare within 15 um" in output


# The far cluster taken whole leaves its six cells as logic with no spare near
def test_far_cluster_taken_fails(tmp_path):
    status, output = run(edited(tmp_path, "( spare_1_tie L ) ", ""))
    assert status == 1, output
    assert "spares free 6, in use 6" in output
    assert "logic cells 8," in output
    assert "FAIL: 6 logic cells have no xor2 spare within 15 um" in output
