#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with eqcheck, by way of the synthesis netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from string import Template

HERE = Path(__file__).resolve().parent


def liberty_files(platform):
    nldm = platform / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files.append(nldm / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files.append(sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))[0])
    files.append(nldm / "fakeram_256x64.lib")
    return [str(path) for path in files]


def without_scan_out(text):
    """The netlist with scan_out turned from a port into a wire."""
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end], count=1)
    body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
    if header == text[:header_end] or body == text[header_end:]:
        raise ValueError("no scan_out port found")
    return header + body


def write_job(folder, template, fields, hints=None):
    job = Template((HERE / template).read_text()).substitute(fields)

    # Keys that synthesis asks for in its hints
    if hints:
        present = {line.split(":")[0] for line in job.splitlines() if ":" in line}
        for line in (hints / "hints.lec").read_text().splitlines():
            needed = re.match(r"# the job needs (\w+): (.+)$", line)
            if needed and needed.group(1) not in present:
                job += f"{needed.group(1)}: {needed.group(2)}\n"
    (folder / "job.yaml").write_text(job)


def run_job(folder):
    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    verdict = ""
    for line in (folder / "run.log").read_text(errors="replace").splitlines():
        if "Verdict:" in line:
            verdict = line[line.index("Verdict:"):]
    return status, seconds, verdict


def compare_layouts(args):
    """One layout netlist against another, register by register."""
    top = json.loads(Path(args.design).read_text())["top"]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    fields = {"top": top, "liberty": ", ".join(f"'{library}'" for library in liberty_files(platform)),
              "threads": args.threads, "budget": args.budget}
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    (work / "in").mkdir(parents=True)
    (work / "in" / "synth.v").write_text(without_scan_out(Path(args.golden).read_text()))
    (work / "in" / "net.v").write_text(without_scan_out(Path(args.netlist).read_text()))
    write_job(work, "layout_job.yaml", fields)
    status, seconds, verdict = run_job(work)
    line = f"layouts exit {status} after {seconds:.0f} s  {verdict}"
    print(line)
    (work / "summary.txt").write_text(line + "\n")
    if status:
        print("EQUIVALENCE NOT PROVED")
        sys.exit(1)
    print("EQUIVALENCE PROVED")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="layout netlist with stitched scan chains; without it, only the "
                                          "synthesis netlist against the RTL")
    parser.add_argument("--synthesis", help="output folder of the synthesis run; needed without --golden")
    parser.add_argument("--work", required=True, help="run folder; it is emptied first")
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600", help="wall-clock budget of each job in seconds")
    parser.add_argument("--design", default="design.json", help="design file that names the RTL")
    parser.add_argument("--golden", help="another layout netlist: prove --netlist against it alone, register by register")
    args = parser.parse_args()
    if args.golden:
        if not args.netlist:
            parser.error("--golden needs --netlist")
        compare_layouts(args)
        return
    if not args.synthesis:
        parser.error("--synthesis is needed without --golden")

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    libraries = liberty_files(platform)
    fields = {"top": top, "liberty": ", ".join(f"'{library}'" for library in libraries),
              "threads": args.threads, "budget": args.budget}
    synthesis = Path(args.synthesis)
    synthesized = without_scan_out((synthesis / "teesta_fpf.v").read_text())

    # The checker refuses paths through links, so each job runs in a real
    # folder with its inputs one folder below.
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    rtl = work / "rtl"
    layout = work / "layout"
    for folder in (rtl, layout):
        (folder / "in").mkdir(parents=True)

    # RTL against the synthesis netlist
    # The reference leaves out scan_out, which the RTL ties low.
    reference = ["gatesyn", "ref", "--top", top, "-G", f"LANES={args.lanes}", "--remove-port", "scan_out",
                 "--findings", str(rtl / "in" / "findings.txt"), "-o", str(rtl / "in" / "ref.v")]
    for library in libraries:
        reference += ["--lib", library]
    reference += design["files"]
    with open(rtl / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"error: the reference was not written, see {rtl / 'ref.log'}")
    (rtl / "in" / "synth.v").write_text(synthesized)
    hints = synthesis / "hints" if (synthesis / "hints").is_dir() else synthesis / "stages"
    shutil.copytree(hints, rtl / "in" / "stages")
    write_job(rtl, "rtl_job.yaml", fields, rtl / "in" / "stages")

    # Synthesis netlist against the layout, register by register
    jobs = [("rtl", rtl)]
    if args.netlist:
        (layout / "in" / "synth.v").write_text(synthesized)
        (layout / "in" / "net.v").write_text(without_scan_out(Path(args.netlist).read_text()))
        write_job(layout, "layout_job.yaml", fields)
        jobs.insert(0, ("layout", layout))

    results = []
    for name, folder in jobs:
        status, seconds, verdict = run_job(folder)
        results.append(status)
        line = f"{name:7s} exit {status} after {seconds:.0f} s  {verdict}"
        print(line)
        with open(work / "summary.txt", "a") as summary:
            summary.write(line + "\n")
    if any(results):
        print("EQUIVALENCE NOT PROVED")
        sys.exit(1)
    print("EQUIVALENCE PROVED")


if __name__ == "__main__":
    main()
