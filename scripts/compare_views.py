#!/usr/bin/env python3
# View comparison with sign-off

import concurrent.futures
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk", "pclk")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NETLISTS = (("gila_hdr.v", "layout/final.v"), ("gila_hdr_pg.v", "layout/final.pg.v"))
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
NUMBER = r"-?\d+(?:\.\d+)?"


class Failure(Exception):
    pass


def progress(message):
    print(f"View comparison: {message}", flush=True)


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {what} {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(readable(path, "file"), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def short(text, limit=70):
    text = text.decode("utf-8", "replace") if isinstance(text, bytes) else text
    text = text.rstrip("\n")
    return text if len(text) <= limit else text[:limit - 3] + "..."


# File comparisons

def compare_bytes(view, signoff):
    size = 1 << 20
    offset = 0
    line = 1
    with open(readable(view, "view"), "rb") as left, open(readable(signoff, "sign-off file"), "rb") as right:
        while True:
            one, other = left.read(size), right.read(size)
            if one != other:
                at = next((index for index, (a, b) in enumerate(zip(one, other)) if a != b), min(len(one), len(other)))
                line += one[:at].count(b"\n")
                return False, f"first difference at byte {offset + at + 1}, line {line}"
            if not one:
                return True, f"{offset:,} bytes equal"
            offset += len(one)
            line += one.count(b"\n")


def spef_lines(path):
    # Skip only the header's *DATE line
    with open(readable(path, "SPEF"), "rb") as stream:
        head = list(itertools.islice(stream, 20))
        dates = [index for index, line in enumerate(head) if line.startswith(b"*DATE")]
        if not head or not head[0].startswith(b"*SPEF"):
            raise Failure(f"{path} does not start with a *SPEF line")
        if not dates:
            raise Failure(f"{path} has no *DATE line in its header")
        number = 0
        for line in head:
            number += 1
            if number != dates[0] + 1:
                yield number, line
        for line in stream:
            number += 1
            yield number, line


def compare_spef(view, signoff):
    differences = 0
    first = None
    count = 0
    for (view_number, view_line), (signoff_number, signoff_line) in itertools.zip_longest(
            spef_lines(view), spef_lines(signoff), fillvalue=(None, b"")):
        count += 1
        if view_line != signoff_line:
            differences += 1
            if first is None:
                first = (f"first at view line {view_number}, sign-off line {signoff_number}: "
                         f"'{short(view_line, 40)}' against '{short(signoff_line, 40)}'")
    if differences:
        return False, f"{differences} {'line differs' if differences == 1 else 'lines differ'}, {first}"
    return True, f"{count:,} lines equal, *DATE aside"


# Reference registers

def reference_pins(path):
    found = {}
    with open(readable(path, "SDC"), encoding="utf-8", errors="replace") as stream:
        for line in stream:
            match = REFERENCE.search(line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    if sorted(found) != sorted(CLOCKS):
        raise Failure(f"{path} references the clocks {sorted(found)}, not {list(CLOCKS)}")
    several = {clock: sorted(pins) for clock, pins in found.items() if len(pins) != 1}
    if several:
        raise Failure(f"{path} names several reference registers for a clock: {several}")
    return {clock: pins.pop() for clock, pins in found.items()}


def time_references(inputs, mode, corner, given, threads, work):
    log = os.path.join(work, f"{mode}_{corner}.log")
    environment = dict(os.environ, ODB=inputs["odb"], OUT_DIR=inputs["views"], CORNER=corner, MODE=mode,
                       THREADS=str(threads))
    if inputs["sram_lib_dir"]:
        environment["SRAM_LIB_DIR"] = inputs["sram_lib_dir"]
    environment.pop("REFERENCE_PINS", None)
    if given:
        environment["REFERENCE_PINS"] = " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(given.items()))
    started = time.monotonic()
    with tempfile.TemporaryDirectory(prefix="compare_views_") as scratch, open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-threads", str(threads), "-exit",
                                     os.path.join(REPO, "scripts/write_views.tcl")],
                                    cwd=scratch, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        except FileNotFoundError:
            raise Failure("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            raise Failure(f"the {mode} {corner} session did not finish within 1800 s")
    with open(log, encoding="utf-8", errors="replace") as stream:
        lines = stream.read().splitlines()
    seconds = time.monotonic() - started
    if result.returncode != 0 or lines[-1:] != ["Views: PASS"]:
        reasons = [line for line in lines if line.startswith(("FAIL", "[ERROR", "Error"))] or lines[-3:]
        raise Failure(f"the {mode} {corner} session exited with {result.returncode} ({'; '.join(reasons)}), see {log}")

    # Read the session's figures
    figures = {}
    prefix = f"Views: {mode} {corner} "
    for line in lines:
        if not line.startswith(prefix):
            continue
        mean = re.fullmatch(rf"(\S+) mean ({NUMBER}) ns over (\d+) registers", line[len(prefix):])
        pin = re.fullmatch(rf"(\S+) (written|nearest|given) ({NUMBER}) ns (\S+)", line[len(prefix):])
        if mean:
            figures.setdefault(mean.group(1), {})["mean"] = (float(mean.group(2)), int(mean.group(3)))
        elif pin:
            figures.setdefault(pin.group(1), {})[pin.group(2)] = (pin.group(4), float(pin.group(3)))
        else:
            raise Failure(f"{log}: cannot read '{line}'")
    wanted = {"mean", "written", "nearest"} | ({"given"} if given else set())
    for clock in CLOCKS:
        if set(figures.get(clock, {})) != wanted:
            raise Failure(f"{log} gives {sorted(figures.get(clock, {}))} for {clock}, not {sorted(wanted)}")
    return figures, seconds, log


def signoff_mean(report, mode, clock, corner):
    name = f"clock_arrival_{clock}_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
    try:
        value = report["checks"]["clocks"]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise Failure(f"the sign-off report has no checks.clocks.figures.{name}")
    if not isinstance(value, (int, float)):
        raise Failure(f"the sign-off report gives {name} as {value!r}")
    return value


# Report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def main():
    started = time.monotonic()
    missing = [name for name in ("ODB", "VIEWS_DIR", "FLOW_HOME") if not os.environ.get(name)]
    if missing:
        print(f"FAIL  {', '.join(missing)} not set")
        print("View comparison: FAIL, not judged")
        return 1
    inputs = {
        "odb": os.path.abspath(os.environ["ODB"]),
        "views": os.path.abspath(os.environ["VIEWS_DIR"]),
        "sram_lib_dir": os.path.abspath(os.environ["SRAM_LIB_DIR"]) if os.environ.get("SRAM_LIB_DIR") else "",
        "signoff": os.path.abspath(os.environ["SIGNOFF_DIR"]) if os.environ.get("SIGNOFF_DIR") else "",
    }
    views = inputs["views"]
    signoff = inputs["signoff"]
    if not os.path.isdir(views):
        print(f"FAIL  {views} is not a folder")
        print("View comparison: FAIL, not judged")
        return 1
    threads = max(1, int(os.environ.get("THREADS", "4")))
    report_path = os.path.join(views, "compare_views.json")
    if os.path.exists(report_path):
        os.remove(report_path)
    items = []
    figures = []

    def item(name, view, other, figure, result, **fields):
        items.append(dict(item=name, view=view, signoff=other, figure=figure, result=result, **fields))
        progress(f"{result:4}  {name}: {figure}")

    def unjudged(name, error):
        item(name, "", "", f"not judged: {error}", "FAIL", judged=False)

    # Hash the inputs
    progress(f"views {views}, database {inputs['odb']}, sign-off {signoff or 'not given'}")
    hashes = {}
    view_files = [os.path.join(views, name) for name in
                  [f"gila_hdr_{corner}.spef" for corner in CORNERS] + [f"gila_hdr_{mode}.sdc" for mode in MODES]
                  + [name for name, _ in NETLISTS]]
    if signoff:
        view_files.append(os.path.join(signoff, "report.json"))
    for path in [inputs["odb"]] + view_files:
        try:
            hashes[path] = sha256(path)
        except (Failure, OSError) as error:
            unjudged(f"input {os.path.basename(path)}", error)

    # Check that sign-off judged this database
    report = None
    if signoff:
        name = "sign-off database"
        try:
            with open(readable(os.path.join(signoff, "report.json"), "sign-off report")) as stream:
                report = json.load(stream)
            recorded = report.get("inputs", {})
            keys = [key for key in recorded if key.endswith("6_final.odb")
                    and (inputs["odb"] == key or inputs["odb"].endswith("/" + key))]
            if len(keys) != 1:
                raise Failure(f"report.json lists {len(keys)} inputs that match {inputs['odb']}")
            if inputs["odb"] not in hashes:
                raise Failure("the database could not be hashed")
            same = recorded[keys[0]] == hashes[inputs["odb"]]
            item(name, hashes[inputs["odb"]][:12], recorded[keys[0]][:12],
                 f"sha256 of {keys[0]} {'equal' if same else 'differs'}", "PASS" if same else "FAIL")
        except (Failure, OSError, ValueError, AttributeError) as error:
            unjudged(name, error)
            report = None

    # Read the reference registers
    written = {}
    chosen = {}
    for mode in MODES:
        try:
            written[mode] = reference_pins(os.path.join(views, f"gila_hdr_{mode}.sdc"))
        except (Failure, OSError) as error:
            unjudged(f"written {mode} SDC", error)
        for corner in CORNERS if signoff else ():
            try:
                chosen[mode, corner] = reference_pins(
                    os.path.join(signoff, "timing", mode, SIGNOFF_CORNERS[corner], "effective.sdc"))
            except (Failure, OSError) as error:
                unjudged(f"sign-off {mode} {corner} SDC", error)

    # Time the registers in one session per mode and corner
    work = os.path.join(views, "compare_views_work")
    os.makedirs(work, exist_ok=True)
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS if mode in written]
    parallel = max(1, min(4, threads, len(sessions)))
    each = max(1, threads // parallel)
    progress(f"timing {len(sessions)} sessions, {parallel} at once with {each} thread{'s' if each > 1 else ''} each")
    timed = {}
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        futures = {pool.submit(time_references, inputs, mode, corner, chosen.get((mode, corner), {}), each, work):
                   (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                timed[mode, corner], seconds, log = future.result()
                progress(f"timed {mode} at the {corner} corner in {seconds:.0f} s ({os.path.relpath(log, views)})")
            except (Failure, OSError) as error:
                unjudged(f"timing {mode} {corner}", error)

    # Judge the reference registers
    # At the slow corner the written register must be sign-off's. Sign-off
    # chooses again at the fast corner, where the item checks only that this
    # session picks the same register by sign-off's rule. The fast offset is
    # reported without a limit, because none is set for it.
    for mode in MODES:
        for clock in CLOCKS:
            for corner in CORNERS:
                name = f"{mode} {clock} {corner} reference"
                if (mode, corner) not in timed:
                    continue
                session = timed[mode, corner][clock]
                view_pin, view_ns = session["written"]
                nearest_pin, nearest_ns = session["nearest"]
                mean_ns, registers = session["mean"]
                if signoff and (mode, corner) not in chosen:
                    continue
                other_pin, other_ns = session["given"] if signoff else session["nearest"]
                offset_ps = (view_ns - other_ns) * 1000
                record = dict(mode=mode, clock=clock, corner=corner, view_register=view_pin, view_ns=view_ns,
                              signoff_register=other_pin, signoff_ns=other_ns, nearest_register=nearest_pin,
                              nearest_ns=nearest_ns, mean_ns=mean_ns, registers=registers, offset_ps=offset_ps,
                              signoff_from="effective.sdc" if signoff else "nearest the mean")
                if report is not None:
                    try:
                        record["signoff_mean_ns"] = signoff_mean(report, mode, clock, corner)
                    except Failure as error:
                        unjudged(f"{name}, sign-off mean", error)
                figure = f"offset {offset_ps:+.1f} ps, mean {mean_ns:.4f} ns"
                if "signoff_mean_ns" in record:
                    figure += f" (sign-off {record['signoff_mean_ns']:.4f} ns)"
                if corner == "slow":
                    good = view_pin == other_pin and nearest_pin == other_pin
                    figure = ("same register, " if good else "other register, ") + figure
                elif signoff:
                    good = nearest_pin == other_pin
                    figure = ("sign-off's rule reproduced, " if good else "sign-off's rule not reproduced, ") + figure
                else:
                    figures.append(record)
                    progress(f"info  {name}: {figure}")
                    continue
                item(name, f"{view_pin} {view_ns:.4f} ns", f"{other_pin} {other_ns:.4f} ns", figure,
                     "PASS" if good else "FAIL", **record)

    # Compare the files
    if signoff:
        for view_name, signoff_name in NETLISTS:
            name = f"netlist {view_name}"
            try:
                same, figure = compare_bytes(os.path.join(views, view_name), os.path.join(signoff, signoff_name))
                item(name, view_name, signoff_name, figure, "PASS" if same else "FAIL")
            except (Failure, OSError) as error:
                unjudged(name, error)
        for corner in CORNERS:
            name = f"SPEF {corner}"
            view_name = f"gila_hdr_{corner}.spef"
            signoff_name = f"parasitics/{SIGNOFF_CORNERS[corner]}.spef"
            try:
                same, figure = compare_spef(os.path.join(views, view_name), os.path.join(signoff, signoff_name))
                item(name, view_name, signoff_name, figure, "PASS" if same else "FAIL")
            except (Failure, OSError) as error:
                unjudged(name, error)

    # Print the table and write the report
    unjudged_count = sum(1 for entry in items if entry.get("judged") is False)
    failed = sum(1 for entry in items if entry["result"] == "FAIL")
    seconds = time.monotonic() - started
    verdict = "PASS" if not failed else "FAIL"
    print("")
    print("\n".join(table(["item", "view", "sign-off" if signoff else "nearest the mean", "figure", "result"],
                          [[entry["item"], entry["view"], entry["signoff"], entry["figure"], entry["result"]]
                           for entry in items])))
    if figures:
        print("")
        print("\n".join(table(["mode", "clock", "corner", "written register", "arrival (ns)",
                               "register nearest the mean", "arrival (ns)", "offset (ps)"],
                              [[record["mode"], record["clock"], record["corner"], record["view_register"],
                                f"{record['view_ns']:.4f}", record["nearest_register"],
                                f"{record['nearest_ns']:.4f}", f"{record['offset_ps']:+.1f}"]
                               for record in figures])))
    print("")
    with open(report_path + ".part", "w") as stream:
        json.dump(dict(inputs=inputs, hashes={os.path.relpath(path, views) if path.startswith(views + "/") else path:
                                              digest for path, digest in hashes.items()},
                       items=items, figures=figures, seconds=round(seconds, 1), verdict=verdict,
                       unjudged=unjudged_count), stream, indent=1)
    os.replace(report_path + ".part", report_path)
    progress(f"wrote {report_path}")
    if unjudged_count:
        print(f"View comparison: FAIL, {unjudged_count} of {len(items)} items not judged, in {seconds:.0f} s")
        return 1
    if failed:
        print(f"View comparison: FAIL ({failed} of {len(items)} items) in {seconds:.0f} s")
        return 3
    print(f"View comparison: PASS ({len(items)} items) in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
