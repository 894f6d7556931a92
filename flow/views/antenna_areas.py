# ============================================================================
# antenna_areas.py    Antenna areas of every master pin, read through odb
# ============================================================================

"""Usage: openroad -python antenna_areas.py TABLE DATABASE
       openroad -python antenna_areas.py TABLE TECH_LEF LEF...

Writes TABLE with one line for each antenna area of a master pin: master,
pin, gate or diff, area in um2 and layer. The masters are those of the
database, or of the LEF files read after the technology LEF.
"""

import os
import sys

import odb


def fail(message):
    sys.exit(f"antenna_areas: {message}")


if len(sys.argv) < 3:
    fail(__doc__)
table, sources = sys.argv[1], sys.argv[2:]
for path in sources:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

db = odb.dbDatabase.create()
if sources[0].endswith(".odb"):
    odb.read_db(db, sources[0])
else:
    for path in sources:
        odb.read_lef(db, path)

rows = []
for lib in db.getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            name = f"{master.getName()}/{mterm.getName()}"

            # The table has a column for one gate oxide only.
            if mterm.hasOxide2AntennaModel():
                fail(f"{name} has an OXIDE2 antenna model")

            entries = [("diff", area, layer) for area, layer in mterm.getDiffArea()]
            if mterm.hasDefaultAntennaModel():
                model = mterm.getDefaultAntennaModel()
                entries += [("gate", area, layer) for area, layer in model.getGateArea()]
            for kind, area, layer in entries:
                layer_name = layer.getName() if layer else "-"
                rows.append(f"{master.getName()}\t{mterm.getName()}\t{kind}\t{area!r}\t{layer_name}\n")

with open(table, "w") as handle:
    handle.writelines(rows)
print(f"antenna_areas: {len(rows)} areas from {' '.join(sources)}")
