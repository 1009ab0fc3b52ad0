# Writes two small layouts that the strict antenna check must fail, for the failing copy
# of that check (make antenna-strict-bad). Run in KLayout's batch mode:
#   klayout -b -r make_gds.py -rd cells=KIT_CELL_GDS -rd out=FOLDER
# no_diode.gds: an inverter whose input is a 400 um Metal2 wire, 1 um wide, with no
#   diffusion on the net at all.
# late_diode.gds: the same wire, joined to an antenna diode only through Metal3, so the
#   diode protects the gate from Metal3 up but not while Metal2 is etched. The kit's own
#   deck counts the diode for the whole net and passes this one.
import os
import klayout.db as db

cells_gds = cells
out_dir = out

kit = db.Layout()
kit.read(cells_gds)
dbu = kit.dbu


def layer(layout, number):
    return layout.layer(number, 0)


def um(value):
    return int(round(value / dbu))


def pin_center(cell, name):
    """Centre of the Metal1 pin shape under the pin's label."""
    label_layer = kit.find_layer(8, 25)
    pin_layer = kit.find_layer(8, 2)
    for shape in cell.shapes(label_layer).each():
        if shape.is_text() and shape.text.string == name:
            point = db.Point(shape.text.x, shape.text.y)
            for pin in cell.shapes(pin_layer).each():
                if pin.bbox().contains(point):
                    return pin.bbox().center()
    raise RuntimeError(f"no pin {name} in {cell.name}")


def square(center, half):
    return db.Box(center.x - half, center.y - half, center.x + half, center.y + half)


def build(name, with_diode):
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell(name)
    for cell_name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        target = layout.create_cell(cell_name)
        target.copy_tree(kit.cell(cell_name))
    metal1 = layer(layout, 8)
    via1 = layer(layout, 19)
    metal2 = layer(layout, 10)
    via2 = layer(layout, 29)
    metal3 = layer(layout, 30)

    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    gate_pin = pin_center(kit.cell("sg13g2_inv_1"), "A")
    wire_end = gate_pin.x - um(400.0)
    half_width = um(0.5)
    top.shapes(via1).insert(square(gate_pin, um(0.095)))
    top.shapes(metal2).insert(db.Box(wire_end, gate_pin.y - half_width, gate_pin.x + um(0.25),
                                     gate_pin.y + half_width))
    if with_diode:
        diode = layout.cell("sg13g2_antennanp")
        diode_pin = pin_center(kit.cell("sg13g2_antennanp"), "A")
        diode_x = wire_end - um(5.0)
        origin = db.Point(diode_x - diode_pin.x, gate_pin.y - diode_pin.y)
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(origin.x, origin.y)))
        landing = db.Point(diode_x, gate_pin.y)
        top.shapes(via1).insert(square(landing, um(0.095)))
        top.shapes(metal2).insert(square(landing, um(0.25)))
        top.shapes(via2).insert(square(landing, um(0.095)))
        top.shapes(via2).insert(square(db.Point(wire_end + um(0.25), gate_pin.y), um(0.095)))
        top.shapes(metal3).insert(db.Box(diode_x - um(0.25), gate_pin.y - um(0.25),
                                         wire_end + um(0.5), gate_pin.y + um(0.25)))
    layout.write(os.path.join(out_dir, name + ".gds"))
    print(f"antenna_bad: wrote {name}.gds")


build("no_diode", False)
build("late_diode", True)
