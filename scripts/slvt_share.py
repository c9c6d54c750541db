# SLVT share of standard cells

# Run as: openroad -python -exit scripts/slvt_share.py PARTITION.odb TOP.odb
import sys
from pathlib import Path

import odb

LIMIT = 0.25
PARTITIONS = 4
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    cells = slvt = 0
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(SKIPPED) or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        cells += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    return cells, slvt


def main(arguments):
    if len(arguments) != 2 or not all(Path(path).is_file() for path in arguments):
        print(f"SLVT FAIL: needs the partition's and the top's databases, got {arguments}", flush=True)
        return 1
    partition, top = (count(path) for path in arguments)
    block = (PARTITIONS * partition[0] + top[0], PARTITIONS * partition[1] + top[1])
    failed = False
    for level, (cells, slvt) in (("partition", partition), ("top", top), ("block", block)):
        share = slvt / cells if cells else 1.0
        verdict = "PASS" if cells and share <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {level}: {slvt} of {cells} standard cells are SLVT, {100 * share:.1f}% (at most {100 * LIMIT:.0f}%)", flush=True)
    print(f"SLVT {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


sys.exit(main(sys.argv[1:]))
