import sys
from pathlib import Path

import odb


def failure(check):
    def fail(message):
        print(f"{check} FAIL: {message}")
        sys.exit(1)
    return fail


def read_block(path, fail):
    if not Path(path).is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()
