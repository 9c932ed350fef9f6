#!/usr/bin/env python3
# ===========================================================================
# gds_digest.py : GDS checksum without its time stamps
# ===========================================================================

import argparse
import hashlib
import os
import struct
import sys
import tempfile

# Records whose payload holds the modification and access dates
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    """SHA-256 of the stream with the dates of every library and cell cleared."""
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: broken record at byte %d" % (path, position))
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("%s: no end of library record" % path)
    return hasher.hexdigest()


def self_test():
    import klayout.db as db

    def write(path, width, stamps):
        layout = db.Layout()
        top = layout.create_cell("TOP")
        top.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, width, 100))
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = stamps
        layout.write(path, options)

    with tempfile.TemporaryDirectory() as folder:
        paths = [os.path.join(folder, name) for name in ("a.gds", "b.gds", "c.gds")]
        write(paths[0], 100, True)
        write(paths[1], 100, False)
        write(paths[2], 102, True)
        same = digest(paths[0]) == digest(paths[1])
        changed = digest(paths[0]) != digest(paths[2])
        with open(paths[2], "r+b") as stream:
            stream.truncate(os.path.getsize(paths[2]) - 4)
        try:
            digest(paths[2])
            truncated = False
        except ValueError:
            truncated = True
    print("gds_digest self-test: dates ignored %s, changed box seen %s, cut file refused %s"
          % (same, changed, truncated))
    return 0 if same and changed and truncated else 1


def main():
    parser = argparse.ArgumentParser(description="Checksum of a GDS with its dates cleared.")
    parser.add_argument("files", nargs="*", help="GDS files; with two or more, all must match")
    parser.add_argument("--expect", help="digest that the first file must have")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.files:
        parser.error("no GDS file given")

    digests = []
    for path in arguments.files:
        try:
            value = digest(path)
        except (OSError, ValueError) as error:
            print("gds_digest: FAIL, %s" % error)
            return 1
        digests.append(value)
        print("%s  %s" % (value, path))
    if arguments.expect and digests[0] != arguments.expect:
        print("gds_digest: FAIL, %s differs from %s" % (arguments.files[0], arguments.expect))
        return 1
    if len(set(digests)) > 1:
        print("gds_digest: FAIL, the files differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
