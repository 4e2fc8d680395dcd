"""Layout picture canvas"""

import klayout.db as db
import klayout.lay as lay

WHITE = 0xffffff
TEXT_COLOUR = 0x202020


def tint(colour, share):
    """Colour mixed with white, share being the part of the colour kept"""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(round(value * share + 255 * (1 - share))) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Canvas:
    """Boxes, regions and text in microns, drawn in the order their layers were made"""

    def __init__(self, name):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.index = self.view.create_layout(False)
        cellview = self.view.cellview(self.index)
        self.layout = cellview.layout()
        self.layout.dbu = 0.001
        self.root = self.layout.create_cell(name)
        cellview.cell = self.root
        self.scale = 1 / self.layout.dbu
        self.generator = db.TextGenerator.default_generator()
        self.layers = 0

    def layer(self, fill, frame=None, hollow=False, pattern=None, width=1):
        """New layer on top of those before it; pattern is a KLayout dither pattern"""
        self.layers += 1
        info = self.layout.layer(self.layers, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{self.layers}/0@{self.index + 1}"
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = 1 if hollow else (0 if pattern is None else pattern)
        node.width = width
        self.view.insert_layer(self.view.end_layers(), node)
        return info

    def to_dbu(self, value):
        return int(round(value * self.scale))

    def box(self, layer, box):
        self.root.shapes(layer).insert(db.Box(*(self.to_dbu(value) for value in box)))

    def region(self, layer, region):
        self.root.shapes(layer).insert(region)

    def text_region(self, label, height, vertical=False):
        words = self.generator.text(label.upper(), self.layout.dbu, height / self.generator.dheight())
        if vertical:
            words.transform(db.Trans(db.Trans.R90))
        return words

    def text(self, layer, label, x, y, height, align="left", vertical=False, backing=None):
        """Write a label at a point, its left, centre or right end there; return its box in microns

        A backing layer puts a box under the text, so that it reads over coloured cells.
        """
        words = self.text_region(label, height, vertical)
        bounds = words.bbox()
        shift_x = {"left": -bounds.left, "centre": -bounds.center().x, "right": -bounds.right}[align]
        shift_y = -bounds.center().y
        words.move(self.to_dbu(x) + shift_x, self.to_dbu(y) + shift_y)
        bounds = words.bbox()
        if backing is not None:
            pad = self.to_dbu(height * 0.3)
            self.root.shapes(backing).insert(bounds.enlarged(pad, pad))
        self.root.shapes(layer).insert(words)
        return (bounds.left / self.scale, bounds.bottom / self.scale, bounds.right / self.scale,
                bounds.top / self.scale)

    def legend(self, entries, text_layer, left, top, width, height, columns):
        """Swatches and labels in rows below a line; return the lowest y"""
        column_width = width / columns
        y = top
        for number, (label, layer) in enumerate(entries):
            x = left + (number % columns) * column_width
            y = top - (number // columns + 1) * 2.2 * height
            self.box(layer, (x, y, x + 1.4 * height, y + height))
            self.text(text_layer, label, x + 2 * height, y + height / 2, height)
        return y

    def scale_bar(self, layer, text_layer, left, y, length, height):
        self.box(layer, (left, y, left + length, y + height / 3))
        self.text(text_layer, f"{length:g} um", left + length + height, y + height / 6, height)

    def save(self, path, box, width, oversampling=3):
        """Write the box as a PNG of the given width; return its height in pixels"""
        target = db.DBox(*box)
        height = int(round(target.height() / target.width() * width))
        self.view.max_hier()
        self.view.zoom_box(target)
        self.view.save_image_with_options(path, width, height, 0, oversampling, 0, target, False)
        return height
