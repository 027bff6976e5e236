import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "gds_digest.py"


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def library(date=2026, x=100):
    dates = struct.pack(">12h", date, 12, 22, 20, 3, 36, date, 12, 22, 20, 3, 36)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 50, 0, 50, 0, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def digests(tmp_path, *layouts):
    paths = []
    for number, data in enumerate(layouts):
        path = tmp_path / f"layout{number}.gds"
        path.write_bytes(data)
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)
    return result.returncode, [line.split()[0] for line in result.stdout.splitlines()], result.stdout


def test_dates_do_not_count(tmp_path):
    code, values, output = digests(tmp_path, library(2026), library(2027))
    assert code == 0, output
    assert values[0] == values[1]
    assert "2 dates set to zero" in output


def test_shapes_count(tmp_path):
    code, values, output = digests(tmp_path, library(x=100), library(x=101))
    assert code == 0, output
    assert values[0] != values[1]


def test_cut_file_fails(tmp_path):
    code, _, output = digests(tmp_path, library()[:-4])
    assert code == 1
    assert "without ENDLIB" in output
