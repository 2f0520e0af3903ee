import sys

import odb


def main(odb_file, box_file):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def line(kind, rect):
        return f"{kind} {rect.xMin() / scale} {rect.yMin() / scale} {rect.xMax() / scale} {rect.yMax() / scale}\n"

    with open(box_file, "w") as file:
        file.write(line("die", block.getDieArea()))
        for blockage in block.getBlockages():
            file.write(line("blockage", blockage.getBBox()))
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName() == "ccf_tile":
                kind = "tile"
            elif master.isBlock():
                kind = "macro"
            elif master.isEndCap() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
                continue
            elif master.getName().startswith(("FILLER", "DECAP")):
                continue
            else:
                kind = "cell"
            file.write(line(kind, inst.getBBox()))


main(sys.argv[1], sys.argv[2])
