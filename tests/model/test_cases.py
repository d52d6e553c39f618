import glob
import os
import subprocess
import sys

import pytest

from checks import check_complete
from conftest import ROOT
from partmodel import MAX_BATCH, load_case, run_batch

CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.json")))
FULL_SIZE = {"batch_32m": MAX_BATCH, "batch_32m_plus8": MAX_BATCH + 8, "batch_32m_rows4096": MAX_BATCH,
             "batch_32m_mixed": MAX_BATCH, "batch_32m_p1": MAX_BATCH, "batch_32m_skew": MAX_BATCH,
             "str_32m_mixed": MAX_BATCH, "str_32m_k1": MAX_BATCH, "str_32m_short": MAX_BATCH,
             "str_32m_last_byte": MAX_BATCH}


def test_case_set():
    names = {os.path.basename(path)[:-5] for path in CASES}
    assert len(names) == 67
    assert len([name for name in names if name.startswith("str_")]) == 33
    assert set(FULL_SIZE) <= names


@pytest.mark.parametrize("path", CASES, ids=lambda path: os.path.basename(path)[:-5])
def test_case(path):
    assert os.path.getsize(path) < 4096
    case = load_case(path)
    assert case.name == os.path.basename(path)[:-5]
    if case.name in FULL_SIZE:
        assert case.length() == FULL_SIZE[case.name]
        return
    batch = case.batch()
    assert len(batch) == case.length() <= 2 << 20
    result = run_batch(batch, case.descriptor, case.end_length)
    assert result.status_line() == case.expect
    if result.complete:
        check_complete(bytes(batch), case.descriptor, result)


def test_line_burst_case():
    case = load_case(os.path.join(ROOT, "tests", "cases", "line_burst_p512.json"))
    result = run_batch(case.batch(), case.descriptor)
    assert {kind for kind, _, _, _ in result.writes} == {"FULL"}


def test_generator_reproduces_cases(tmp_path):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_cases.py"),
                          "--out", str(tmp_path)], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    for path in CASES:
        with open(path, "rb") as committed, open(tmp_path / os.path.basename(path), "rb") as fresh:
            assert committed.read() == fresh.read(), path
    assert len(os.listdir(tmp_path)) == len(CASES)
