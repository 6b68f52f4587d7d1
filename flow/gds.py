#!/usr/bin/env python3
"""Stream the final DEF of pts to GDS with KLayout and the kit's cell layouts."""

import argparse
import os
import re
import struct
import subprocess
import sys

# The DEF is in 1000 units per um and the kit's .lyt reads at 4000, so every
# coordinate is scaled by exactly four.
HARMLESS = [re.compile(r"^Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000\b")]

LOST_VIAS = re.compile(r"Cannot determine routing layers for via|Macro not found in LEF file")


def write_technology(template, path, lefs):
    # A .lyt counts relative LEF paths from the DEF's folder, and a GDS
    # streamed from any other folder loses its vias with only a warning. The
    # run-time copy names every LEF by its absolute path. KLayout would also
    # read any LEF that lies beside the DEF, such as our own abstract, so
    # that is switched off.
    with open(template) as file:
        text = file.read()
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    entries += "<read-lef-with-def>false</read-lef-with-def>"
    text = re.sub(r"\s*<read-lef-with-def>.*?</read-lef-with-def>", "", text)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1)
    if count != 1:
        sys.exit(f"gds: FAIL, {template} has no <lef-files> entry to replace")
    folder = os.path.dirname(os.path.abspath(template))
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{folder}</base-path>", text)
    with open(path, "w") as file:
        file.write(text)


# GDS record types
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


def clear_timestamps(path):
    # def2stream writes with KLayout's default save options, which put the
    # time of writing into the library header and every cell header. We zero
    # those twelve date fields in place, which is what KLayout writes with
    # gds2_write_timestamps off, so the same DEF always gives the same GDS.
    if not os.path.isfile(path):
        return f"{path} does not exist"
    with open(path, "rb") as file:
        data = bytearray(file.read())
    position = 0
    headers = 0
    record = None
    while record != ENDLIB:
        if position + 4 > len(data):
            return f"{path} ends at byte {len(data)} without ENDLIB"
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            return f"{path} has a record of {length} bytes at byte {position}"
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                return f"{path} has a header of {length} bytes at byte {position}, not 28"
            data[position + 4:position + 28] = bytes(24)
            headers += 1
        position += length
    with open(path, "wb") as file:
        file.write(data)
    print(f"gds: cleared the dates of {headers} library and cell headers in {path}")
    return None


def check_log(lines, empty_macros):
    problems = []
    ignored = []
    for line in lines:
        line = line.rstrip("\n")
        allowed = re.match(r"^\[WARNING\] LEF Cell '([^']+)' ignored\. Matches GDS_ALLOW_EMPTY\.$", line)
        if allowed and allowed.group(1) in empty_macros:
            ignored.append(allowed.group(1))
            continue
        if any(pattern.match(line) for pattern in HARMLESS):
            continue
        if re.search(r"warning|error", line, re.IGNORECASE):
            problems.append(line)

    for line in problems[:20]:
        print(f"gds: {line}")
    if any(LOST_VIAS.search(line) for line in problems):
        print("gds: KLayout did not find every LEF, so vias or cells are missing from the GDS")
    if ignored:
        print(f"gds: {len(ignored)} macros stream as empty cells, the kit has no layout for them: "
              + ", ".join(sorted(ignored)))
    return len(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--technology", help="run-time .lyt to write")
    parser.add_argument("--check-log", help="only check a KLayout log that was written before")
    parser.add_argument("--clear-timestamps", help="only clear the header dates of a GDS that was written before")
    arguments = parser.parse_args()

    if arguments.clear_timestamps:
        problem = clear_timestamps(arguments.clear_timestamps)
        if problem:
            sys.exit(f"gds: FAIL, {problem}")
        return

    empty_macros = os.environ["MACRO_NAMES"].split()

    if arguments.check_log:
        with open(arguments.check_log) as file:
            problems = check_log(file.readlines(), empty_macros)
        if problems:
            sys.exit(f"gds: FAIL, {problems} warnings or errors in {arguments.check_log}")
        print(f"gds: ok, {arguments.check_log}")
        return

    if os.path.exists(arguments.gds):
        os.remove(arguments.gds)

    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cell_gds = os.environ["CELL_GDS"].split()
    for path in lefs + cell_gds + [arguments.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: FAIL, {path} does not exist")
    write_technology(os.path.join(platform, "KLayout", "asap7.lyt"), arguments.technology, lefs)

    # Merge
    # def2stream clears every cell but the top and the vias, then fills the
    # cells from the kit's GDS. The SRAM macros have no layout in the kit and
    # stay empty cells, which is allowed for them by name and nothing else.
    environment = dict(os.environ)
    environment["GDS_ALLOW_EMPTY"] = "(" + "|".join(re.escape(name) for name in empty_macros) + ")$"
    command = ["klayout", "-zz",
               "-rd", "design_name=pts",
               "-rd", f"in_def={arguments.def_file}",
               "-rd", "in_files=" + " ".join(cell_gds),
               "-rd", "seal_file=",
               "-rd", f"out_file={arguments.gds}",
               "-rd", f"tech_file={arguments.technology}",
               "-rd", "layer_map=",
               "-r", os.path.join(os.environ["FLOW_HOME"], "util", "def2stream.py")]
    print(" ".join(command), flush=True)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"gds: FAIL, KLayout did not run: {error}")
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if not line.startswith("[INFO] '")))

    failures = []
    if result.returncode != 0:
        failures.append(f"KLayout exited with {result.returncode}")
    problems = check_log(lines, empty_macros)
    if problems:
        failures.append(f"{problems} warnings or errors from KLayout")
    if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        failures.append(f"{arguments.gds} is missing or empty")
    if not failures:
        problem = clear_timestamps(arguments.gds)
        if problem:
            failures.append(problem)
    if failures:
        if os.path.exists(arguments.gds):
            os.remove(arguments.gds)
        sys.exit("gds: FAIL, " + "; ".join(failures))
    print(f"gds: ok, wrote {arguments.gds} ({os.path.getsize(arguments.gds)} bytes)")


if __name__ == "__main__":
    main()
