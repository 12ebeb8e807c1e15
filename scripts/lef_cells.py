"""Cell sizes and pin directions from a cell LEF."""


def read_cells(path):
    cells = {}
    cell = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"size": None, "pins": {}})
            elif words[0] == "SIZE" and cell is not None:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cell["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells
