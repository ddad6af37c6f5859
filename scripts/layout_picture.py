"""Draws the layout picture of the README from the boxes that scripts/layout_dump.tcl writes."""

import sys
import klayout.db as kdb
import klayout.lay as klay

dump, out = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("t2_demap")
names = ["die", "core", "cell", "member", "tap", "macro", "pinside", "region", "M8_VDD", "M8_VSS", "M9_VDD",
         "M9_VSS", "pin", "label"]
layers = {name: layout.layer(kdb.LayerInfo(index + 1, 0, name)) for index, name in enumerate(names)}
scale = 1
def add(name, x1, y1, x2, y2):
    top.shapes(layers[name]).insert(kdb.Box(int(x1), int(y1), int(x2), int(y2)))
for line in open(dump):
    f = line.split()
    if f[0] in ("die", "core"):
        x1, y1, x2, y2 = map(int, f[1:5])
        add(f[0], x1, y1, x2, y2)
    elif f[0] in ("cell", "member", "tap"):
        add(f[0], *map(int, f[1:5]))
    elif f[0] == "macro":
        name, orient = f[1], f[2]
        x1, y1, x2, y2 = map(int, f[3:7])
        add("macro", x1, y1, x2, y2)
        side = 800
        if orient == "MY":
            add("pinside", x2 - side, y1, x2, y2)
        else:
            add("pinside", x1, y1, x1 + side, y2)
        label = name.replace("\\", "").replace("/u_macro", "").replace("/u_ram", "").replace(".u_bank", "")
        label = label.replace("u_llr_fifo/", "llr ")
        top.shapes(layers["label"]).insert(kdb.Text(label, kdb.Trans(kdb.Trans.R90, (x1 + x2) // 2 + 1500, y1 + 8000)))
    elif f[0] == "region":
        add("region", *map(int, f[2:6]))
    elif f[0] == "strap":
        add(f"{f[2]}_{f[1]}", *map(int, f[3:7]))
    elif f[0] == "pin":
        x1, y1, x2, y2 = map(int, f[2:6])
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        add("pin", cx - 700, cy - 700, cx + 700, cy + 700)

style = {
    "die": (0x000000, 0xffffff, 0, 3, False),
    "core": (0x808080, 0xffffff, 0, 1, False),
    "cell": (0x7090c0, 0x7090c0, 0, 0, True),
    "tap": (0xb0b0b0, 0xb0b0b0, 0, 0, True),
    "member": (0x20a040, 0x20a040, 0, 0, True),
    "macro": (0x303030, 0xe8d8a0, 0, 2, True),
    "pinside": (0xff6000, 0xff6000, 0, 0, True),
    "region": (0x008000, 0xffffff, 0, 3, False),
    "M9_VDD": (0xe06060, 0xe06060, 9, 0, True),
    "M9_VSS": (0x6060e0, 0x6060e0, 9, 0, True),
    "M8_VDD": (0xe06060, 0xe06060, 10, 0, True),
    "M8_VSS": (0x6060e0, 0x6060e0, 10, 0, True),
    "pin": (0xff0000, 0xff0000, 0, 1, True),
    "label": (0x000000, 0x000000, 0, 1, False),
}
view = klay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name in names:
    frame, fill, dither, width, filled = style[name]
    props = klay.LayerPropertiesNode()
    props.source = f"{names.index(name) + 1}/0"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither if filled else 1
    props.width = width
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "4")
view.zoom_fit()
view.save_image(out, 1100, 950)
