#!/usr/bin/env python3
# Base release identity

import hashlib
import os
import re
import struct
import sys
import time
from pathlib import Path

FILES = [
    ("6_final.odb", "bytes"),
    ("6_final.def", "bytes"),
    ("6_final.v", "bytes"),
    ("6_final.sdc", "bytes"),
    ("6_final.gds", "gds-dates-zeroed"),
    ("6_final.spef", "spef-date-dropped"),
]
GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502
GDS_ENDLIB = 0x0400
GDS_DATES_LENGTH = 28
JUDGED_FAIL = 3
CHUNK = 1 << 20


class CheckError(Exception):
    pass


def say(text):
    print(f"check_base: {text}", flush=True)


def hash_bytes(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def hash_gds(path):
    # Zero the two date stamps (modification and access, six 2-byte fields
    # each) of the library and of every structure, because the writer fills
    # them with the wall clock.
    data = memoryview(path.read_bytes())
    digest = hashlib.sha256()
    zeros = bytes(GDS_DATES_LENGTH - 4)
    position = 0
    start = 0
    stamped = 0
    while True:
        if position + 4 > len(data):
            raise CheckError(f"{path}: ends without ENDLIB at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise CheckError(f"{path}: bad record length {length} at byte {position}")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != GDS_DATES_LENGTH:
                raise CheckError(f"{path}: date record of {length} bytes at byte {position}")
            digest.update(data[start:position + 4])
            digest.update(zeros)
            start = position + length
            stamped += 1
        position += length
        if kind == GDS_ENDLIB:
            break
    digest.update(data[start:])
    if stamped == 0:
        raise CheckError(f"{path}: no BGNLIB record")
    return digest.hexdigest(), stamped


def hash_spef(path):
    digest = hashlib.sha256()
    dropped = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE "):
                dropped += 1
                continue
            digest.update(line)
    if dropped != 1:
        raise CheckError(f"{path}: {dropped} *DATE lines, expected one")
    return digest.hexdigest()


def file_hash(results, name, method):
    path = results / name
    if not path.is_file():
        raise CheckError(f"{path} not found")
    started = time.time()
    if method == "gds-dates-zeroed":
        value, stamped = hash_gds(path)
        detail = f", {stamped} date records zeroed"
    elif method == "spef-date-dropped":
        value = hash_spef(path)
        detail = ", *DATE line dropped"
    else:
        value = hash_bytes(path)
        detail = ""
    say(f"hashed {name} ({path.stat().st_size} bytes{detail}) in {time.time() - started:.1f} s")
    return value


def write_manifest(results, manifest):
    run = os.environ.get("RUN")
    if not run:
        raise CheckError("give the run name as RUN=... (for example route-11)")
    hashes = [(name, method, file_hash(results, name, method)) for name, method in FILES]
    lines = [
        f"# Release 1.3 final files of run {run}",
        f"# Written by scripts/check_base.py from {results}",
        "# Columns: sha256, file, method. The method bytes hashes the file as it is.",
        "# gds-dates-zeroed hashes 6_final.gds with the twelve date fields of every",
        "# BGNLIB and BGNSTR record set to zero. spef-date-dropped hashes 6_final.spef",
        "# without its *DATE line. Two rebuilds of this run differ in nothing else.",
    ]
    lines += [f"{value}  {name}  {method}" for name, method, value in hashes]
    manifest.write_text("\n".join(lines) + "\n")
    say(f"wrote {manifest}")
    say(f"PASS: manifest of {len(hashes)} files written for run {run}")


def read_manifest(manifest):
    if not manifest.is_file():
        raise CheckError(f"manifest {manifest} not found")
    methods = dict(FILES)
    expected = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            raise CheckError(f"{manifest}:{number}: cannot read '{line}'")
        value, name, method = fields
        if methods.get(name) != method:
            raise CheckError(f"{manifest}:{number}: unknown file or method '{name} {method}'")
        if name in expected:
            raise CheckError(f"{manifest}:{number}: {name} listed twice")
        expected[name] = value
    missing = [name for name, _ in FILES if name not in expected]
    if missing:
        raise CheckError(f"{manifest}: no line for {', '.join(missing)}")
    return expected


def check(results, manifest):
    expected = read_manifest(manifest)
    say(f"read {manifest}, checking {results}")
    rows = [(name, expected[name], file_hash(results, name, method)) for name, method in FILES]
    say(f"{'file':14s} {'expected':16s} {'found':16s} verdict")
    for name, wanted, found in rows:
        say(f"{name:14s} {wanted[:16]} {found[:16]} {'match' if wanted == found else 'DIFFERS'}")
    differing = [name for name, wanted, found in rows if wanted != found]
    if differing:
        say(f"FAIL: {len(differing)} of {len(rows)} files differ from the manifest ({', '.join(differing)})")
        return JUDGED_FAIL
    say(f"PASS: all {len(rows)} files match {manifest.name}")
    return 0


def main():
    try:
        for variable in ("RESULTS", "MANIFEST"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        results = Path(os.environ["RESULTS"])
        manifest = Path(os.environ["MANIFEST"])
        if not results.is_dir():
            raise CheckError(f"results folder {results} not found")
        if os.environ.get("WRITE") == "1":
            write_manifest(results, manifest)
            return 0
        return check(results, manifest)
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
