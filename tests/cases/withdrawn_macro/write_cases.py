#!/usr/bin/env python3
"""Small files of every kind that the release check reads: each one under
bad/ names the withdrawn macro, and the same set under good/ names a kept one."""

import gzip
import os
import struct
import sys


def gds_record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def gds(macro):
    # header, library, an empty macro cell and a top cell that places it
    stream = gds_record(0x00, 0x02, struct.pack(">h", 600))
    stream += gds_record(0x01, 0x02, struct.pack(">12h", *[0] * 12))
    stream += gds_record(0x02, 0x06, b"cases")
    stream += gds_record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54"))
    for name, child in ((macro, None), ("cls_bucket_ram", macro)):
        stream += gds_record(0x05, 0x02, struct.pack(">12h", *[0] * 12))
        stream += gds_record(0x06, 0x06, name.encode())
        if child:
            stream += gds_record(0x0A, 0x00) + gds_record(0x12, 0x06, child.encode())
            stream += gds_record(0x10, 0x03, struct.pack(">2i", 1080, 1104)) + gds_record(0x11, 0x00)
        stream += gds_record(0x07, 0x00)
    return stream + gds_record(0x04, 0x00)


def odb(macro):
    # A letter right before the name, as a length or a flag byte may be, so
    # only a search for the bare bytes finds it.
    return bytes(range(256)) + b"\x0fA" + macro.encode() + b"\0" + bytes(range(255, -1, -1))


def texts(macro):
    netlist = (f"module cls_bucket_ram (clk, address, read_data);\n  input clk;\n  input [7:0] address;\n"
               f"  output [63:0] read_data;\n  {macro} u_macro_0 (.clk(clk), .addr_in(address), .rd_out(read_data));\n"
               f"endmodule\n")
    return {
        "netlist.v": netlist,
        "layout.def": (f"VERSION 5.8 ;\nDESIGN cls_bucket_ram ;\nCOMPONENTS 1 ;\n"
                       f"    - u_macro_0 {macro} + FIXED ( 1080 1104 ) FN ;\nEND COMPONENTS\nEND DESIGN\n"),
        "abstract.lef": f"MACRO {macro}\n  CLASS BLOCK ;\n  SIZE 16.72 BY 42.0 ;\nEND {macro}\n",
        "timing.lib": f"library (cases) {{\n  cell ({macro}) {{\n    area : 702.24 ;\n  }}\n}}\n",
        "parasitics.spef": (f'*SPEF "IEEE 1481-1998"\n*DESIGN "cls_bucket_ram"\n*D_NET read_data[0] 0.5\n*CONN\n'
                            f"*I u_macro_0:rd_out[0] O *D {macro}\n*END\n"),
        "mode.sdc": f"set_timing_derate -late 1.10 -cell_delay [get_lib_cells */{macro}]\n",
    }


def write(folder, macro):
    os.makedirs(folder, exist_ok=True)
    for name, text in texts(macro).items():
        with open(os.path.join(folder, name), "w") as stream:
            stream.write(text)
    with gzip.open(os.path.join(folder, "netlist.v.gz"), "wt") as stream:
        stream.write(texts(macro)["netlist.v"])
    with open(os.path.join(folder, "layout.gds"), "wb") as stream:
        stream.write(gds(macro))
    with open(os.path.join(folder, "layout.odb"), "wb") as stream:
        stream.write(odb(macro))


def release_names(release):
    names = {}
    with open(os.path.join(release, "macros.mk")) as stream:
        for line in stream:
            key, _, value = line.partition(" := ")
            names[key] = value.split()
    if not names.get("RELEASE_WITHDRAWN") or not names.get("RELEASE_MACROS"):
        raise SystemExit(f"write_cases: {release}/macros.mk lists no withdrawn or kept macro")
    return names["RELEASE_WITHDRAWN"][0], names["RELEASE_MACROS"][0]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: write_cases.py RELEASE_DIR OUT_DIR")
    withdrawn, kept = release_names(sys.argv[1])
    write(os.path.join(sys.argv[2], "bad"), withdrawn)
    write(os.path.join(sys.argv[2], "good"), kept)
    print(f"write_cases: bad cases name {withdrawn}, good cases {kept}, in {sys.argv[2]}")
