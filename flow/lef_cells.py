# Cell sizes and block masters from LEF files, for the ECO's area figures.
import glob


def read_lef_cells(pattern):
    """Returns ({master: area in um2}, {masters of CLASS BLOCK}) from the LEF files that match pattern."""
    areas = {}
    blocks = set()
    for path in glob.glob(pattern):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master:
                    blocks.add(master)
                elif words[:1] == ["SIZE"] and master:
                    areas[master] = float(words[1]) * float(words[3])
    return areas, blocks
