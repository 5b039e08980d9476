# -----------------------------------------------------------------------------
# test_stage_pairs.py  Self-checks of scripts/stage_pairs.py
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

TESTS_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(TESTS_DIR)
SCRIPT = os.path.join(REPO_DIR, "scripts", "stage_pairs.py")
TABLE = os.path.join(TESTS_DIR, "cases", "stage_pairs", "d_pairs_setup.txt")


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout


def row(output, title):
    for line in output.splitlines():
        if line.startswith(title + " "):
            return line[len(title):].split()
    raise AssertionError(f"no row {title!r} in:\n{output}")


def without_parerr(tmp_path):
    path = tmp_path / "no_parerr.txt"
    with open(TABLE) as table:
        path.write_text("".join(line for line in table if "PARERR" not in line))
    return str(path)


def test_full_table_gives_each_row_its_worst():
    status, output = run(f"d={TABLE}")
    assert status == 0, output
    assert row(output, "P2 to P3") == ["+35.8"]
    assert row(output, "P4 to the write buffer, through the stop's mask") == ["+192.8"]
    assert row(output, "PARERR capture from F2") == ["+224.2"]
    assert row(output, "PARERR clear from the packet") == ["+355.7"]
    assert row(output, "Response bits 0 to 13") == ["+280.1"]
    assert "missing" not in output


def test_table_without_parerr_rows_fails(tmp_path):
    status, output = run(f"d={without_parerr(tmp_path)}")
    assert status == 1, output
    assert "missing: d: PARERR capture from F2" in output
    assert "missing: d: PARERR clear from the packet" in output


def test_base_column_may_lack_only_the_parerr_rows(tmp_path):
    status, output = run("--base", "base", f"base={without_parerr(tmp_path)}", f"d={TABLE}")
    assert status == 0, output
    assert row(output, "PARERR capture from F2") == ["-", "+224.2"]


def test_base_column_still_needs_the_other_rows(tmp_path):
    path = tmp_path / "no_p2_p3.txt"
    with open(TABLE) as table:
        path.write_text("".join(line for line in table if not line.startswith("P2 ")))
    status, output = run("--base", "base", f"base={path}")
    assert status == 1, output
    assert "missing: base: P2 to P3" in output


def test_base_that_names_no_column_is_refused():
    status, output = run("--base", "other", f"d={TABLE}")
    assert status == 2, output


def test_empty_table_fails(tmp_path):
    path = tmp_path / "empty.txt"
    path.write_text("launch capture slack_ps\n")
    status, output = run(f"d={path}")
    assert status == 1, output
    assert "holds no stage pairs" in output
