#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODEL_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
CELL_MODEL = "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"

# The probe sits in the sample assembly and only prints. The first beat of a
# sample is dated by the falling edge at which the bench presents it.
PROBE = """\
module frame_window_probe (
  input logic clk,
  input logic run,
  input logic fe_valid,
  input logic fe_first,
  input logic running
);

  realtime falling_edge_time = 0.0;

  always @(negedge clk)
    falling_edge_time = $realtime;

  always @(posedge clk)
    if (fe_valid && fe_first)
      $display("FRAME_WINDOW sample %0.3f", falling_edge_time);

  always @(run)
    $display("FRAME_WINDOW run %0d %0.3f", run, $realtime);

  always @(running)
    $display("FRAME_WINDOW running %0d %0.3f", running, $realtime);

endmodule

bind mar_bank_assembly frame_window_probe u_frame_window (
  .clk(clk),
  .run(run),
  .fe_valid(fe_valid),
  .fe_first(fe_first),
  .running(running)
);
"""


def fail(message):
    print(f"FAIL: frame window: {message}")
    sys.exit(1)


def run_logged(command, log, cwd, limit):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} does not start: {error}")
    return result.returncode


def build(project, folder, pdk, flow_home):
    # BENCH OF RELEASE 1.2
    # tb/ is locked, so the patch goes onto a copy, as for sign-off.
    shutil.rmtree(folder / "tb", ignore_errors=True)
    shutil.copytree(project / "tb", folder / "tb")
    with open(project / "eco/tb.patch") as patch:
        applied = subprocess.run(["patch", "-p1", "-s", "-d", str(folder), "--no-backup-if-mismatch"], stdin=patch)
    if applied.returncode != 0:
        fail("eco/tb.patch does not apply to tb/")
    (folder / "probe.sv").write_text(PROBE)

    # VERILATOR
    # The flags are those of the sign-off activity run, so that the bench
    # draws the same random numbers and keeps the same times.
    models = [pdk / SRAM_MODELS / name for name in MODEL_FILES] + [flow_home / CELL_MODEL]
    rtl = sorted((project / "rtl").glob("*.sv"), key=lambda path: (path.name != "mar_pkg.sv", path.name))
    for path in models + rtl:
        if not path.is_file():
            fail(f"{path} is missing")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--threads", "1",
               "-CFLAGS", "-O1", "--Mdir", str(folder / "obj"), "--top-module", "mar_bank_tb", "-o", "bench",
               f"-I{folder / 'tb'}", *map(str, models + rtl), str(folder / "tb/mar_bank_tb.sv"), str(folder / "probe.sv")]
    if run_logged(command, folder / "build.log", project, 1800) != 0:
        fail(f"the bench does not build, see {folder / 'build.log'}")
    return folder / "obj/bench"


def measure(log):
    text = log.read_text()
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        fail(f"the workload run did not pass, see {log}")
    events = re.findall(r"^FRAME_WINDOW (sample|run|running) (?:([01]) )?([\d.]+)$", text, re.M)
    if not events:
        fail(f"the probe printed nothing, see {log}")

    run_set = next((float(time) for kind, level, time in events if kind == "run" and level == "1"), None)
    if run_set is None:
        fail("CONTROL.RUN is never set")
    samples = [float(time) for kind, _, time in events if kind == "sample" and float(time) > run_set]
    if not samples:
        fail("no sample follows the write that sets CONTROL.RUN")
    start = samples[0]
    end = next((float(time) for kind, level, time in events if kind == "running" and level == "0" and float(time) > start), None)
    if end is None:
        fail("STATUS.RUNNING never clears after the first sample")
    samples = [time for time in samples if time < end]
    return run_set, start, end, samples


def main():
    parser = argparse.ArgumentParser(description="times of the running frames in the workload run")
    parser.add_argument("--out", default="build/power/frame_window")
    parser.add_argument("--period-ns", default="7.407")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--expect", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
    arguments = parser.parse_args()

    project = Path(__file__).resolve().parent.parent
    folder = (project / arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    # The bench takes about ten minutes to build, so a build newer than
    # every source is used again.
    bench = folder / "obj/bench"
    sources = [*(project / "rtl").glob("*.sv"), *(project / "tb").glob("*"), project / "eco/tb.patch", Path(__file__)]
    if not bench.is_file() or bench.stat().st_mtime < max(path.stat().st_mtime for path in sources):
        bench = build(project, folder, pdk, flow_home)

    # WORKLOAD RUN
    # The plusargs of the sign-off power run, period last.
    log = folder / "workload.log"
    command = [str(bench), f"+verilator+seed+{arguments.seed}", "+test=workload", f"+period_ns={arguments.period_ns}"]
    if run_logged(command, log, project, 600) != 0:
        fail(f"the workload run exits with an error, see {log}")
    run_set, start, end, samples = measure(log)
    finish = re.findall(r"at ([\d.]+) ns", log.read_text())
    print(f"CONTROL.RUN set at {run_set:.3f} ns, {len(samples)} samples, the first presented at {start:.3f} ns "
          f"and the last at {samples[-1]:.3f} ns")
    print(f"STATUS.RUNNING clears at {end:.3f} ns; the run ends at {finish[-1] if finish else 'an unknown time'} ns")
    print(f"FRAME_WINDOW from_ns {start:.3f} to_ns {end:.3f} length_ns {end - start:.3f}")

    if arguments.expect:
        expected_start, expected_end = arguments.expect
        if abs(expected_start - start) > 0.0005 or abs(expected_end - end) > 0.0005:
            fail(f"the window is {start:.3f} to {end:.3f} ns, not {expected_start:.3f} to {expected_end:.3f} ns")
        print("frame window: as expected")


if __name__ == "__main__":
    main()
