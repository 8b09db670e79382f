# Antenna fault layout

# One 512x32 SRAM whose A_ADDR[1] pin takes a 300 um Metal2 wire. With
# diode=1 an sg13g2_antennanp beside the pin joins the wire on Metal2, and
# the stricter antenna deck must pass it; without, the deck must flag it.
# Run as: klayout -b -r scripts/antenna_fault.py -rd output=FILE.gds [-rd diode=1]
import os
import klayout.db as db

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/"
macro = "RM_IHPSG13_1P_512x32_c2_bm_bist"

layout = db.Layout()
layout.read(kit + "sg13g2_sram/gds/" + macro + ".gds")
top = layout.create_cell("antenna_fault")
top.insert(db.DCellInstArray(layout.cell(macro).cell_index(), db.DTrans(0, 0)))

# Join the address pin (Metal2, 204.01 to 204.27 um at the bottom edge)
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.DBox(204.01, -300.0, 204.27, 0.26))

# Put the diode 5 um below the macro, joined by Via1 to a Metal2 stub
with_diode = "diode" in globals() and diode == "1"
if with_diode:
    cells = db.Layout()
    cells.read(kit + "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    target = layout.create_cell("sg13g2_antennanp")
    source = cells.cell("sg13g2_antennanp")
    target.copy_tree(source)
    top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(202.0, -5.0)))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(202.41, -3.2, 202.60, -3.01))
    top.shapes(metal2).insert(db.DBox(202.35, -3.25, 204.27, -2.96))

layout.write(output)
print(f"antenna-fault: wrote {output}, a 300 um Metal2 wire on {macro}/A_ADDR[1], "
      f"{'with' if with_diode else 'without'} a diode")
