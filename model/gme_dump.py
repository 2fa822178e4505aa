#!/usr/bin/env python3
# ============================================================================
# gme_dump.py    Prints model values for RTL unit checks
# ============================================================================
"""Usage, from the repository root:

  python3 -m model.gme_dump vectors FIELD.vec CFG.cfg [--pass N] [--monomials]
  python3 -m model.gme_dump frame FIELD.vec CFG.cfg

vectors prints one line per vector of pass N (default 1) with the model that
enters it, frame prints the expected result frame.
"""

import argparse
import sys

from model import gme_model as gm
from model.gme_files import format_beat, read_beats, read_config

COLUMNS = ("index", "word", "nxq", "nyq", "dq", "r", "px", "py", "ex", "ey", "s",
           "ratio", "w", "mb")


def load(field_path, config_path):
    tdata = [value for value, _ in read_beats(field_path)]
    field = gm.field_from_tdata(tdata[:gm.BLOCKS])
    committed = gm.config_from_writes(read_config(config_path)).committed
    return field, committed


def dump_vectors(field, committed, pass_number, with_monomials, out):
    params = gm.IDENTITY
    for number in range(1, pass_number):
        record = gm.pass_sums(field, params, committed, number)
        status, params = gm.solver_solve(record.sums, record.inliers, params)
        if status != gm.STATUS_OK:
            sys.exit("fit stops in pass %d with status %d" % (number, status))

    thr = committed.thresh[pass_number - 1]
    out.write("# pass %d thr %d recip_t2 %d tex_min %d params %s\n"
              % (pass_number, thr, gm.solver_recip(thr), committed.tex_min,
                 " ".join(str(value) for value in params)))
    out.write("# " + " ".join(COLUMNS) + (" m0..m22" if with_monomials else "") + "\n")
    for index, word in enumerate(field):
        result = gm.vector_weight(word, index, params, committed.tex_min, thr)
        values = [index, "%010x" % word, result.nxq, result.nyq, result.dq, result.r,
                  result.px, result.py, result.ex, result.ey, result.s, result.ratio,
                  result.weight, result.map_byte]
        if with_monomials:
            values += gm.monomials(result.x, result.y, result.u, result.v)
        out.write(" ".join("x" if value is None else str(value) for value in values) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="model values for RTL unit checks")
    parser.add_argument("command", choices=("vectors", "frame"))
    parser.add_argument("field")
    parser.add_argument("config")
    parser.add_argument("--pass", dest="pass_number", type=int, default=1)
    parser.add_argument("--monomials", action="store_true")
    args = parser.parse_args(argv)

    field, committed = load(args.field, args.config)
    if args.command == "vectors":
        dump_vectors(field, committed, args.pass_number, args.monomials, sys.stdout)
    else:
        for tdata, tlast in gm.run_fit(field, committed):
            sys.stdout.write(format_beat(tdata, tlast) + "\n")


if __name__ == "__main__":
    main()
