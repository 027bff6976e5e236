import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_views.py"

DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -500 -3500 ) ( 500 3500 )
        + FIXED ( 5000 4000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -50 ) ( 50 50 )
        + PLACED ( 5050 50 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -50 ) ( 50 50 )
        + PLACED ( 50 4050 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -50 ) ( 50 50 )
        + PLACED ( 50 5050 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -50 ) ( 50 50 )
        + PLACED ( 9950 2050 ) N ;
END PINS
END DESIGN
"""

LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 0 5.1 0.1 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4 0.1 4.1 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.1 5.1 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.9 2 10 2.1 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.5 0.5 5.5 7.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 0 0 10 8 ;
    LAYER M4 ;
     RECT 0.12 0 9.88 8 ;
     RECT 0 0 0.12 3.98 ;
     RECT 0 4.12 0.12 4.98 ;
     RECT 0 5.12 0.12 8 ;
     RECT 9.88 0 10 1.98 ;
     RECT 9.88 2.12 10 8 ;
    LAYER M5 ;
     RECT 0 0 4.98 8 ;
     RECT 5.12 0 10 8 ;
     RECT 4.98 0.12 5.12 8 ;
  END
END blk
END LIBRARY
"""

NETLIST = """module blk (clk, din, dout);
 input clk;
 input [1:0] din;
 output dout;
 wire unused;
endmodule
"""

LIBERTY = """library (blk_ss) {
  time_unit : "1ps";
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  type ("din") {
    base_type : array;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("blk") {
    cell_leakage_power : 1500.0;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(slew) {
 values("180,200");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
 values("200,230");
        }
      }
    }
    bus("din") {
      bus_type : din;
      direction : input;
    pin("din[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("12"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("9"); }
      }
    }
    pin("din[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("11"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("8"); }
      }
    }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50");
        }
      }
    }
  }
}
"""

# At 20 ps of slew the view gives 215 ps late and 190 ps early, which the derates make 225.75 and 180.5 ps.
CLOCK = ("ss driven sinks 112 earliest 190.00 latest 240.00 registers 100 mean 215.40 slew 20.00 20.00\n"
         "ss view sinks 112 earliest 180.50 latest 225.75 registers 100 mean 205.00 slew 20.00 20.00\n")
SDC = "set_timing_derate -early 0.950\nset_timing_derate -late 1.050\nset_timing_derate -cell_delay -late 1.1 [get_lib_cells x]\n"


def signoff_report(mean_ns=0.2155, layout=DEF):
    digest = hashlib.sha256(layout.encode()).hexdigest()
    return json.dumps({"inputs": {"build/flow/final.def": digest},
                       "figures": {"clock_arrival_core_clk_func_SS_ns": mean_ns, "setup_slack_ns": 0.01}})


def run(tmp_path, lef=LEF, liberty=LIBERTY, clock=CLOCK, netlist=NETLIST, sdc=SDC, report=None):
    files = {"blk.def": DEF, "blk.lef": lef, "blk_ss.lib": liberty, "clock.txt": clock, "blk.v": netlist,
             "func.sdc": sdc, "report.json": signoff_report() if report is None else report}
    for name, text in files.items():
        if text is not None:
            (tmp_path / name).write_text(text)
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "blk.def"), "--lef", str(tmp_path / "blk.lef"),
               "--netlist", str(tmp_path / "blk.v"), "--lib", f"ss={tmp_path / 'blk_ss.lib'}",
               "--clock-figures", str(tmp_path / "clock.txt"), "--sdc", str(tmp_path / "func.sdc"),
               "--signoff-report", str(tmp_path / "report.json"), "--top", "blk", "--blocked", "M1,M4,M5"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def changed(text, old, new):
    assert old in text
    return text.replace(old, new, 1)


def test_good_views_pass(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "clock insertion ss max: Liberty 225.75 ps at 20.00 ps slew and derate 1.05" in output
    assert "clock insertion ss min: Liberty 180.50 ps at 20.00 ps slew and derate 0.95" in output
    assert "clock arrival ss: mean register arrival 215.40 ps with the clock driver, against 215.50 ps" in output


BAD = {
    "pin on the wrong edge": dict(lef=changed(LEF, "RECT 9.9 2 10 2.1 ;", "RECT 0 2 0.1 2.1 ;")),
    "pin on another layer": dict(lef=changed(LEF, "LAYER M5 ;\n        RECT 5 0", "LAYER M6 ;\n        RECT 5 0")),
    "pin missing from the LEF": dict(lef=changed(LEF, "  PIN dout", "  PIN dout_unused")),
    "die of another size": dict(lef=changed(LEF, "SIZE 10 BY 8", "SIZE 10 BY 8.2")),
    "obstruction over a pin": dict(lef=changed(LEF, "RECT 0.12 0 9.88 8 ;", "RECT 0 0 10 8 ;")),
    "hole in an obstruction": dict(lef=changed(LEF, "RECT 0 0 4.98 8 ;", "RECT 0 0 4.98 7 ;")),
    "port missing from the Liberty": dict(liberty=LIBERTY[:LIBERTY.index('    pin("dout")')] + "  }\n}\n"),
    "pin of another name in the Liberty": dict(liberty=changed(LIBERTY, 'pin("din[1]")', 'pin("din_spare")')),
    "pin of the wrong direction": dict(liberty=changed(LIBERTY, 'direction : output;', 'direction : input;')),
    "input without hold": dict(liberty=changed(LIBERTY, "timing_type : hold_rising;", "timing_type : min_pulse_width;")),
    "no leakage": dict(liberty=changed(LIBERTY, "cell_leakage_power : 1500.0;", "")),
    "view 3 ps early": dict(liberty=changed(LIBERTY, 'values("200,230")', 'values("197,227")')),
    "view of another corner at the early side": dict(liberty=changed(LIBERTY, 'values("180,200")', 'values("170,190")')),
    "mean off the sign-off run": dict(report=signoff_report(mean_ns=0.2162)),
    "sign-off run of another layout": dict(report=signoff_report(layout=DEF + "\n")),
    "sign-off report without the corner": dict(report=signoff_report().replace("_SS_", "_FF_")),
    "sign-off report not read": dict(report="{}"),
    "no derates in the SDC": dict(sdc="set_timing_derate -cell_delay -late 1.1 [get_lib_cells x]\n"),
    "no view line for the corner": dict(clock=CLOCK.splitlines()[0] + "\n"),
    "a second line for a corner": dict(clock=CLOCK + CLOCK),
    "clock figures line not understood": dict(clock=CLOCK + "ss view sinks many\n"),
    "clock figures missing": dict(clock=None),
    "Liberty cut short": dict(liberty=LIBERTY[:-4]),
    "netlist without the module": dict(netlist=NETLIST.replace("module blk", "module other")),
}


@pytest.mark.parametrize("name", BAD)
def test_bad_views_fail(tmp_path, name):
    code, output = run(tmp_path, **BAD[name])
    assert code == 1, output
    assert "FAIL" in output
