import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_slack.py"


def run(tmp_path, log_text, pending_text):
    log = tmp_path / "stage.log"
    log.write_text(log_text)
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    command = [sys.executable, str(SCRIPT), "--log", str(log), "--pending", str(pending), "--key", "placed_setup_ss"]
    return subprocess.run(command, capture_output=True, text=True).returncode


def test_met_slack_passes(tmp_path):
    assert run(tmp_path, "worst slack max 15.4\n", "") == 0


def test_negative_slack_fails_unless_listed(tmp_path):
    assert run(tmp_path, "worst slack max -3.2\n", "") == 1
    assert run(tmp_path, "worst slack max -3.2\n", "placed_setup_ss  -3.2 ps at SS\n") == 0


def test_missing_figure_fails(tmp_path):
    assert run(tmp_path, "no timing here\n", "") == 1
