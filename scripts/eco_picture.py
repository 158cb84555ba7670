import pya

# a window of the ECO's layout against the released one: metal shapes that the ECO added in red, that it removed in
# blue, and the rest in grey
# klayout -zz -rd before=GDS -rd after=GDS -rd image=PNG -rd window=x1,y1,x2,y2 (um) -r eco_picture.py
x1, y1, x2, y2 = [float(value) for value in window.split(",")]
box = pya.DBox(x1, y1, x2, y2)
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}


def shapes(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    window_box = box.to_itype(layout.dbu)
    found = {}
    for name, number in metals.items():
        index = layout.find_layer(number, 0)
        region = pya.Region(top.begin_shapes_rec_touching(index, window_box)) if index is not None else pya.Region()
        found[name] = region & pya.Region(window_box)
    return layout.dbu, found


dbu, old = shapes(before)
_, new = shapes(after)

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("eco")
kept_layer = picture.layer(1, 0)
added_layer = picture.layer(2, 0)
removed_layer = picture.layer(3, 0)
added = 0
removed = 0
for name in metals:
    cell.shapes(kept_layer).insert(new[name] & old[name])
    gained = new[name] - old[name]
    lost = old[name] - new[name]
    cell.shapes(added_layer).insert(gained)
    cell.shapes(removed_layer).insert(lost)
    added += gained.count()
    removed += lost.count()
print(f"eco picture: {added} shapes added, {removed} removed in the window")

picture_file = image + ".gds"
picture.write(picture_file)
view = pya.LayoutView()
view.load_layout(picture_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
colors = {1: 0xc8c8c8, 2: 0xd7301f, 3: 0x2166ac}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    color = colors.get(properties.source_layer, 0x000000)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.set_layer_properties(layer, properties)
    layer.next()
height = 700
width = round(height * box.width() / box.height())
view.save_image_with_options(image, width, height, 0, 0, 0, box, False)
