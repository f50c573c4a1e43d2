"""Prove a gate netlist equal to the RTL with the equivalence checker, in functional mode."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = ["scan_out"]


def drop_outputs(text, names):
    """The netlist without the named output ports, which stay as internal wires."""
    header_end = text.index(");")
    header = text[:header_end]
    for name in names:
        header = re.sub(r",\s*\b%s\b|\b%s\b\s*,\s*" % (name, name), "", header, count=1)
    body = text[header_end:]
    for name in names:
        body = re.sub(r"\boutput(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % name, r"wire\1", body, count=1)
    return header + body


def main():
    netlist = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2]).resolve()
    top = os.environ["EQUIV_TOP"]
    sources = [str(Path(source).resolve()) for source in os.environ["EQUIV_SOURCES"].split()]
    liberty = os.environ["EQUIV_LIBERTY"].split()
    stages = Path(os.environ["EQUIV_STAGES"]).resolve()

    # The checker takes no link in a path and no input beside its job, so the inputs go one
    # folder below the job, all under the resolved build path.
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # REFERENCE
    command = [os.environ.get("EQUIV_REFERENCE_TOOL", "gatesyn"), "ref", "--top", top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings")]
    for name in liberty:
        command += ["--lib", name]
    for name in SCAN_OUTPUTS:
        command += ["--remove-port", name]
    subprocess.run(command + sources, check=True)

    # CANDIDATE
    # Scan outputs are compared in no mode here, so the copy lacks them like the reference.
    (inputs / "net.v").write_text(drop_outputs(netlist.read_text(), SCAN_OUTPUTS))
    hints = []
    if stages.is_dir():
        shutil.copytree(stages, inputs / "stages")
        hints = ["in/stages"]

    # JOB
    job = work / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [%s]" % ", ".join(f"'{name}'" for name in liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'reg_clk']",
        # Two clocks: glitches and crossings are left to timing sign-off and the bench.
        "control_rule: off",
        # Scan shift is off, so scan flops act as their plain twins.
        "constants: {scan_en: 0}",
        "hints: [%s]" % ", ".join(f"'{name}'" for name in hints),
        f"threads: {os.environ.get('EQUIV_THREADS', '4')}",
        "budget_wall_s: 3600",
        "report_json: report.json",
        "log_file: equiv.log",
        "",
    ]))

    result = subprocess.run([os.environ.get("EQUIV_TOOL", "eqcheck"), "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equiv: {netlist} against the RTL: {verdict} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
