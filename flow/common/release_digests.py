"""Write, or check, the SHA-256 list of a release's final files (DEF, netlist, SPEF and GDS of each level).

usage: python3 flow/common/release_digests.py write BUILD LIST [--origin TEXT] [--levels LEVEL...]
       python3 flow/common/release_digests.py check BUILD LIST [--levels LEVEL...]

LEVEL is a final file's path under BUILD without its suffix; the default is release 1.2's three levels.
"""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

LEVELS = ["slice/final/rast_slice", "top/final/rast_top", "eco/final/rast_top"]
SUFFIXES = [".def", ".v", ".spef", ".gds"]
RAW = "raw"
MASKED = "gds-dates-masked"

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT2 = 0x02
LAST_RECORD_TYPE = 0x3B
LAST_DATA_TYPE = 0x06
DATE_RECORD_LENGTH = 4 + 12 * 2
CHUNK = 1 << 22


class GdsError(Exception):
    pass


def raw_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while chunk := stream.read(CHUNK):
            digest.update(chunk)
    return digest.hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    buffer = bytearray()
    offset = 0
    records = 0
    ended = False
    with open(path, "rb") as stream:
        while chunk := stream.read(CHUNK):
            buffer += chunk
            position = 0
            while not ended and position + 4 <= len(buffer):
                length, record_type, data_type = struct.unpack_from(">HBB", buffer, position)
                where = f"{path}: record {records} at byte {offset + position}"
                if length < 4 or length % 2:
                    raise GdsError(f"{where} has length {length}")
                if record_type > LAST_RECORD_TYPE or data_type > LAST_DATA_TYPE:
                    raise GdsError(f"{where} has type 0x{record_type:02x}, data type 0x{data_type:02x}")
                if records == 0 and record_type != HEADER:
                    raise GdsError(f"{where} is not a HEADER record")
                if position + length > len(buffer):
                    break
                if record_type in (BGNLIB, BGNSTR):
                    if length != DATE_RECORD_LENGTH or data_type != INT2:
                        raise GdsError(f"{where} is a BGNLIB or BGNSTR of {length} bytes, data type {data_type}")
                    buffer[position + 4:position + length] = bytes(length - 4)
                records += 1
                position += length
                ended = record_type == ENDLIB

            # only zero padding may follow ENDLIB
            if ended:
                if any(buffer[position:]):
                    raise GdsError(f"{path}: data after ENDLIB, near byte {offset + position}")
                position = len(buffer)

            digest.update(buffer[:position])
            offset += position
            del buffer[:position]

    if not ended:
        state = f"inside a record at byte {offset}" if buffer else "without an ENDLIB record"
        raise GdsError(f"{path}: stream ends {state}")
    return digest.hexdigest()


def expected_files():
    return [(level + suffix, MASKED if suffix == ".gds" else RAW) for level in args.levels for suffix in SUFFIXES]


def digest_of(build, name, kind):
    path = build / name
    return gds_digest(path) if kind == MASKED else raw_digest(path)


def write(build, target, origin):
    lines = ["# Generated, not edited: the SHA-256 of each level's final DEF, netlist, SPEF and GDS, written by",
             f"#   python3 flow/common/release_digests.py write BUILD {target}"
             + ("" if args.levels == LEVELS else " --levels " + " ".join(args.levels)),
             f"# with BUILD {origin}.",
             f"# Lines marked {MASKED} hash the GDS with the twelve date fields of every BGNLIB and BGNSTR",
             "# record set to zero, because the GDS writer stamps the time of writing there. The other files",
             f"# are hashed as written. 'python3 flow/common/release_digests.py check BUILD {target}"
             + ("" if args.levels == LEVELS else " --levels " + " ".join(args.levels)) + "' compares",
             "# a build folder with this list.",
             "# SHA-256, kind, file under BUILD"]
    header = len(lines)
    for name, kind in expected_files():
        if not (build / name).is_file():
            sys.exit(f"release digests: no {build / name}")
        try:
            lines.append(f"{digest_of(build, name, kind)}  {kind}  {name}")
        except GdsError as error:
            sys.exit(f"release digests: malformed GDS: {error}")
        print(lines[-1])
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"wrote {target}: {len(lines) - header} files of {build}")


def read_list(target):
    listed = {}
    for number, line in enumerate(Path(target).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64 or fields[1] not in (RAW, MASKED):
            sys.exit(f"FAIL release digests: {target} line {number} not understood: {line}")
        listed[fields[2]] = (fields[0], fields[1])
    return listed


def check(build, target):
    try:
        listed = read_list(target)
    except OSError as error:
        sys.exit(f"FAIL release digests: cannot read {target}: {error}")
    failed = 0
    equal = 0
    for name, kind in expected_files():
        path = build / name
        if name not in listed:
            print(f"FAIL {name}: not in {target}")
            failed += 1
            continue
        value, listed_kind = listed.pop(name)
        if listed_kind != kind:
            print(f"FAIL {name}: listed as {listed_kind}, expected {kind}")
            failed += 1
        elif not path.is_file():
            print(f"FAIL {name}: missing in {build}")
            failed += 1
        else:
            try:
                actual = digest_of(build, name, kind)
            except GdsError as error:
                print(f"FAIL {name}: malformed GDS: {error}")
                failed += 1
                continue
            if actual != value:
                print(f"FAIL {name}: SHA-256 {actual} ({kind}), listed {value}")
                failed += 1
            else:
                print(f"pass {name}: {value} ({kind})")
                equal += 1
    for name in listed:
        print(f"FAIL {name}: listed in {target} but not a release file")
        failed += 1
    total = len(expected_files())
    print(f"release digests of {build} against {target}: {equal} of {total} files equal, {failed} failed")
    return failed


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["write", "check"])
parser.add_argument("build", type=Path)
parser.add_argument("list")
parser.add_argument("--origin", help="what BUILD was, for the list's header (write only)")
parser.add_argument("--levels", nargs="+", default=LEVELS, help="final files under BUILD, without suffix")
args = parser.parse_args()

if args.mode == "write":
    write(args.build, args.list, args.origin or str(args.build))
else:
    sys.exit(1 if check(args.build, args.list) else 0)
