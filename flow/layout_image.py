# Layout picture

import pya

# Load the stream with the platform's colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)

# Show the chosen layers alone, each in a solid colour of its own
palette = [0x9a9a9a, 0x2a5db0, 0xd0402b, 0x2e9e4f, 0xe0a020]
shown = layers.split(",")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = f"{node.source_layer}/{node.source_datatype}"
    node.visible = node.source_layer >= 0 and name in shown
    if node.visible:
        colour = palette[shown.index(name) % len(palette)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()

# Write a small picture
view.save_image(image, int(width), int(height))
print(f"layout_image: {image} written")
