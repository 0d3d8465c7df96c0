# Ring with an abutting supply pad

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
north_row = 2080.0


def instances(name, bottom, top_edge):
    found = []
    for instance in top.each_inst():
        box = instance.dbbox()
        if instance.cell.name == name and box.bottom >= bottom - 1.0 and box.top <= top_edge + 1.0:
            found.append(instance)
    return sorted(found, key=lambda instance: instance.dbbox().left)


# Find the first north I/O supply pad, its bond pad and the filler on its east side
supply = instances("sg13g2_IOPadIOVdd", north_row, north_row + 180.0)
if not supply:
    raise RuntimeError("ring_abut: no IOVDD pad on the north side")
pad = supply[0]
left = pad.dbbox().left + 0.62
right = pad.dbbox().right - 0.62
fillers = [filler for filler in instances("sg13g2_Filler2000", north_row, north_row + 180.0)
           if abs(filler.dbbox().left + 0.62 - right) < 0.01]
bond_pads = [bond for bond in instances("bondpad_70x70", north_row + 180.0, 2400.0)
             if abs(bond.dbbox().center().x - pad.dbbox().center().x) < 0.01]
if len(fillers) != 1 or len(bond_pads) != 1:
    raise RuntimeError(f"ring_abut: {len(fillers)} fillers and {len(bond_pads)} bond pads beside the pad at {left:.2f} um")

# Move the filler to the pad's west side and the pad onto its east neighbour
fillers[0].transform(pya.DTrans(left - right, 0.0))
pad.transform(pya.DTrans(10.0, 0.0))
bond_pads[0].transform(pya.DTrans(10.0, 0.0))
print(f"ring_abut: IOVDD pad moved from {left:.2f} to {left + 10.0:.2f} um, against the pad on its east side")
layout.write(output)
