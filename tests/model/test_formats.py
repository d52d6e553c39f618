import filecmp
import json
import os
import subprocess
import sys

from conftest import ROOT

# five rows under key column (2, 4) and P = 2: a zero key hashes to 0 (partition 0),
# key 01 00 00 00 hashes to 0x9E3779B1 (partition 1)
ROWS = [(8, 0), (12, 1), (9, 0), (70, 1), (8, 1)]

EXPECT = """COMPLETE
0 2 17 0
1 3 90 17
0 0 0
0 1 17
1 0 8
1 1 25
2 0 8
2 1 37
3 0 17
3 1 37
"""

WRITES = """PARTIAL 10 0 7
PARTIAL 10 8 16
PARTIAL 10 17 24
PARTIAL 10 25 36
PARTIAL 10 37 63
PARTIAL 11 0 42
"""


def tiny_rows():
    rows = []
    for index, (length, key) in enumerate(ROWS):
        rows.append(bytes([length, 0, key, 0, 0, 0]) + bytes([0xF0 + index]) * (length - 6))
    return rows


def write_case(path, table):
    with open(path, "w") as handle:
        json.dump(table, handle)


def expand(case, outdir, *options):
    command = [sys.executable, "-m", "partmodel", "expand", str(case), str(outdir)] + list(options)
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    return subprocess.run(command, env=environment, capture_output=True, text=True)


def read(outdir, name):
    with open(os.path.join(outdir, name)) as handle:
        return handle.read()


def test_tiny_case(tmp_path):
    rows = tiny_rows()
    write_case(tmp_path / "tiny.json", {
        "descriptor": {"columns": [[2, 4]], "partitions": 2, "base": 10},
        "segments": [{"hex": [row.hex() for row in rows]}]})
    run = expand(tmp_path / "tiny.json", tmp_path / "out", "--rows")
    assert run.returncode == 0, run.stderr
    out = tmp_path / "out"

    assert read(out, "batch.len") == "107\n"
    assert read(out, "end.len") == "107\n"
    assert read(out, "descriptor.txt") == "columns 1\n2 4\nP 2\nbase 10\n"
    assert read(out, "expect.txt") == EXPECT
    assert read(out, "writes.txt") == WRITES

    words = read(out, "batch.hex").split("\n")
    assert len(words) == 15 and words[-1] == ""
    assert words[0] == "f0f0000000000008"
    assert words[1] == "f1f100000001000c"
    assert words[13] == "0000000000f4f400"

    # image: row 0, row 2, row 4, row 1, row 3
    image = b"".join(rows[index] for index in (0, 2, 4, 1, 3))
    lines = read(out, "image.hex").split()
    assert len(lines) == 14
    for number, line in enumerate(lines):
        word = image[8 * number:8 * number + 8].ljust(8, b"\0")
        assert line == word[::-1].hex()

    rows_text = read(out, "rows.txt").splitlines()
    assert rows_text[1] == "1 12 1 1 9e3779b1 8 25"
    assert rows_text[4] == "4 8 0 1 9e3779b1 99 17"


def test_failed_case(tmp_path):
    rows = tiny_rows()
    write_case(tmp_path / "bad.json", {
        "descriptor": {"columns": [[2, 4]], "partitions": 2},
        "segments": [{"hex": [row.hex() for row in rows]}],
        "end_length": 100})
    run = expand(tmp_path / "bad.json", tmp_path / "out")
    assert run.returncode == 0, run.stderr
    assert read(tmp_path / "out", "expect.txt") == "FAILED END_LENGTH\n"
    assert read(tmp_path / "out", "end.len") == "100\n"
    assert read(tmp_path / "out", "image.hex") == ""
    assert read(tmp_path / "out", "writes.txt") == ""


def test_invalid_descriptor_is_refused(tmp_path):
    write_case(tmp_path / "bad.json", {
        "descriptor": {"columns": [[1, 4]], "partitions": 2},
        "segments": []})
    run = expand(tmp_path / "bad.json", tmp_path / "out")
    assert run.returncode == 1
    assert "covers the row length field" in run.stderr
    assert not (tmp_path / "out").exists()


def test_unknown_field_is_refused(tmp_path):
    write_case(tmp_path / "bad.json", {
        "descriptor": {"columns": [[2, 4]], "partitions": 2},
        "segments": [{"recipe": {"seed": "x", "rows": 3, "length": {"fixed": 8}, "keys": {}}}]})
    run = expand(tmp_path / "bad.json", tmp_path / "out")
    assert run.returncode == 1
    assert "unknown fields" in run.stderr


def test_expands_identically_twice(tmp_path):
    case = os.path.join(ROOT, "tests", "cases", "mixed_p512.json")
    for name in ("one", "two"):
        run = expand(case, tmp_path / name, "--rows")
        assert run.returncode == 0, run.stderr
    names = sorted(os.listdir(tmp_path / "one"))
    assert names == ["batch.hex", "batch.len", "descriptor.txt", "end.len", "expect.txt",
                     "image.hex", "rows.txt", "writes.txt"]
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "one", tmp_path / "two", names,
                                               shallow=False)
    assert match == names and not mismatch and not errors


def test_string_descriptor_text(tmp_path):
    row = bytes.fromhex("0e000241425a5a5a5a5a5a5a3412")
    write_case(tmp_path / "string.json", {
        "descriptor": {"columns": [{"type": "string", "offset": 2, "maximum": 8}, [12, 2]],
                       "partitions": 512, "base": 3},
        "segments": [{"hex": [row.hex()]}]})
    run = expand(tmp_path / "string.json", tmp_path / "out", "--rows")
    assert run.returncode == 0, run.stderr
    out = tmp_path / "out"
    assert read(out, "descriptor.txt") == "columns 2\n2 string 8\n12 2\nP 512\nbase 3\n"
    assert read(out, "rows.txt") == "0 14 0 428 d63901ae 0 0\n"


def test_hash_command_with_string():
    command = [sys.executable, "-m", "partmodel", "hash", "--string", "4142", "3412", "7", "512"]
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    assert run.stdout == "h d63901ae\nP 7 p 5\nP 512 p 428\n"
