# ============================================================================
# gme_files.py    Readers and writers of the test case files
# ============================================================================
"""Beat files hold one beat a line as 17 hex digits, {tlast, tdata[63:0]}.

Configuration files hold one register write a line, "ADDR DATA" in hex.
Lines that start with // are comments, as $readmemh accepts them.
"""


def _data_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                yield line


def read_beats(path):
    beats = []
    for line in _data_lines(path):
        value = int(line, 16)
        beats.append((value & ((1 << 64) - 1), value >> 64))
    return beats


def format_beat(tdata, tlast):
    return "%01x%016x" % (tlast, tdata)


def write_beats(path, beats, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for tdata, tlast in beats:
            handle.write(format_beat(tdata, tlast) + "\n")


def read_config(path):
    writes = []
    for line in _data_lines(path):
        address, data = line.split()
        writes.append((int(address, 16), int(data, 16)))
    return writes


def write_config(path, writes, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for address, data in writes:
            handle.write("%03x %08x\n" % (address, data))
