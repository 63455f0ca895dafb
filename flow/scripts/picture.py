# ============================================================================
# picture.py
# LEF list and image writer of the layout pictures
# ============================================================================

import pya


def lef_files(platform):
    return [
        f"{platform}/lef/asap7_tech_1x_201209.lef",
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{platform}/lef/fakeram7_256x256.lef",
    ]


# Draws each (layer, fill, frame, pattern) of the flat picture in that order
# and writes the frame, 1600 pixels wide
def save_image(picture, styles, frame, image, width=1600):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "1")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for layer, fill, outline, pattern in styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer)}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(image, width, height, 0, 3, 0, frame, False)
    return width, height
