#!/usr/bin/env python3
"""Write two small builds for the build comparison's test: equal but for the writers' dates.

Usage: make_builds.py FOLDER
Writes FOLDER/a and FOLDER/b, each with level/final/arcus_det.def, level/views/arcus_det.gds and
level/views/arcus_det_SS.spef.
"""

import os
import struct
import sys


def record(kind, datatype, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, datatype) + body


def gds(year):
    date = struct.pack(">6H", year, 12, 21, 10, 30, 0) * 2
    xy = struct.pack(">10i", 0, 0, 1000, 0, 1000, 500, 0, 500, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),         # HEADER
        record(0x01, 0x02, date),                            # BGNLIB
        record(0x02, 0x06, b"lib\0"),                        # LIBNAME
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54")),  # UNITS
        record(0x05, 0x02, date),                            # BGNSTR
        record(0x06, 0x06, b"top\0"),                        # STRNAME
        record(0x08, 0x00),                                  # BOUNDARY
        record(0x0D, 0x02, struct.pack(">H", 19)),          # LAYER
        record(0x0E, 0x02, struct.pack(">H", 0)),           # DATATYPE
        record(0x10, 0x03, xy),                              # XY
        record(0x11, 0x00),                                  # ENDEL
        record(0x07, 0x00),                                  # ENDSTR
        record(0x04, 0x00),                                  # ENDLIB
    ])


def spef(day):
    return (f'*SPEF "IEEE 1481-1998"\n*DESIGN "arcus_det"\n*DATE "Mon Dec {day} 10:30:00 2026"\n'
            '*D_NET n1 0.5\n*CONN\n*I u1:A I\n*CAP\n1 u1:A 0.5\n*END\n')


DEF = "VERSION 5.8 ;\nDESIGN arcus_det ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 500 ) ;\nEND DESIGN\n"

for build, year, day in (("a", 2025, 20), ("b", 2026, 21)):
    root = os.path.join(sys.argv[1], build, "level")
    os.makedirs(os.path.join(root, "final"), exist_ok=True)
    os.makedirs(os.path.join(root, "views"), exist_ok=True)
    open(os.path.join(root, "final", "arcus_det.def"), "w").write(DEF)
    open(os.path.join(root, "views", "arcus_det.gds"), "wb").write(gds(year))
    open(os.path.join(root, "views", "arcus_det_SS.spef"), "w").write(spef(day))
